# ECO on the routed database: threshold-voltage swaps only
#
# The kit draws each cell alike in its three Vt flavours (SLVT, LVT, RVT):
# the flavours differ in the implant layers alone, so a swap changes no pin
# and no route, and the detailed router need not run again. (A first ECO
# that added buffers and routed the changed nets again sent the detailed
# router back over the whole block, with hundreds of thousands of
# violations in its first pass.)
#
# Reads ECO_INPUT and its extracted parasitics (ECO_SPEF), reads the level's SDC again
# against the built tree (ECO_SDC, with ::clock_tree_built, scan_en free)
# and then
#   - repairs setup by swapping cells on failing paths to a faster flavour,
#     to ECO_SETUP_MARGIN ps, where hold at the cell keeps ECO_HOLD_MARGIN;
#   - repairs slew by swapping the driver of each net with a pin over the
#     limit to a faster flavour, where hold at the cell keeps its margin;
#   - repairs hold by swapping cells on failing hold paths to a slower
#     flavour, to ECO_HOLD_MARGIN ps, where setup at the cell keeps
#     ECO_SETUP_MARGIN.
# Each swap is tried one cell at a time and kept only where it helps. A
# path without a cell to swap, such as a flop that feeds the next one's
# scan input directly, is left as it is and stays in the report.
# Writes ECO_OUTPUT and the slack before and after into ECO_REPORT.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_INPUT_SDC)

foreach name {ECO_SDC ECO_SPEF ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_OUTPUT ECO_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 990 "The ECO needs $name"
  }
}
if {[info exists ::env(LANE_CLOCK_TCL)] && $::env(LANE_CLOCK_TCL) ne ""} {
  uplevel #0 [list source $::env(LANE_CLOCK_TCL)]
}
set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

proc eco_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  # Shift paths get hold repair too; the sign-off modes hold scan_en by case
  unset_case_analysis [get_ports scan_en]
}

# Extracted parasitics, read for every corner. No net changes, so they
# stay valid through the swaps. The extraction runs in a session of its
# own (ECO_SPEF, flow/common/extract.tcl), since extract_parasitics drops
# the detailed router's patches from the database it runs on, and this
# session writes its database.
# Each corner gets the file by -corner: one read with several corners loaded
# left fast-corner hold 6 ps off sign-off's in a stock final report. The
# parasitics come before the SDC, as in sign-off, since the SDC's port
# budgets pick their reference register (at_mean_arrival) from the arrivals
# as they stand when it is read: on top-24's final database, read before
# the SPEF it picked u_tail_engine/merge_carry_q[17] for tx_clk and gave
# setup +14.1 ps at SS, and read after it
# u_tail_engine/u_column5/accumulator_q[38] and -3.4 ps (sign-off: -4.6 ps).
# The SDC's set_load is timed wrongly until the SPEF is read once more.
proc read_eco_spef {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
read_eco_spef
eco_constraints
read_eco_spef

set report_lines {}
proc eco_slack {when} {
  set line [format "%-7s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" $when \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  utl::info FLW 991 $line
  lappend ::report_lines $line
}
eco_slack before

# Vt flavours, slowest last
set flavours {SL L R}
proc dont_use {master_name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}
# The next flavour of a cell (step +1 slower, -1 faster), or "" where there is none
proc next_master {inst step} {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} {
    return ""
  }
  set name $stem[lindex $::flavours $index]
  if {[dont_use $name] || [[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# The database's instance of a name from the timer, which drops the
# database's escapes of brackets (write_data_q[42] is write_data_q\[42\]
# there). Without this lookup the ECO skipped every such cell, bus
# registers among them, as if it had none to swap.
proc db_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# The timer's object of a path's endpoint from its name: a cell's pin, or a
# port where the path ends at an output. get_pins alone found no object for
# a port (STA-2200 in a trial on top-19 with a 12 ps setup margin, whose
# worst setup paths end at the lanes' scan outputs).
proc endpoint_object {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    return $pin
  }
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    return $port
  }
  utl::error FLW 1055 "ECO: endpoint $name is neither a pin nor a port"
}

# Worst slack of one kind (slack_max or slack_min) at any pin of a cell, in
# the timer's units (ps), as the margins
proc cell_slack {cell property} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects $cell] {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Swaps along the failing paths of one kind, most negative endpoint first.
# A swap stays where the endpoint gains and neither kind of slack at the
# cell's pins falls below its margin (or below where it was). The swaps are made with the database's own
# swapMaster, which the timer follows; the resizer's own Vt moves called
# back into the global router, which has no routes in this session, and
# crashed.
proc swap_pass {kind margin other_margin} {
  if {$kind eq "setup"} {
    set delay max
    set property slack_max
    set other slack_min
    set step -1
  } else {
    set delay min
    set property slack_min
    set other slack_max
    set step 1
  }
  set swaps 0
  set tried [dict create]
  set block [ord::get_db_block]
  for {set pass 0} {$pass < 10} {incr pass} {
    if {[sta::time_sta_ui [sta::worst_slack_cmd $delay]] >= $margin} {
      break
    }
    # Paths as names first: a swap rebuilds the timing graph, so the
    # timer's path objects do not outlive it
    set paths {}
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max $margin] {
      set cells {}
      foreach pin [[$path_end path] pins] {
        # The path runs back through the clock tree, which stays as built
        if {[sta::is_clock $pin]} {
          continue
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne ""} {
          lappend cells [get_full_name $cell]
        }
      }
      lappend paths [list [get_full_name [$path_end pin]] [lsort -unique $cells]]
    }
    set pass_swaps 0
    foreach path $paths {
      lassign $path endpoint_name cell_names
      set endpoint [endpoint_object $endpoint_name]
      set before [get_property $endpoint $property]
      if {$before >= $margin} {
        continue
      }
      foreach name $cell_names {
        set inst [db_inst $name]
        if {$inst eq "NULL"} {
          continue
        }
        if {$name in $::slew_drivers} {
          continue
        }
        # Each cell is tried once in each flavour
        set original_master [$inst getMaster]
        set key "$name [$original_master getName]"
        if {[dict exists $tried $key]} {
          continue
        }
        dict set tried $key 1
        set next [next_master $inst $step]
        if {$next eq ""} {
          continue
        }
        set cell [get_cells $name]
        set same_before [cell_slack $cell $property]
        set other_before [cell_slack $cell $other]
        $inst swapMaster [[ord::get_db] findMaster $next]
        set after [get_property [endpoint_object $endpoint_name] $property]
        set same_after [cell_slack [get_cells $name] $property]
        set other_after [cell_slack [get_cells $name] $other]
        # No other path through the cell may fall below its margin either
        set same_floor [expr {min($same_before, $margin)}]
        set other_floor [expr {min($other_before, $other_margin)}]
        if {$after > $before && $same_after >= $same_floor && $other_after >= $other_floor} {
          incr swaps
          incr pass_swaps
          set before $after
          if {$after >= $margin} {
            break
          }
        } else {
          $inst swapMaster $original_master
        }
      }
    }
    utl::info FLW 994 "ECO $kind pass $pass: $pass_swaps swaps"
    if {$pass_swaps == 0} {
      break
    }
  }
  utl::info FLW 995 "ECO $kind: $swaps cells swapped"
  lappend ::report_lines "$kind swaps: $swaps"
  return $swaps
}

# Slew: each pin over the limit on the extracted routes gets its net's
# driver one flavour faster, which drives harder with the same pins. The
# design repair after global routing met top-15's 64 such pins on its
# estimates; the extracted routes took them to 362 ps at SS.
source [file join [file dirname [info script]] slew_pins.tcl]
proc slew_violators {} {
  return [slew_pins [file join $::env(RESULTS_DIR) eco_slew.rpt]]
}
proc net_driver {pin} {
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]]] {
    if {[get_property $other direction] eq "output"} {
      return [get_full_name [get_cells -of_objects $other]]
    }
  }
  return ""
}
# The hold pass leaves these drivers as the slew pass made them
set slew_drivers {}
proc slew_pass {hold_margin} {
  set block [ord::get_db_block]
  set swaps 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set pins [slew_violators]
    utl::info FLW 996 "ECO slew pass $pass: [llength $pins] pins over the limit"
    set pass_swaps 0
    set done {}
    foreach pin $pins {
      set name [net_driver $pin]
      if {$name eq "" || $name in $done} {
        continue
      }
      lappend done $name
      set inst [db_inst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set next [next_master $inst -1]
      if {$next eq ""} {
        continue
      }
      set before [get_property [get_pins $pin] slew_max]
      set hold_before [cell_slack [get_cells $name] slack_min]
      set original_master [$inst getMaster]
      $inst swapMaster [[ord::get_db] findMaster $next]
      set after [get_property [get_pins $pin] slew_max]
      set hold_after [cell_slack [get_cells $name] slack_min]
      if {$after < $before && $hold_after >= min($hold_before, $hold_margin)} {
        incr swaps
        incr pass_swaps
        lappend ::slew_drivers $name
      } else {
        $inst swapMaster $original_master
      }
    }
    if {$pass_swaps == 0} {
      break
    }
  }
  set left [llength [slew_violators]]
  utl::info FLW 997 "ECO slew: $swaps drivers swapped, $left pins over the limit"
  lappend ::report_lines "slew swaps: $swaps, pins over the limit after: $left"
}

swap_pass setup $setup_margin $hold_margin
eco_slack setup
slew_pass $hold_margin
eco_slack slew
swap_pass hold $hold_margin $setup_margin
eco_slack after

set stream [open $::env(ECO_REPORT) w]
puts $stream "ECO by Vt swaps on $::env(ECO_INPUT), setup margin $setup_margin ps, hold margin $hold_margin ps"
puts $stream [join $report_lines \n]
close $stream

write_db $::env(ECO_OUTPUT)
