# Clock arrivals of enc_top's registers and lane pins, in ps

# Early and late arrival of a rising clock edge at a clock pin, at one
# corner. The midpoint of the two is what the port budgets count from.
proc clock_arrival {pin clock corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> scene name mark]} {
        continue
      }
      if {$scene eq $corner && $name eq $clock && $mark eq "^"} {
        dict lappend times $side [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![dict exists $times min] || ![dict exists $times max]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}[dict get $times min]] [tcl::mathfunc::max {*}[dict get $times max]]]
}

# Clock pins of the top's own registers on one clock. Macros and clock
# gates are left out, as the port budgets leave them out.
proc top_clock_pins {clock corner} {
  sta::worst_slack_cmd max
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[llength [clock_arrival $pin $clock $corner]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Count, mean of midpoints, earliest and latest midpoint, and latest late
# arrival over a list of clock pins
proc arrival_figures {pins clock corner} {
  sta::worst_slack_cmd max
  set middles {}
  set latest ""
  foreach pin $pins {
    set arrival [clock_arrival $pin $clock $corner]
    if {![llength $arrival]} {
      continue
    }
    lassign $arrival early late
    lappend middles [expr {($early + $late) / 2}]
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
  }
  if {![llength $middles]} {
    utl::error FLW 960 "No clock arrival of $clock at $corner on [llength $pins] pins"
  }
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  return [list [llength $middles] $mean [tcl::mathfunc::min {*}$middles] \
    [tcl::mathfunc::max {*}$middles] $latest]
}

# The lane's own insertion for a clock, corner and figure (mean or max)
proc lane_insertion {clock corner figure} {
  set key [string map {rx_clk0 rx_clk rx_clk1 rx_clk rx_clk2 rx_clk rx_clk3 rx_clk} $clock],$corner,$figure
  if {![info exists ::lane_insertion($key)]} {
    utl::error FLW 961 "The lane's clock view gives no $key"
  }
  return $::lane_insertion($key)
}

# Lane clock pins that a clock of the top reaches
proc lane_clock_pins {clock} {
  set pins {}
  foreach lane {0 1 2 3} {
    if {$clock eq "tx_clk"} {
      lappend pins [get_pins u_lane$lane/tx_clk]
    } elseif {$clock eq "rx_clk$lane"} {
      lappend pins [get_pins u_lane$lane/rx_clk]
    }
  }
  return $pins
}

# Lane registers' mean arrival minus the mean over the given top registers
proc lane_offset {clock corner top_pins} {
  sta::worst_slack_cmd max
  set lane_middles {}
  foreach pin [lane_clock_pins $clock] {
    lassign [clock_arrival $pin $clock $corner] early late
    lappend lane_middles [expr {($early + $late) / 2 + [lane_insertion $clock $corner mean]}]
  }
  set lane_mean [expr {[tcl::mathop::+ {*}$lane_middles] / [llength $lane_middles]}]
  lassign [arrival_figures $top_pins $clock $corner] count top_mean
  return [expr {$lane_mean - $top_mean}]
}

# Registers and buffers by master name
proc register_inst {inst} {
  return [regexp {^(S?DFF|SDF|DLL|DHL|ASYNC)} [[$inst getMaster] getName]]
}

proc buffer_inst {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Registers that drive a net (back) or that it feeds (forward), through
# buffers and inverters, added to the dict in found_name
proc registers_on {net direction skip found_name} {
  upvar $found_name found
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getName] eq $skip} {
        continue
      }
      if {$direction eq "back" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
        if {[register_inst $inst]} {
          dict set found [$inst getName] 1
        } elseif {[buffer_inst $inst]} {
          set next [[$inst findITerm [expr {$direction eq "back" ? "A" : "Y"}]] getNet]
          if {$next ne "NULL" && $next ne $net} {
            lappend nets $next
          }
        }
      }
    }
  }
}

proc clock_pins_of {found clock corner} {
  set pins {}
  foreach pin [top_clock_pins $clock $corner] {
    if {[dict exists $found [[sta::sta_to_db_inst [$pin instance]] getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Top registers that exchange data with the lanes' pins, through buffers
# at most, on one clock
proc boundary_clock_pins {clock corner} {
  set found {}
  foreach lane {0 1 2 3} {
    foreach iterm [[[ord::get_db_block] findInst u_lane$lane] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {tx_clk rx_clk}} {
        continue
      }
      registers_on $net [expr {[$iterm isInputSignal] ? "back" : "forward"}] u_lane$lane found
    }
  }
  return [clock_pins_of $found $clock $corner]
}

# Top registers on paths from and to the top's ports
proc port_clock_pins {clock corner} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    registers_on $net [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "back"}] "" found
  }
  return [clock_pins_of $found $clock $corner]
}

# Tree figures of every clock at one corner, as report lines. Arrivals are
# midpoints of early and late, but for the latest (late) arrivals. Ports
# is the port register farthest from the top's mean, boundary the boundary
# register farthest from the lanes' mean. The lanes' earliest register is
# taken as far below their mean as the latest is above it.
proc clock_report {corner} {
  set lines {}
  lappend lines [format "%-8s %6s %7s %7s %7s %7s %7s %8s %9s %11s %7s %9s" \
    clock regs mean first last latest ports lane_pin lane_mean lane_latest spread boundary]
  foreach clock {tx_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
    set top_pins [top_clock_pins $clock $corner]
    lassign [arrival_figures $top_pins $clock $corner] count mean first last latest

    # Lanes, from their pins and their own insertion
    set lane_mean_insertion [lane_insertion $clock $corner mean]
    set lane_max_insertion [lane_insertion $clock $corner max]
    set pin_middles {}
    set lane_first ""
    set lane_last ""
    set lane_latest ""
    foreach pin [lane_clock_pins $clock] {
      lassign [clock_arrival $pin $clock $corner] pin_early pin_late
      set middle [expr {($pin_early + $pin_late) / 2}]
      lappend pin_middles $middle
      set low [expr {$middle + 2 * $lane_mean_insertion - $lane_max_insertion}]
      set high [expr {$middle + $lane_max_insertion}]
      set late [expr {$pin_late + $lane_max_insertion}]
      if {$lane_first eq "" || $low < $lane_first} {
        set lane_first $low
      }
      if {$lane_last eq "" || $high > $lane_last} {
        set lane_last $high
      }
      if {$lane_latest eq "" || $late > $lane_latest} {
        set lane_latest $late
      }
    }
    set pin_mean [expr {[tcl::mathop::+ {*}$pin_middles] / [llength $pin_middles]}]
    set lane_mean [expr {$pin_mean + $lane_mean_insertion}]
    set spread [expr {max($last, $lane_last) - min($first, $lane_first)}]

    # Boundary registers against the lanes' mean
    set worst 0.0
    foreach pin [boundary_clock_pins $clock $corner] {
      lassign [clock_arrival $pin $clock $corner] pin_early pin_late
      set off [expr {($pin_early + $pin_late) / 2 - $lane_mean}]
      if {abs($off) > abs($worst)} {
        set worst $off
      }
    }
    # Port registers against the top's mean
    set port_worst 0.0
    foreach pin [port_clock_pins $clock $corner] {
      lassign [clock_arrival $pin $clock $corner] pin_early pin_late
      set off [expr {($pin_early + $pin_late) / 2 - $mean}]
      if {abs($off) > abs($port_worst)} {
        set port_worst $off
      }
    }
    lappend lines [format "%-8s %6d %7.1f %7.1f %7.1f %7.1f %+7.1f %8.1f %9.1f %11.1f %7.1f %+9.1f" \
      $clock $count $mean $first $last $latest $port_worst $pin_mean $lane_mean $lane_latest $spread $worst]
  }
  return $lines
}
