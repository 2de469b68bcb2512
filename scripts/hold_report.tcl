# Hold figures of one level in one mode at one corner, on its final
# database and SPEF; run by scripts/hold_report.py through the HOLD_* variables

proc hold_fail {message} {
  puts "HOLD FAIL: $message"
  exit 1
}

proc hold_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    hold_fail "$name is not set"
  }
  return $::env($name)
}

proc hold_file {path} {
  if {![file isfile $path]} {
    hold_fail "$path is missing"
  }
  return $path
}

set mode [hold_setting HOLD_MODE]
set odb [hold_file [hold_setting HOLD_ODB]]
set spef [hold_file [hold_setting HOLD_SPEF]]
set sdc [hold_file [hold_setting HOLD_SDC]]
set libs [lmap lib [hold_setting HOLD_LIBS] { hold_file $lib }]

foreach lib $libs {
  read_liberty $lib
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold buffers
# Hold repair (repair_timing -hold) names every buffer it inserts hold<N>,
# under the hierarchy of the net it repairs. Other instances may carry hold
# in their name (the management queue's hold registers), so only the exact
# pattern counts, and a match on anything but a buffer or delay cell stops
# the report.
if {[info exists ::env(HOLD_AREA)] && $::env(HOLD_AREA) eq "1"} {
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  set masters [dict create]
  set others {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    set leaf [lindex [split [$inst getName] /] end]
    if {[regexp {^hold[0-9]+$} $leaf]} {
      if {![regexp {^(BUF|HB)} $master_name]} {
        hold_fail "[$inst getName] is named as a hold buffer but is a $master_name"
      }
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
      dict incr masters $master_name
    } elseif {[string match hold* $leaf]} {
      lappend others [$inst getName]
    }
  }
  if {$cell_area <= 0} {
    hold_fail "$odb holds no standard cells"
  }
  puts [format "HOLD FIGURE cell_area_um2 %.3f" $cell_area]
  puts [format "HOLD FIGURE hold_buffer_area_um2 %.3f" $hold_area]
  puts "HOLD FIGURE hold_buffers $hold_count"
  dict for {master count} $masters {
    puts "HOLD MASTER $master $count"
  }
  foreach name [lrange $others 0 4] {
    puts "HOLD OTHER $name"
  }
  puts "HOLD FIGURE other_hold_names [llength $others]"
}

# Parasitics
read_spef $spef

# Every driver must be annotated but the tree's dummy loads (clkload<N>),
# whose outputs drive no wire, or the SPEF is not this database's
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] \n] {
  set pin [string trim $line]
  if {$pin ne "" && ![string match Found* $pin] && ![string match clkload* [lindex [split $pin /] end-1]]} {
    lappend unannotated $pin
  }
}
if {[llength $unannotated] > 0} {
  hold_fail "$spef leaves [llength $unannotated] drivers of $odb unannotated, [lindex $unannotated 0] first"
}

# Timing with the tree built, so the port budgets follow it
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Clock gates in shift
set shift_gates_tcl [file join [file dirname [file normalize [info script]]] .. flow common shift_gates.tcl]
source $shift_gates_tcl
set gates_opened [expr {[llength $shift_gates] > 0 && [llength $shift_held] > 0
  && [sta::pin_sim_logic_value [lindex $shift_held 0]] eq "1"
  && [sta::pin_sim_logic_value [lindex $shift_gates 0]] ne "1"}]

# Every flop is rising-edge, and one that no rising edge reaches would drop
# out of the figure unseen
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match -nocase *inf* [get_property $pin arrival_max_rise]]} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "HOLD FIGURE unclocked_registers [llength $unclocked]"
foreach name [lrange $unclocked 0 4] {
  puts "HOLD UNCLOCKED $name"
}

# Port budgets in shift, with every flop clocked
# The shift SDC picks its reference register while scan_en still holds the
# clock gates shut, so the flops behind them are left out of the mean
# arrival, which sign-off counts them in. The SDC's own budget commands run
# again here, after the delays that they set are removed, with the
# reference picked anew.
if {$mode eq "shift"} {
  set missing {}
  foreach name {shift_launch inputs outputs} {
    if {![info exists ::$name]} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    hold_fail "[file tail $sdc] leaves no global [join $missing {, }] for the port budgets"
  }
  if {[info commands at_mean_arrival] eq ""} {
    hold_fail "at_mean_arrival is not defined after reading [file tail $sdc]"
  }

  # Budget commands of the SDC, each with its line, direction and port variable
  set stream [open $sdc r]
  set lines [split [read $stream] \n]
  close $stream
  set commands {}
  set text ""
  set number 0
  foreach line $lines {
    incr number
    if {$text eq "" && [regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {$text eq ""} {
      set first $number
    }
    append text $line \n
    if {![info complete $text]} {
      continue
    }
    if {[string match {*$shift_launch*} $text] && ![regexp {^\s*set\s+shift_launch\s} $text]} {
      if {![regexp {^\s*set_(input|output)_delay\s.*\s\$([A-Za-z_]\w*)\s*$} $text -> direction target]} {
        hold_fail "[file tail $sdc] line $first uses shift_launch other than in a port delay on a port variable"
      }
      lappend commands [list $first $direction $target [string trim $text]]
    }
    set text ""
  }
  if {[llength $commands] == 0} {
    hold_fail "[file tail $sdc] sets no port delay from shift_launch"
  }
  foreach command $commands {
    lassign $command line - - text
    foreach {- name} [regexp -all -inline {\$\{?([A-Za-z_]\w*)} $text] {
      if {![info exists ::$name]} {
        hold_fail "[file tail $sdc] line $line needs $name, which the SDC leaves undefined at global level"
      }
    }
  }

  if {![dict exists $shift_launch -clock] || ![dict exists $shift_launch -reference_pin]} {
    hold_fail "[file tail $sdc] gives the budgets no reference register: $shift_launch"
  }
  set clock [dict get $shift_launch -clock]
  set held [get_full_name [dict get $shift_launch -reference_pin]]
  set shift_launch [at_mean_arrival $clock]
  set chosen [get_full_name [dict get $shift_launch -reference_pin]]

  foreach command $commands {
    lassign $command - direction target
    unset_${direction}_delay [set ::$target]
  }
  foreach command $commands {
    uplevel #0 [lindex $command 3]
  }
  puts "HOLD REFERENCE $clock $chosen (with the gates shut: $held)"
}

# The SDC as read on this database, with the mean arrivals resolved. It
# keeps scan_en held on its port, as the mode states it.
if {[info exists ::env(HOLD_SDC_OUT)] && $::env(HOLD_SDC_OUT) ne ""} {
  if {$gates_opened} {
    unset_case_analysis $shift_held
    set_case_analysis 1 [get_ports scan_en]
  }
  write_sdc -digits 4 $::env(HOLD_SDC_OUT)
  if {$gates_opened} {
    source $shift_gates_tcl
  }
}

set paths [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  hold_fail "no hold path in $mode"
}
set worst [lindex $paths 0]
puts [format "HOLD FIGURE hold_ps %.2f" [get_property $worst slack]]
puts "HOLD PATH [get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
puts "HOLD FIGURE hold_violations [sta::endpoint_violation_count min]"
report_checks -path_delay min -group_path_count 3 -digits 1
puts "HOLD DONE"
