# enc_lane, scan shift mode (ps, fF)

# Clock
# In shift the top's clock muxes put scan_clk on both clock pins, through the
# same trees as in functional mode.
create_clock -name scan_clk -period 10000 [get_ports {tx_clk rx_clk}]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode
# Shift mode holds scan_en high: every scan flop takes its scan input and
# every FIFO word clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Pin budgets
# Each pin meets a register of enc_top on scan_clk through the same trees as
# in functional mode, so the functional budget of 300 ps stands. The scan
# inputs come from the top's scan_in ports through a buffered wire, and the
# scan outputs go to its scan_out ports, well inside the same budget.
source /opt/signoff/sdc.tcl
set pin_budget 300
set shift_launch [at_mean_arrival scan_clk]
set inputs [get_ports {tx_rst_n tx_por_n tx_sym[*] tx_side[*] scan_in[*] rx_rst_n rx_por_n afe_data[*] afe_valid}]
set outputs [get_ports {rtn_data[*] rtn_valid scan_out[*] cancel_data[*] cancel_valid}]
set_input_delay {*}$shift_launch -max $pin_budget $inputs
set_input_delay {*}$shift_launch -min 0 $inputs
set_output_delay {*}$shift_launch -max $pin_budget $outputs
set_output_delay {*}$shift_launch -min 0 $outputs

# FIFO crossings
# Both FIFO sides run on scan_clk in shift, but the write side through the
# tx tree and the read side through the rx tree, which are not balanced
# against each other. They keep the functional bound and have no hold check,
# because nothing that they capture in shift reaches a chain: the read
# registers are scan flops, which take SI with scan_en high, and both stages
# of each synchronizer are plain flops whose fanout ends only on the D pins
# of scan flops.
set pointer_syncs [get_pins *u_write_pointer_sync*sync_stage1*/D]
set stored_words [get_cells *u_fifo*stored_word*]
set read_inputs [get_pins *u_fifo*read_data*/D]
set aligned_sync [get_pins *u_return_aligned_sync*sync_stage1*/D]

# Gray write pointers into the first stage of their synchronizers. Synthesis
# may merge a Gray bit with its binary twin, so the paths are named by where
# they end.
set_max_delay 937.5 -ignore_clock_latency -to $pointer_syncs
set_false_path -hold -to $pointer_syncs

# Storage words into the read register
set_max_delay 937.5 -ignore_clock_latency -from $stored_words -to $read_inputs
set_false_path -hold -from $stored_words -to $read_inputs

# Return FIFO alignment flag into the rx side's status synchronizer
set_max_delay 937.5 -ignore_clock_latency -to $aligned_sync
set_false_path -hold -to $aligned_sync
