# ECO on the routed top: the M6 supply straps along the die's north and
# south edges go, port pins on M7 straps move, and the nets that the router
# could not clean are routed again
#
# On top-15 the grid's M6 straps followed a 5.4 um pitch from the die's
# south edge, so a VSS and a VDD strap lay within 0.7 um of its north edge,
# under the M7 bus and port pins there. The detailed router took those pins
# down to M6 and stopped at 261 violations, nearly all on M6, V6 and M7
# within 1.5 um of that edge. pdn.tcl now centres the straps 2.9 um from
# both edges and pins.tcl keeps the pins off the M7 straps, so on a clean
# floorplan this stage finds no strap and no pin to move, and routes again
# only the nets in the router's last report; with none, it passes the
# database through.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EDGE_INPUT) $::env(EDGE_INPUT_SDC)
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set band [expr {round(1.0 * $dbu)}]
set m6 [$tech findLayer M6]

proc touches_m6 {box m6} {
  if {![$box isVia]} {
    return [expr {[$box getTechLayer] eq $m6}]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [expr {[$via getBottomLayer] eq $m6 || [$via getTopLayer] eq $m6}]
}

# M6 straps within 1 um of either edge, and the vias on them. The stubs'
# V6 arrays onto the lanes' own M6 supply pins stay: they feed the lanes,
# and top-16b's router met none of them.
set removed 0
set straps {}
set vias {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      set low [expr {[$box yMin] - [$die yMin]}]
      set high [expr {[$die yMax] - [$box yMax]}]
      if {($low < $band || $high < $band) && [touches_m6 $box $m6]} {
        if {[$box isVia]} {
          lappend vias $box
        } else {
          lappend straps $box
        }
      }
    }
  }
}
foreach via $vias {
  foreach strap $straps {
    if {[$via xMin] < [$strap xMax] && [$strap xMin] < [$via xMax] \
        && [$via yMin] < [$strap yMax] && [$strap yMin] < [$via yMax]} {
      odb::dbSBox_destroy $via
      incr removed
      break
    }
  }
}
foreach strap $straps {
  odb::dbSBox_destroy $strap
  incr removed
}
utl::info FLW 1010 "$removed M6 strap and via shapes removed along the die's edges"

# Port pins near an M7 supply strap (flow/enc_top/pin_clear.tcl), which
# lift.tcl has moved already on a floorplan of this flow
source $::env(TOP_FLOW)/pin_clear.tcl
set moved [move_pins_off_straps 2 5.0]

# Nets named in the detailed router's last report, routed again in their guides
set stream [open $::env(EDGE_DRC) r]
set names {}
foreach line [split [read $stream] \n] {
  foreach word [regexp -all -inline {net:\S+} $line] {
    set name [string range $word 4 end]
    if {$name ni {VDD VSS}} {
      lappend names $name
    }
  }
}
close $stream
# A rerun of the router can find no access point on a pin of a net that it
# did not touch (DRT-1231); such nets are routed again as well (EDGE_PINS)
if {[file exists $::env(EDGE_PINS)]} {
  set stream [open $::env(EDGE_PINS) r]
  foreach pin [split [string trim [read $stream]] \n] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 1013 "Pin $pin of an earlier attempt is not in the database"
    }
    lappend names [[[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet] getName]
  }
  close $stream
}
set names [lsort -unique [concat $names $moved]]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1011 "Net $name of the router's report is not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 1012 "[llength $names] nets routed again"

# The count stops falling after about five passes (4 violations on
# top-15), and each later pass over this database took two minutes. With
# no strap removed, no pin moved and no net in the report, the routed
# database passes through unchanged.
proc violations {file} {
  set stream [open $file r]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}
if {$removed == 0 && [llength $names] == 0} {
  utl::info FLW 1017 "Nothing to route again"
  write_db $::env(EDGE_OUTPUT)
} else {
  set before [violations $::env(EDGE_DRC)]
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_edge_drc.rpt \
    -droute_end_iter 8 -verbose 1 -drc_report_iter_step 2
  set after [violations $::env(REPORTS_DIR)/5_2_edge_drc.rpt]
  utl::info FLW 1018 "Detailed routing violations: $before before the ECO, $after after it"
  # With only nets routed again, a result worse than the detailed router's
  # own is dropped: top-17's reroute took one marker to four, with an LVS
  # short. Removed straps or moved pins must stay, so their result stands.
  if {$removed == 0 && [llength $moved] == 0 && $after > $before} {
    utl::warn FLW 1019 "The reroute is worse: the detailed router's database passes through"
    file copy -force $::env(RESULTS_DIR)/$::env(EDGE_INPUT) $::env(EDGE_OUTPUT)
  } else {
    write_db $::env(EDGE_OUTPUT)
  }
}
