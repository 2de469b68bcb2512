#!/usr/bin/env python3
"""Write the window ECO's first round with incremental routing.

The first round runs the window ECO (eco_window.tcl) unchanged up to its
routing, and routes incrementally in place of routing every net again:

  * global_route -start_incremental before the first edit;
  * every signal and clock net whose pins changed (new cells, new loads,
    scan and clock hook-up) loses its wire, and -end_incremental gives it
    new guides, while every other net keeps its wire and its guides;
  * the database is written before detailed routing (ROUTE_GUIDED), so that
    the second round (eco_route_again.tcl) starts from it;
  * a few detailed passes follow (ECO_ROUTE_ITERATIONS), whose markers name
    the nets that the second round also takes the wires off; the round
    writes its report (ECO_REPORT) and its database (ECO_OUTPUT) and ends.

This file is the generator: it reads eco_window.tcl, checks that each
anchor is found once, and writes the round's Tcl to the path given. The
written script is a build product and is not kept in the repository.
"""

import pathlib
import sys

START_INCREMENTAL = r'''
# Incremental routing: the routing settings and the start's pins, then
# incremental global routing from the first edit on
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.5
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
  }
  return [lsort $pins]
}
set ::start_signature [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set ::start_signature [$net getName] [net_signature $net]
  }
}
set ::start_guides [dict create]
foreach net [[ord::get_db_block] getNets] {
  set saved {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  if {[llength $saved]} {
    dict set ::start_guides [$net getName] $saved
  }
}
utl::info FLW 1190 "incremental: [dict size $::start_signature] start nets, guides of [dict size $::start_guides] saved"
global_route -start_incremental
'''

INCREMENTAL_ROUTE = r'''# Routing, incremental: only the nets whose pins changed lose their wires
# and get new guides; every other net keeps its wire and its guides
set routed_nets 0
set touched [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $::start_signature $name] && [dict get $::start_signature $name] eq [net_signature $net]} {
    continue
  }
  dict set touched $name 1
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr routed_nets
}
utl::info FLW 1191 "incremental: $routed_nets nets touched by the ECO"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
# Untouched nets keep the guides that they had; any that lost them get
# them back
set restored 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $touched $name] || ![dict exists $::start_guides $name]} {
    continue
  }
  if {[llength [$net getGuides]] == [llength [dict get $::start_guides $name]]} {
    continue
  }
  incr restored
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach entry [dict get $::start_guides $name] {
    lassign $entry layer via x0 y0 x1 y1 congested jumper term
    set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
}
utl::info FLW 1193 "incremental: guides restored on $restored untouched nets"
write_db $::env(ROUTE_GUIDED)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1 -drc_report_iter_step 1
# The first round ends here: its last pass's markers name the nets for the
# second, which also resets the start cells' untouchable mark
set cells_added [expr {[llength [$block getInsts]] - $start_count - $fill_after + $fill_before}]
lappend report "logic cells added: $cells_added"
lappend report "first round: $routed_nets nets whose pins changed routed again, guides restored on $restored other nets"
set stream [open $::env(ECO_REPORT) w]
puts $stream "Window ECO on $::env(ECO_INPUT), incremental routing"
puts $stream [join $report \n]
close $stream
write_db $::env(ECO_OUTPUT)
exit
'''


def replace_once(text, anchor, new):
    if text.count(anchor) != 1:
        sys.exit(f"eco_window_incremental: anchor found {text.count(anchor)} times: {anchor.strip()[:60]}")
    return text.replace(anchor, new, 1)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_window_incremental.py ECO_WINDOW_TCL OUTPUT_TCL")
    source = pathlib.Path(sys.argv[1]).read_text()
    anchor = "set_thread_count $::env(NUM_CORES)\n"
    text = replace_once(source, anchor, anchor + START_INCREMENTAL)
    begin = "# Routing. Every signal and clock net"
    end = "set antenna_passes 0\n"
    if text.count(begin) != 1 or text.count(end) != 1 or text.index(begin) > text.index(end):
        sys.exit("eco_window_incremental: the routing section of eco_window.tcl was not found")
    text = text[:text.index(begin)] + INCREMENTAL_ROUTE + text[text.index(end):]
    header = "# Generated by flow/enc_lane/eco_window_incremental.py from eco_window.tcl; do not edit\n"
    pathlib.Path(sys.argv[2]).write_text(header + text)


if __name__ == "__main__":
    main()
