# enc_lane, functional mode (ps, fF)

# Clocks
create_clock -name tx_clk -period 937.5 [get_ports tx_clk]
create_clock -name rx_clk -period 937.5 [get_ports rx_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode
# Scan shift is off in functional mode, which also holds the test enable of
# the FIFO clock gates low.
set_case_analysis 0 [get_ports scan_en]

# Boundary
# The timing views are written with enc_views set, because write_timing_model
# counts a driving cell on the clock pins into every arc (about 25 ps).
if {![info exists ::enc_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Pin budgets
# Every lane pin meets a register of enc_top on the same clock, and the top
# balances those registers to within 30 ps of the lane's port registers. Of
# the period, the top's side takes its clock to output (about 70 ps at SS),
# up to 120 um of buffered M4/M5 between the column or the channel and the
# pin (about 150 ps) and the 30 ps of skew, or for an output the wire, the
# skew and its register's setup. 300 ps covers either direction and leaves
# 937.5 - 28 - 300 = 609.5 ps inside the lane. Minimum delays are 0, so the
# lane closes hold at its pins alone.
source /opt/signoff/sdc.tcl
set pin_budget 300

# tx_clk pins
# Each scan chain starts on tx_clk flops and ends on rx_clk flops, so scan_in
# is timed on tx_clk and scan_out on rx_clk, both with the pin budget.
set tx_launch [at_mean_arrival tx_clk]
set tx_inputs [get_ports {tx_rst_n tx_por_n tx_sym[*] tx_side[*] scan_in[*]}]
set tx_outputs [get_ports {rtn_data[*] rtn_valid}]
set_input_delay {*}$tx_launch -max $pin_budget $tx_inputs
set_input_delay {*}$tx_launch -min 0 $tx_inputs
set_output_delay {*}$tx_launch -max $pin_budget $tx_outputs
set_output_delay {*}$tx_launch -min 0 $tx_outputs

# rx_clk pins
set rx_launch [at_mean_arrival rx_clk]
set rx_inputs [get_ports {rx_rst_n rx_por_n afe_data[*] afe_valid}]
set rx_outputs [get_ports {cancel_data[*] cancel_valid scan_out[*]}]
set_input_delay {*}$rx_launch -max $pin_budget $rx_inputs
set_input_delay {*}$rx_launch -min 0 $rx_inputs
set_output_delay {*}$rx_launch -max $pin_budget $rx_outputs
set_output_delay {*}$rx_launch -min 0 $rx_outputs

# FIFO crossings
# tx_clk and rx_clk are mesochronous with a phase that timing recovery sets,
# so their trees are never balanced against each other. Paths between them
# exist only in the two FIFOs. Each is bounded to one period from register
# to register with clock latency ignored, and hold is not checked. A Gray
# pointer then changes one bit at a time at its synchronizer, and a word is
# settled long before the read side takes it three words behind the writer.
set pointer_syncs [get_pins *u_write_pointer_sync*sync_stage1*/D]
set stored_words [get_cells *u_fifo*stored_word*]
set read_inputs [get_pins *u_fifo*read_data*/D]
set aligned_sync [get_pins *u_return_aligned_sync*sync_stage1*/D]

# Gray write pointers into the first stage of their synchronizers. Synthesis
# may merge a Gray bit with its binary twin, so the paths are named by where
# they end.
set_max_delay 937.5 -ignore_clock_latency -to $pointer_syncs
set_false_path -hold -to $pointer_syncs

# Storage words into the read register, selected by the read pointer that the
# synchronized write pointer aligned
set_max_delay 937.5 -ignore_clock_latency -from $stored_words -to $read_inputs
set_false_path -hold -from $stored_words -to $read_inputs

# Return FIFO alignment flag into the rx side's status synchronizer
set_max_delay 937.5 -ignore_clock_latency -to $aligned_sync
set_false_path -hold -to $aligned_sync
