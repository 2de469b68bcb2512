# Global routing again, with the cells that route_repair.tcl added

# In the repair's own session a second CUGR run left nets without routes
# (GRT-0076), so the routes are made again in a session of their own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
grt::clear_route_guides
pin_access
global_route -use_cugr -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_again.rpt

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt_again.odb
