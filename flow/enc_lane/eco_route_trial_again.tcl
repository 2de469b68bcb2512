# Incremental-routing trial of the window ECO, second round
#
# The first round (eco_route_trial.py) routed only the nets whose pins the
# ECO changed, and its detailed routing stalled on shorts between the new
# cells' pins and other nets' M2 wires. This round starts again from the
# first round's database before detailed routing, takes the wires off every
# net named in the first round's DRC markers as well, keeping their guides,
# and routes again.
#
# Reads ROUTE_TRIAL_GUIDED (with ROUTE_TRIAL_SDC), ROUTE_TRIAL_MARKERS (the
# first round's DRC report); writes ROUTE_TRIAL_OUTPUT, and stops with an
# error instead when detailed routing leaves any violation.

source $::env(SCRIPTS_DIR)/load.tcl
foreach name {ROUTE_TRIAL_GUIDED ROUTE_TRIAL_SDC ROUTE_TRIAL_MARKERS ROUTE_TRIAL_OUTPUT ECO_ROUTE_ITERATIONS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1180 "The routing trial needs $name"
  }
}
file copy -force $::env(ROUTE_TRIAL_GUIDED) $::env(RESULTS_DIR)/route_trial_in.odb
file copy -force $::env(ROUTE_TRIAL_SDC) $::env(RESULTS_DIR)/route_trial_in.sdc
load_design route_trial_in.odb route_trial_in.sdc
set_thread_count $::env(NUM_CORES)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

set stream [open $::env(ROUTE_TRIAL_MARKERS) r]
set names {}
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*srcs:} $line]} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      lappend names $name
    }
  }
}
close $stream
set names [lsort -unique $names]
if {[llength $names] == 0} {
  utl::error FLW 1181 "No net found in $::env(ROUTE_TRIAL_MARKERS)"
}
set destroyed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1182 "The marker's net $name is not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
utl::info FLW 1183 "trial: [llength $names] nets in markers, $destroyed more wires taken off, $unrouted nets to route"
detailed_route -output_drc $::env(REPORTS_DIR)/route_trial_again_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1 -drc_report_iter_step 1
# The trial counts as converged only with no marker left, counted as the
# window ECO counts them
set stream [open $::env(REPORTS_DIR)/route_trial_again_drc.rpt r]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
if {$violations > 0} {
  utl::error FLW 1184 "The routing trial ends with $violations violations"
}
write_db $::env(ROUTE_TRIAL_OUTPUT)
