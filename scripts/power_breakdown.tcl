# Netlist and per-instance power of one database; run by scripts/power_breakdown.py through the POWER_* variables

proc power_fail {message} {
  puts "POWER FAIL $message"
  exit 1
}

proc power_setting {name} {
  if {![info exists ::env(POWER_$name)]} {
    power_fail "POWER_$name is not set"
  }
  return $::env(POWER_$name)
}

proc power_file {path} {
  if {![file isfile $path]} {
    power_fail "$path is missing"
  }
  return $path
}

# read_saif cannot parse a name with '/', and the top's flat names keep their
# hierarchy that way, so both steps give '.' in its place before the netlist
# is written or the SAIF read. The renaming stays in the session.
proc rename_slashes {block} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first / $name] >= 0} {
      set new [string map {/ .} $name]
      if {[$block findInst $new] ne "NULL"} {
        power_fail "instance $name cannot take the name $new, which is in use"
      }
      $inst rename $new
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[string first / $name] >= 0} {
      set new [string map {/ .} $name]
      if {[$block findNet $new] ne "NULL"} {
        power_fail "net $name cannot take the name $new, which is in use"
      }
      $net rename $new
    }
  }
}

set step [power_setting STEP]
set odb [power_file [power_setting ODB]]

# Netlist and connectivity
if {$step eq "netlist"} {
  read_db $odb
  set block [ord::get_db_block]
  rename_slashes $block

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK RESET SCAN ANALOG TIEOFF}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical [power_setting NETLIST]

  set stream [open [power_setting CONNECTIVITY] w]
  set microns [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical} {
      continue
    }
    set outputs {}
    set inputs {}
    set input_pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs [$net getName]
      } elseif {[$iterm isInputSignal]} {
        lappend inputs [$net getName]
        lappend input_pins [[$iterm getMTerm] getName]
      }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
    puts $stream [join [list inst [$inst getName] [$master getName] [expr {[$master isBlock] ? 1 : 0}] \
      [join $outputs] [join $inputs] [join $input_pins] [format %.6f $area]] "\t"]
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $stream [join [list port [$bterm getName] [$bterm getIoType] [$net getName]] "\t"]
  }
  close $stream
  puts "POWER DONE netlist"
  exit 0
}

if {$step ne "power"} {
  power_fail "unknown step $step"
}

# Libraries and database
foreach lib [power_setting LIBS] {
  read_liberty [power_file $lib]
}
read_db $odb
set block [ord::get_db_block]
set out [power_setting OUT]

# Parasitics
# Estimates use the flow's own layer values, whose clock wires are on M5.
set spef [power_setting SPEF]
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] .. flow common clock_rc.tcl]
if {$spef ne ""} {
  read_spef [power_file $spef]
  set parasitics spef
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics global_routing
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# Constraints
# The sign-off helpers that the SDC sources propagate the clocks when the
# tree is built. Before clock tree synthesis the clocks stay ideal, since
# one port driving every flop would give nanosecond slews.
set propagated 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    set propagated 1
    break
  }
}
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc [power_file [power_setting SDC]]
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# The SPEF and the SDC name the objects as the database does, so the names
# change only after both are read
rename_slashes $block

# Activity
set saif [power_file [power_setting SAIF]]
if {[catch {read_saif -scope [power_setting SCOPE] $saif} error]} {
  power_fail "read_saif could not read $saif: $error"
}
report_activity_annotation > $out/annotation.txt
set text [read [set stream [open $out/annotation.txt]]]
close $stream
set counts [dict create]
foreach line [split $text \n] {
  if {[regexp {^\s*([a-z_ ]+?)\s+(\d+)\s*$} $line -> origin count]} {
    dict set counts $origin $count
  }
}
if {![dict exists $counts saif]} {
  power_fail "the SAIF annotates no pin (see $out/annotation.txt)"
}
set annotated [dict get $counts saif]
set all 0
dict for {origin count} $counts {
  incr all $count
}

# Design total
report_power -digits 6 > $out/report_power.txt
report_power -format json > $out/report_power.json
set total ""
set stream [open $out/report_power.txt]
foreach line [split [read $stream] \n] {
  if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
    break
  }
}
close $stream
if {$total eq ""} {
  power_fail "report_power printed no Total row (see $out/report_power.txt)"
}

# Instances
set scene [sta::cmd_scene]
set clock_pins [dict create]
set stream [open [power_file [power_setting SEQUENTIAL]]]
foreach line [split [read $stream] \n] {
  if {[llength $line] > 0} {
    dict set clock_pins [lindex $line 0] [lrange $line 1 end]
  }
}
close $stream

set registers {}
set stream [open $out/instances.tsv w]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  set clock_out 0
  set clock -
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      set clock_out 1
      set clock [get_name [lindex [get_property $pin clocks] 0]]
    }
  }
  if {[dict exists $clock_pins $master]} {
    lappend registers $inst
    foreach name [dict get $clock_pins $master] {
      set clocks [get_property [get_pins -of_objects $inst -filter "lib_pin_name == $name"] clocks]
      if {[llength $clocks] > 0} {
        set clock [get_name [lindex $clocks 0]]
      }
    }
  }
  lassign [sta::instance_power $inst $scene] inst_internal inst_switching inst_leakage
  puts $stream [join [list [get_full_name $inst] $inst_internal $inst_switching $inst_leakage $clock_out $clock] "\t"]
}
close $stream

# Registers with their data still
# Every pin of a flop or latch but its clock keeps its duty and gets no
# toggles, so that the internal power left is what the clock pin draws. The
# duties are all read before the first is set, because each setting makes
# the next read propagate the activities again.
set still {}
foreach inst $registers {
  set clock_names [dict get $clock_pins [get_property $inst ref_name]]
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] ni $clock_names} {
      lappend still $pin [lindex [get_property $pin activity] 1]
    }
  }
}
foreach {pin duty} $still {
  sta::set_power_pin_activity $pin 0.0 $duty
}
set stream [open $out/still.tsv w]
foreach inst $registers {
  lassign [sta::instance_power $inst $scene] inst_internal inst_switching inst_leakage
  puts $stream [join [list [get_full_name $inst] $inst_internal $inst_switching $inst_leakage] "\t"]
}
close $stream

# Clock nets
set stream [open $out/clock_nets.tsv w]
# find_all_clk_nets gives database nets, which the timer looks up by name
foreach db_net [sta::find_all_clk_nets] {
  set net [sta::find_net [$db_net getName]]
  if {$net eq "NULL" || $net eq ""} {
    power_fail "the timer has no clock net [$db_net getName]"
  }
  set clock -
  foreach pin [sta::net_driver_pins $net] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] > 0} {
      set clock [get_name [lindex $clocks 0]]
      break
    }
  }
  puts $stream [join [list [get_full_name $net] $clock \
    [$net wire_capacitance $scene max] [$net pin_capacitance $scene max]] "\t"]
}
close $stream

set stream [open $out/totals.json w]
puts $stream [format {{"total": %s, "internal": %s, "switching": %s, "leakage": %s, "parasitics": "%s", "propagated": %d, "annotation": {"annotated": %d, "unannotated": %d}}} \
  $total $internal $switching $leakage $parasitics $propagated $annotated [expr {$all - $annotated}]]
close $stream
puts "POWER DONE power"
