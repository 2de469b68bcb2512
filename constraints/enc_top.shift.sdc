# enc_top, scan shift mode (ps, fF)

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have a typical Liberty view only, so their arcs take
# 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# Mode
# Shift mode: scan_mode selects scan_clk at the root of every tree, and
# scan_en puts every chain in shift and opens the clock gates.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# Boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# The tester drives and strobes every port on scan_clk. Each gets 3,000 ps of
# the 10,000 ps period, from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set shift_launch [at_mean_arrival scan_clk]
set inputs [get_ports {tx_ref_data[*] mgmt_in_data[*] mgmt_in_valid mgmt_out_ready afe*_data[*] afe*_valid scan_in[*]}]
set outputs [get_ports {mgmt_in_ready mgmt_out_data[*] mgmt_out_valid cancel*_data[*] cancel*_valid scan_out[*]}]
set_input_delay {*}$shift_launch -max 3000 $inputs
set_input_delay {*}$shift_launch -min 0 $inputs
set_output_delay {*}$shift_launch -max 3000 $outputs
set_output_delay {*}$shift_launch -min 0 $outputs

# Asynchronous resets
# The reset inputs stay asynchronous in shift and meet only the first stage
# of a reset synchronizer, now on scan_clk. They keep the functional bound
# and have no hold check.
set reset_inputs [get_ports {por_n tx_rst_n rx_rst_n*}]
set_max_delay 937.5 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
