# Hold ECO on the routed top: delay buffers where the Vt swaps left hold
#
# The Vt ECO (flow/common/eco.tcl) changes no net, so a hold path with no
# slower flavour to swap stays short: top-17 missed hold at FF by 4.1 ps on
# u_tail_engine/u_column1/write_data_q[42] into its register file's
# wdata_in[42], in both modes. This stage puts BUFx2 RVT buffers (the
# smallest cell that the flow may use; the kit's delay cells are barred)
# in front of each endpoint that misses hold on the extracted routes, to
# HOLD_ECO_MARGIN, one at a time and at most HOLD_ECO_DEPTH an endpoint,
# and keeps a buffer only where the endpoint gains and setup at it keeps
# HOLD_ECO_SETUP_MARGIN. Only the new buffers are legalised, the nets whose
# pins changed lose their wires, and the global and detailed routers route
# them again incrementally. Ahead of the buffers, where pins are still over
# the slew limit, the design repair sizes up or buffers their drivers, and
# those cells are legalised and their nets routed again in the same way.
# With no miss, the routed database passes through unchanged.
#
# The routed result must not be worse than the input: where the detailed
# router ends with more violations than its own run left (HOLD_ECO_DRC),
# the input passes through and the report says so.
#
# Reads HOLD_ECO_INPUT (the Vt ECO's database) with its extracted
# parasitics (HOLD_ECO_SPEF, still valid, since Vt swaps change no net) and
# the level's SDC (HOLD_ECO_SDC, scan_en free as in the other repairs);
# writes HOLD_ECO_OUTPUT and the endpoints, buffers and slack into
# HOLD_ECO_REPORT. A pin without an access point (DRT-1231) stops the
# router; make then adds its net to HOLD_ECO_PINS and runs the stage again.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common slew_pins.tcl]
load_design $::env(HOLD_ECO_INPUT) $::env(HOLD_ECO_INPUT_SDC)
set_thread_count $::env(NUM_CORES)

foreach name {HOLD_ECO_SDC HOLD_ECO_SPEF HOLD_ECO_MARGIN HOLD_ECO_SETUP_MARGIN HOLD_ECO_DEPTH
              HOLD_ECO_CELL HOLD_ECO_OUTPUT HOLD_ECO_REPORT HOLD_ECO_PINS HOLD_ECO_DRC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1040 "The hold ECO needs $name"
  }
}
uplevel #0 [list source $::env(LANE_CLOCK_TCL)]
set block [ord::get_db_block]
set margin $::env(HOLD_ECO_MARGIN)
set setup_margin $::env(HOLD_ECO_SETUP_MARGIN)
set depth $::env(HOLD_ECO_DEPTH)
set cell $::env(HOLD_ECO_CELL)
if {[[ord::get_db] findMaster $cell] eq "NULL"} {
  utl::error FLW 1041 "The hold ECO's cell $cell is not in the libraries"
}

# Extracted parasitics over placement estimates: the nets that the ECO adds
# or changes are estimated from placement, the others keep their routes'
# Each corner reads the file by -corner, as in flow/common/eco.tcl, and
# before the SDC, whose port budgets pick their reference from the
# arrivals as they stand when it is read
proc read_eco_spef {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(HOLD_ECO_SPEF)
  }
}
estimate_parasitics -placement
read_eco_spef
set ::clock_tree_built 1
read_sdc $::env(HOLD_ECO_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
# The SDC's set_load is timed wrongly until the SPEF is read once more
read_eco_spef

set report {}
proc slack_line {when} {
  set line [format "%-7s setup WNS %7.1f ps, hold WNS %7.1f ps TNS %9.1f ps" $when \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  utl::info FLW 1042 $line
  lappend ::report $line
}
slack_line before

# Endpoints that miss hold, as names. Only a miss starts the ECO, since
# its detailed routing goes over the whole block (ten minutes a pass on
# the lane, whose 29 trial buffers left 174 markers after two passes, most
# of them on untouched clock nets); each endpoint is then taken to the
# margin.
set endpoints {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
  lappend endpoints [get_full_name [$path_end pin]]
}
set endpoints [lsort -unique $endpoints]
utl::info FLW 1043 "[llength $endpoints] hold endpoints below 0 ps"

# Pins over the slew limit on the extracted routes: the Vt ECO's slew
# pass swaps a driver's flavour only, and left 14 such pins in top-23
set slew_report [file join $::env(RESULTS_DIR) hold_eco_slew.rpt]
set slew_before [slew_pins $slew_report]
utl::info FLW 1055 "[llength $slew_before] pins over the slew limit"

# The global router follows the edits from here on, so that its
# incremental run routes the nets that they change
if {[llength $endpoints] > 0 || [llength $slew_before] > 0} {
  if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
  } else {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.5
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
  global_route -start_incremental
}

set added {}
set changed_nets {}
set resized {}
# Slew first, so that the hold buffers see the drivers as they end: the
# design repair sizes up or buffers the drivers of the nets over the limit.
# The cells that it adds join the new buffers, and the cells that it
# resizes are legalised with them; the nets of both are routed again.
if {[llength $slew_before] > 0} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_design -slew_margin 0 -cap_margin 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![dict exists $masters $inst_name]} {
      lappend added $inst_name
    } elseif {[dict get $masters $inst_name] ne [[$inst getMaster] getName]} {
      lappend resized $inst_name
    }
  }
  set slew_after [slew_pins $slew_report]
  set line "slew: [llength $slew_before] pins over the limit, [llength $added] cells added and [llength $resized] resized by the design repair, [llength $slew_after] pins over after"
  utl::info FLW 1056 $line
  lappend report $line
}
set count 0
set hold_buffers {}
foreach name $endpoints {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    # A port: the ECO buffers only cell inputs
    lappend report "$name: a port, left as it is"
    continue
  }
  set before [get_property $pin slack_min]
  set start $before
  set buffers {}
  for {set i 0} {$i < $depth && $before < $margin} {incr i} {
    # The timer's names drop the database's escapes (write_data_q[42]
    # against write_data_q\[42\]), so the pin is mapped, not looked up
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "" || $iterm eq "NULL"} {
      utl::error FLW 1044 "Endpoint $name is not in the database"
    }
    set driver_net [$iterm getNet]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    # insert_buffer appends a number to the names given, so the new
    # buffer is found as the endpoint's new driver
    insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name hold_eco_$count -net_name hold_eco_net_$count
    incr count
    # The top is read with its hierarchy, and insert_buffer puts the buffer
    # in the load's module, so its name carries that module's path
    # (u_tail_engine/u_column0/u_ram/hold_eco_...): the leaf name is matched
    set buffer_name ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set buffer_name [[$other getInst] getName]
      }
    }
    set leaf [lindex [split $buffer_name /] end]
    if {![string match hold_eco_* $leaf] || [$block findInst $buffer_name] eq "NULL"} {
      utl::error FLW 1052 "insert_buffer made no buffer in front of $name (its driver is now '$buffer_name')"
    }
    set after [get_property [get_pins $name] slack_min]
    set setup_after [get_property [get_pins $name] slack_max]
    if {$after > $before && $setup_after >= $setup_margin} {
      lappend buffers $buffer_name
      lappend changed_nets [$driver_net getName]
      set before $after
    } else {
      # remove_buffers with a name that matches nothing strips every
      # buffer, the clock tree too, so the buffer is looked up first
      if {[$block findInst $buffer_name] eq "NULL"} {
        utl::error FLW 1050 "The hold ECO's buffer $buffer_name is not in the database"
      }
      remove_buffers [get_cells $buffer_name]
      if {[$block findInst $buffer_name] ne "NULL"} {
        utl::error FLW 1051 "The hold ECO could not remove its buffer $buffer_name"
      }
      break
    }
  }
  lappend added {*}$buffers
  lappend hold_buffers {*}$buffers
  lappend report [format "%s: %.1f ps to %.1f ps with %d buffers" $name $start $before [llength $buffers]]
}
utl::info FLW 1045 "[llength $hold_buffers] hold buffers added"
slack_line buffers

# A rerun after DRT-1231 routes these nets again as well
set pin_nets {}
set stream [open $::env(HOLD_ECO_PINS) r]
foreach pin [split [string trim [read $stream]] \n] {
  if {$pin eq ""} {
    continue
  }
  set slash [string last / $pin]
  set inst_name [string range $pin 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 1046 "Pin $pin of an earlier attempt is not in the database"
  }
  lappend pin_nets [[[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet] getName]
}
close $stream

set passed 0
if {[llength $added] == 0 && [llength $resized] == 0} {
  utl::info FLW 1047 "No hold buffer kept: the routed database passes through"
  lappend report "no buffer kept; database unchanged"
  set passed 1
} else {
  # Only the new buffers move: every other cell is locked while the
  # detailed placer legalises them
  set moved [concat $added $resized]
  set free [dict create]
  foreach name $moved {
    dict set free $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # The changed nets lose their wires and are routed again: globally by
  # FastRoute over the stored routes, then by the detailed router
  set names {}
  foreach buffer $moved {
    foreach iterm [[$block findInst $buffer] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend names [$net getName]
      }
    }
  }
  set names [lsort -unique [concat $names $changed_nets $pin_nets]]
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion -verbose
  utl::info FLW 1048 "[llength $names] nets routed again"
  # Each pass goes over the whole block, and on the lane's trial the count
  # stopped falling after the first, so three passes decide it
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_hold_drc.rpt \
    -droute_end_iter 3 -verbose 1 -drc_report_iter_step 1
  set stream [open $::env(REPORTS_DIR)/5_2_hold_drc.rpt r]
  set after [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  # The detailed router's own report is the baseline; without it the
  # comparison cannot be made, and a missing file is not a count of zero
  if {![file exists $::env(HOLD_ECO_DRC)]} {
    utl::error FLW 1054 "The detailed router's report $::env(HOLD_ECO_DRC) is missing"
  }
  set stream [open $::env(HOLD_ECO_DRC) r]
  set before [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  utl::info FLW 1053 "Detailed routing violations: $before on the input, $after after the ECO"
  lappend report "detailed routing violations: $before on the input, $after after the ECO"
  if {$after > $before || ![design_is_routed]} {
    utl::warn FLW 1049 "The ECO's routing is worse than the input's: the input passes through"
    lappend report "routing worse than the input's: the input passes through, hold as before"
    set passed 1
  } else {
    estimate_parasitics -placement
    read_eco_spef
    slack_line routed
    lappend report "routes not extracted again here: sign-off extracts the final database"
  }
}

set stream [open $::env(HOLD_ECO_REPORT) w]
puts $stream "Hold ECO by $cell buffers on $::env(HOLD_ECO_INPUT), hold margin $margin ps, setup margin $setup_margin ps"
puts $stream [join $report \n]
close $stream
if {$passed} {
  file copy -force $::env(RESULTS_DIR)/$::env(HOLD_ECO_INPUT) $::env(HOLD_ECO_OUTPUT)
} else {
  write_db $::env(HOLD_ECO_OUTPUT)
}
