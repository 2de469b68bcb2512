# Timing repair against the built tree

source $::env(LANE_FLOW)/clock_inputs.tcl
detailed_placement

set ::clock_tree_built 1
source $::env(LANE_FLOW_SDC)

# Shift paths get hold repair too; the sign-off modes fix scan_en by case
# analysis.
unset_case_analysis [get_ports scan_en]

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

repair_timing_helper -setup -max_iterations $::env(LANE_SETUP_ITERATIONS)
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
