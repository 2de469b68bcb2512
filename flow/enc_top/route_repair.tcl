# After global routing: setup and hold repair on the routes' parasitics

# The routes' parasitics are read back from a SPEF over placement
# estimates, so that only the nets that repair adds or changes are
# estimated from placement. Repair on the router's own parasitics reroutes
# each changed net at once, which stopped with GRT-0232 (FastRoute) or
# crashed (CUGR).
set spef $::env(RESULTS_DIR)/5_1_grt_repair.spef
estimate_parasitics -global_routing -spef_file $spef
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file rootname $spef]_$corner.spef
}

repair_timing_helper -setup
source $::env(TOP_FLOW)/port_nets.tcl
set held [hold_port_nets]
repair_timing_helper -hold
release_port_nets $held
detailed_placement
check_placement -verbose
