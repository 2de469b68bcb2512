# Hold repair in the shift mode, after the tree's repair in the functional
# mode and again after the first global route (on its parasitics,
# SHIFT_HOLD_SPEF), in a session of its own that reads the shift
# constraints alone
#
# In shift, scan_clk drives every tree through the clock muxes and the
# port budgets count from the mean arrival of all registers, which the tx
# tree sets. The rx port registers sit about 100 ps earlier on their own
# trees, so the cancel outputs they drive missed output hold by up to 74 ps
# in the sign-off run on the trial route of commit 86de1a2, and scan_in[19]
# into the tx tree missed hold by 25 ps. The functional repair cannot see
# these, as its constraints time each rx domain on its own clock.
#
# Every shift hold miss in that run was on a port path (154 outputs, 29
# inputs); paths between registers met hold in shift. A first repair here
# of all shift paths to a 15 ps margin added 2,536 buffers on paths between
# the rx and tx trees and took functional setup to -66.6 ps at SS, so paths
# between registers are taken out of this session's hold checks. A second
# repair of all port paths then put 63 ps of buffers on mgmt_out_ready,
# whose functional setup path through the management queue is the top's
# most critical, and took functional setup to -66.0 ps at SS. So this
# session repairs the outputs, scan_in and the functional inputs but
# mgmt_out_ready. The outputs leave rx port registers with a functional
# budget of 420 ps in a 937.5 ps period, and scan_in meets only scan
# inputs. The functional inputs reach only D pins of scan flops, which
# ignore D in shift, yet the kit's SDFH Liberty has a hold arc on D without
# a condition, and sign-off keeps the hold check of every clocked port, so
# they are repaired too (up to -7.7 ps at FF in run top-14). The stage's
# functional clock reports show setup after the repair. The margin
# (SHIFT_HOLD_MARGIN) is wider than the functional one, since no shift
# repair runs after the second global route, and the routes' parasitics
# read 17 ps better than sign-off's on the worst output of top-15.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {![file exists $::env(LANE_CLOCK_TCL)]} {
  utl::error FLW 973 "The lane's clock view $::env(LANE_CLOCK_TCL) is missing"
}
uplevel #0 [list source $::env(LANE_CLOCK_TCL)]

set stage $::env(TOP_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(ROOT)/flow/common/shift_gates.tcl

# Port budgets again, as the shift SDC sets them
# The SDC picks its reference register while the clock gates are shut, so
# the 1,276 flops behind u_shift_gate are left out of the mean arrival,
# which sign-off counts them in.
set shift_launch [at_mean_arrival scan_clk]
set inputs [get_ports {tx_ref_data[*] mgmt_in_data[*] mgmt_in_valid mgmt_out_ready afe*_data[*] afe*_valid scan_in[*]}]
set outputs [get_ports {mgmt_in_ready mgmt_out_data[*] mgmt_out_valid cancel*_data[*] cancel*_valid scan_out[*]}]
unset_input_delay $inputs
unset_output_delay $outputs
set_input_delay {*}$shift_launch -max 3000 $inputs
set_input_delay {*}$shift_launch -min 0 $inputs
set_output_delay {*}$shift_launch -max 3000 $outputs
set_output_delay {*}$shift_launch -min 0 $outputs
puts "Shift port budgets from [get_full_name [lindex $shift_launch end]]"

set_false_path -hold -from [all_registers] -to [all_registers]
set_false_path -hold -from [get_ports mgmt_out_ready]
# After global routing the repair is kept to the scan ports
# (SHIFT_HOLD_PORTS). Repaired to 30 ps there, the cancelled-sample outputs
# of a trial took 500 buffers and functional setup from +17.6 ps to
# -43.8 ps on those outputs (routes' parasitics), while the tree's repair
# alone had left them met at sign-off in top-15.
if {[info exists ::env(SHIFT_HOLD_PORTS)] && $::env(SHIFT_HOLD_PORTS) ne ""} {
  set kept [lmap port [get_ports $::env(SHIFT_HOLD_PORTS)] { get_full_name $port }]
  set other_inputs [lmap port $inputs { expr {[get_full_name $port] in $kept ? [continue] : $port} }]
  set other_outputs [lmap port $outputs { expr {[get_full_name $port] in $kept ? [continue] : $port} }]
  set_false_path -hold -from $other_inputs
  set_false_path -hold -to $other_outputs
  puts "Shift hold repaired on [llength $kept] scan ports alone, [llength $other_inputs] inputs and [llength $other_outputs] outputs left out"
}
# After global routing (SHIFT_HOLD_SPEF), the routes' parasitics are read
# over placement estimates, so that only the nets that the repair adds or
# changes are estimated from placement, as in route_repair.tcl
estimate_parasitics -placement
if {[info exists ::env(SHIFT_HOLD_SPEF)] && $::env(SHIFT_HOLD_SPEF) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file rootname $::env(SHIFT_HOLD_SPEF)]_$corner.spef
  }
}
puts "Shift mode before repair"
report_worst_slack -min -digits 1

source $::env(TOP_FLOW)/port_nets.tcl
set held [hold_port_nets]
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
release_port_nets $held
detailed_placement
check_placement -verbose
if {![info exists ::env(SHIFT_HOLD_SPEF)] || $::env(SHIFT_HOLD_SPEF) eq ""} {
  estimate_parasitics -placement
}
puts "Shift mode after repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

write_db $::env(RESULTS_DIR)/$stage.odb
