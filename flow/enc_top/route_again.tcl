# Global routing again, with the cells that route_repair.tcl added, then
# hold repair on these routes

# In the repair's own session a second CUGR run left nets without routes
# (GRT-0076), so the routes are made again in a session of their own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
grt::clear_route_guides
pin_access
global_route -use_cugr -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_again.rpt

# CUGR's new routes differ from those that route_repair.tcl repaired on,
# clock nets too, and hold missed again by 30 ps at FF in the clock report
# of top-11. Hold is therefore repaired once more on these routes, against
# the built tree and with scan_en free as in the tree's repair, and only
# the nets that the repair adds or changes are routed again, incrementally
# by FastRoute over CUGR's routes. Overflow at the lanes' pins is already
# in CUGR's result, so the incremental routing may not stop on it.
uplevel #0 [list source $::env(LANE_CLOCK_TCL)]
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
# The session loads the design itself, so the flow's cell list is set here;
# without it the repair put 300 ps HB4xp67 delay cells on two afe inputs
# and took setup to -158 ps
set_dont_use $::env(DONT_USE_CELLS)

# The new routes' parasitics are read back from a SPEF over placement
# estimates, as in route_repair.tcl, so that the repair estimates the nets
# it changes from placement and does not route them itself: its own
# incremental route updates stopped with GRT-0232 on CUGR's 717 of
# overflow, once the lanes' covers reached their south edge, even with
# congestion allowed. The changed nets are routed once, after the repair.
set spef $::env(RESULTS_DIR)/5_1_grt_again.spef
estimate_parasitics -global_routing -spef_file $spef
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file rootname $spef]_$corner.spef
}
puts "Before hold repair on the new routes"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

global_route -start_incremental

# scan_mode selects the five clock muxes across the die, and the tree
# stage's repair left it with its port buffer alone (1.22 ns of slew at
# u_rx_clock_mux0 in run top-15). With its case lifted and these routes'
# parasitics, repair_design buffers it as it did in a trial session.
unset_case_analysis [get_ports scan_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]

source $::env(TOP_FLOW)/port_nets.tcl
set held [hold_port_nets]
repair_timing_helper -hold
release_port_nets $held
detailed_placement
global_route -end_incremental -allow_congestion -verbose
check_placement -verbose

estimate_parasitics -global_routing
puts "After hold repair on the new routes"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt_again.odb
