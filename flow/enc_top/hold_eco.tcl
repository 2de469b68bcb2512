# Hold ECO on the routed top: delay buffers where the Vt swaps left hold
#
# The Vt ECO (flow/common/eco.tcl) changes no net, so a hold path with no
# slower flavour to swap stays short: top-17 missed hold at FF by 4.1 ps on
# u_tail_engine/u_column1/write_data_q[42] into its register file's
# wdata_in[42], in both modes. This stage puts BUFx2 RVT buffers (the
# smallest cell that the flow may use; the kit's delay cells are barred)
# in front of each endpoint that stays below HOLD_ECO_MARGIN on the
# extracted routes, one at a time and at most HOLD_ECO_DEPTH an endpoint,
# and keeps a buffer only where the endpoint gains and setup at it keeps
# HOLD_ECO_SETUP_MARGIN. Only the new buffers are legalised, the nets whose
# pins changed lose their wires, and the global and detailed routers route
# them again incrementally. With no endpoint below the margin, the routed
# database passes through unchanged.
#
# Reads HOLD_ECO_INPUT (the Vt ECO's database) with its extracted
# parasitics (HOLD_ECO_SPEF, still valid, since Vt swaps change no net) and
# the level's SDC (HOLD_ECO_SDC, scan_en free as in the other repairs);
# writes HOLD_ECO_OUTPUT and the endpoints, buffers and slack into
# HOLD_ECO_REPORT. A pin without an access point (DRT-1231) stops the
# router; make then adds its net to HOLD_ECO_PINS and runs the stage again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_ECO_INPUT) $::env(HOLD_ECO_INPUT_SDC)
set_thread_count $::env(NUM_CORES)

foreach name {HOLD_ECO_SDC HOLD_ECO_SPEF HOLD_ECO_MARGIN HOLD_ECO_SETUP_MARGIN HOLD_ECO_DEPTH
              HOLD_ECO_CELL HOLD_ECO_OUTPUT HOLD_ECO_REPORT HOLD_ECO_PINS} {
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

set ::clock_tree_built 1
read_sdc $::env(HOLD_ECO_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
# Extracted parasitics over placement estimates: the nets that the ECO adds
# or changes are estimated from placement, the others keep their routes'
estimate_parasitics -placement
read_spef $::env(HOLD_ECO_SPEF)

set report {}
proc slack_line {when} {
  set line [format "%-7s setup WNS %7.1f ps, hold WNS %7.1f ps TNS %9.1f ps" $when \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  utl::info FLW 1042 $line
  lappend ::report $line
}
slack_line before

# Endpoints below the margin, as names, most negative first
set endpoints {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
  lappend endpoints [get_full_name [$path_end pin]]
}
set endpoints [lsort -unique $endpoints]
utl::info FLW 1043 "[llength $endpoints] hold endpoints below $margin ps"

set added {}
set changed_nets {}
set count 0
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
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $name]]
    }
    if {$iterm eq "NULL"} {
      utl::error FLW 1044 "Endpoint $name is not in the database"
    }
    set driver_net [$iterm getNet]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set buffer_name hold_eco_$count
    insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $buffer_name -net_name hold_eco_net_$count
    incr count
    if {[$block findInst $buffer_name] eq "NULL"} {
      utl::error FLW 1052 "insert_buffer made no $buffer_name"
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
  lappend report [format "%s: %.1f ps to %.1f ps with %d buffers" $name $start $before [llength $buffers]]
}
utl::info FLW 1045 "[llength $added] hold buffers added"
slack_line buffers

# A rerun after DRT-1231 routes these nets again as well
set pin_nets {}
set stream [open $::env(HOLD_ECO_PINS) r]
foreach pin [split [string trim [read $stream]] \n] {
  if {$pin eq ""} {
    continue
  }
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ {}} $pin]]
  }
  if {$iterm eq "NULL"} {
    utl::error FLW 1046 "Pin $pin of an earlier attempt is not in the database"
  }
  lappend pin_nets [[$iterm getNet] getName]
}
close $stream

if {[llength $added] == 0} {
  utl::info FLW 1047 "No hold buffer kept: the routed database passes through"
  lappend report "no buffer kept; database unchanged"
} else {
  # Only the new buffers move: every other cell is locked while the
  # detailed placer legalises them
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $added && [$inst getPlacementStatus] eq "PLACED"} {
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
  if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
  } else {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.5
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
  global_route -start_incremental
  set names {}
  foreach buffer $added {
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
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_hold_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 8 -verbose 1 -drc_report_iter_step 2
  if {![design_is_routed]} {
    utl::error FLW 1049 "The hold ECO left nets unrouted"
  }
  estimate_parasitics -placement
  read_spef $::env(HOLD_ECO_SPEF)
  slack_line routed
  lappend report "routes not extracted again here: sign-off extracts the final database"
}

set stream [open $::env(HOLD_ECO_REPORT) w]
puts $stream "Hold ECO by $cell buffers on $::env(HOLD_ECO_INPUT), hold margin $margin ps, setup margin $setup_margin ps"
puts $stream [join $report \n]
close $stream
write_db $::env(HOLD_ECO_OUTPUT)
