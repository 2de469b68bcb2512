# enc_top, functional mode (ps, fF)

# Clocks
create_clock -name tx_clk -period 937.5 [get_ports tx_clk]
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 937.5 [get_ports rx_clk$lane]
}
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
# Functional mode: the clock muxes pass tx_clk and the rx clocks, and scan
# shift and the clock gates' test enable are off.
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# tx_clk ports
# Every scan chain starts on tx_clk flops and ends on rx_clkN flops: lane N's
# chains 4N to 4N+3 inside the lane, and the top's chain 16+N on lane N's port
# registers in the channel. In functional mode each scan port is therefore
# timed on the clock of the flop it meets, with the budget of the other north
# ports.
set tx_launch [at_mean_arrival tx_clk]
set tx_inputs [get_ports {tx_ref_data[*] mgmt_in_data[*] mgmt_in_valid mgmt_out_ready scan_in[*]}]
set tx_outputs [get_ports {mgmt_in_ready mgmt_out_data[*] mgmt_out_valid}]
set_input_delay {*}$tx_launch -max 470 $tx_inputs
set_input_delay {*}$tx_launch -min 0 $tx_inputs
set_output_delay {*}$tx_launch -max 470 $tx_outputs
set_output_delay {*}$tx_launch -min 0 $tx_outputs

# rx_clkN ports, one AFE bus and one cancelled-sample bus per lane
foreach lane {0 1 2 3} {
  set rx_launch [at_mean_arrival rx_clk$lane]
  set afe_inputs [get_ports afe${lane}_*]
  set cancel_outputs [get_ports cancel${lane}_*]
  set chains [list {*}[lmap chain {0 1 2 3} { expr {4 * $lane + $chain} }] [expr {16 + $lane}]]
  set scan_outputs [get_ports [lmap chain $chains { format "scan_out\[%d\]" $chain }]]
  set_input_delay {*}$rx_launch -max 375 $afe_inputs
  set_input_delay {*}$rx_launch -min 0 $afe_inputs
  set_output_delay {*}$rx_launch -max 420 $cancel_outputs
  set_output_delay {*}$rx_launch -min 0 $cancel_outputs
  set_output_delay {*}$rx_launch -max 470 $scan_outputs
  set_output_delay {*}$rx_launch -min 0 $scan_outputs
}

# Asynchronous resets
# por_n, tx_rst_n and rx_rst_n0 to 3 change at any time and meet only the
# first stage of a reset synchronizer. They are bounded to one period so that
# the reset tree stays short, and have no hold check.
set reset_inputs [get_ports {por_n tx_rst_n rx_rst_n*}]
set_max_delay 937.5 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Scan lockups
# The lockup latch of top chain 16+N is clocked by tx_clk and drives the SI
# pin of the first rx_clkN port register in the chain's tail. scan_en is 0 in
# this mode, so SI is never selected and these four paths carry no data. They
# are the only paths from tx_clk to an rx clock outside the lanes, and the
# trees of these mesochronous clocks are not balanced against each other, so
# they are bounded like the lanes' FIFO crossings instead of being timed on
# one edge. The shift constraints time them on scan_clk. The latches are
# added after global placement, so the flow's earlier stages find none.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups] > 0} {
  set rx_clocks [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
  # Lockup latch to the SI pin of an rx port register, never selected here
  set_max_delay 937.5 -ignore_clock_latency -from $lockups -to $rx_clocks
  set_false_path -hold -from $lockups -to $rx_clocks
}
