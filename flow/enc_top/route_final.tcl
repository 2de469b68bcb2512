# Global routing of the repaired top once more, from scratch, for the
# detailed router
#
# route_again.tcl routes the nets that its repair changed incrementally,
# by FastRoute over CUGR's routes. In run top-26 that took 3 of its 7,688
# rerouted nets, all cancelled-sample outputs, across a lane below M7,
# where the detailed router cannot route them (lane_guides.tcl). CUGR
# routes every net again here, so that all guides come from one router. A
# net across a lane below M7 stops the stage, and top.mk runs it again
# with the next M7 adjustment. Slack is reported before and after, as the
# timing of these routes differs from those that the repair saw; the ECOs
# after detailed routing repair what it moves.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_again.odb 5_1_grt.sdc
source $::env(TOP_FLOW)/lane_guides.tcl

uplevel #0 [list source $::env(LANE_CLOCK_TCL)]
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

proc report_slack {when} {
  estimate_parasitics -global_routing
  puts "Slack $when"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
report_slack "on the repair's routes"

grt::clear_route_guides
pin_access
set_global_routing_layer_adjustment M7 $::env(ROUTE_M7_ADJUSTMENT)
utl::info FLW 1064 "Global routing with an adjustment of $::env(ROUTE_M7_ADJUSTMENT) on M7"
global_route -use_cugr -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
check_lane_crossings "after CUGR"
report_slack "on the final routes"

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt_final.odb
