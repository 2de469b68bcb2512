# Window ECO with incremental routing, second round
#
# The first round (eco_window_incremental.py) routed only the nets whose
# pins the ECO changed, and its detailed routing stalls on shorts between
# the new cells' pins and other nets' M2 wires, which keep their tracks.
# This round starts again from the first round's database before detailed
# routing, takes the wires off every net named in the first round's last
# DRC markers as well, keeping their guides, and routes again; then it
# repairs antennas as eco_window.tcl does, and ends the ECO: the start
# cells lose their untouchable mark, which held for the ECO only.
#
# Reads ROUTE_GUIDED (with ROUTE_SDC), ROUTE_MARKERS (the first round's
# last DRC report) and ECO_REPORT (the first round's report, which this
# round extends); writes ECO_OUTPUT, and stops with an error instead when
# detailed routing leaves any violation or any net unrouted.

source $::env(SCRIPTS_DIR)/load.tcl
foreach name {ROUTE_GUIDED ROUTE_SDC ROUTE_MARKERS ECO_ROUTE_ITERATIONS ECO_REPORT ECO_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1180 "The second routing round needs $name"
  }
}
if {![file exists $::env(ECO_REPORT)]} {
  utl::error FLW 1185 "The first round's report $::env(ECO_REPORT) is missing"
}
file copy -force $::env(ROUTE_GUIDED) $::env(RESULTS_DIR)/5_4_eco_guided.odb
file copy -force $::env(ROUTE_SDC) $::env(RESULTS_DIR)/5_4_eco_guided.sdc
load_design 5_4_eco_guided.odb 5_4_eco_guided.sdc
set_thread_count $::env(NUM_CORES)
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.5
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set block [ord::get_db_block]

set stream [open $::env(ROUTE_MARKERS) r]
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
  utl::error FLW 1181 "No net found in $::env(ROUTE_MARKERS)"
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
utl::info FLW 1183 "second round: [llength $names] nets in markers, $destroyed more wires taken off, $unrouted nets to route"
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_again_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1 -drc_report_iter_step 1
set antenna_passes 0
while {[check_antennas] && $antenna_passes < 5} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_again_drc.rpt \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
  incr antenna_passes
}

# Converged only with no marker left, counted as the window ECO counts them
set stream [open $::env(REPORTS_DIR)/5_4_eco_again_drc.rpt r]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
set report {}
lappend report "second round: [llength $names] nets in the first round's markers, $destroyed of them kept a wire until now; $unrouted nets routed"
lappend report "antenna repair passes: $antenna_passes"
lappend report "detailed routing violations: $violations"
set stream [open $::env(ECO_REPORT) a]
puts $stream [join $report \n]
close $stream
if {$violations > 0} {
  utl::error FLW 1184 "The second routing round ends with $violations violations"
}
if {![design_is_routed]} {
  utl::error FLW 1186 "The second routing round left unrouted nets"
}

# The start cells were untouchable for the ECO only
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
write_db $::env(ECO_OUTPUT)
