# Scan chains of the top on scan_in[19:16] and scan_out[19:16]
# Chain 16 + n takes a quarter of the tx_clk flops, by bands from north to
# south, then a lockup latch, then the top's rx_clkn flops in the channel.
# DLLx1 is open while its clock is low, so it holds the last tx_clk flop's
# data for half a cycle before the rx tree captures it.

source $::env(TOP_FLOW)/../common/scan.tcl

set block [ord::get_db_block]
set first_chain 16
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]

# Each flop's domain is the functional clock port of the mux at the root of
# its tree. The walk goes back through buffers, inverters and clock gates,
# and at the mux through each input to its port.
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc cell_inputs {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [list [$inst findITerm CLK]]
  }
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend inputs $term
    }
  }
  return $inputs
}

proc source_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inputs [cell_inputs $driver]
    if {[llength $inputs] != 1} {
      return [list mux $driver]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc clock_root {iterm} {
  set found [source_port [$iterm getNet]]
  if {[lindex $found 0] ne "mux"} {
    error "scan: the clock of [[$iterm getInst] getName] reaches no clock mux"
  }
  set mux [lindex $found 1]
  foreach term [cell_inputs $mux] {
    set port [source_port [$term getNet]]
    if {[string match *clk* $port] && $port ne "scan_clk"} {
      return $port
    }
  }
  error "scan: the clock of [[$iterm getInst] getName] passes [$mux getName], which is no clock mux"
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}
foreach port [dict keys $domains] {
  if {$port ni {tx_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}} {
    error "scan: flops on an unexpected clock port $port"
  }
}
set tx_bands [scan_bands [dict get $domains tx_clk] 4 1]

set stream [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $stream "chain  tx_clk  rx_clk  lockup  length"
foreach lane {0 1 2 3} {
  set chain [expr {$first_chain + $lane}]
  set head [lindex $tx_bands $lane]
  set tail {}
  if {[dict exists $domains rx_clk$lane]} {
    set tail [lindex [scan_bands [dict get $domains rx_clk$lane] 1 0] 0]
  }

  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$in_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $in_bterm connect $net
  }

  foreach inst $head {
    scan_connect_si $inst $net
    set net [scan_output_net $inst "scan_${chain}_[incr serial]"]
    set previous $inst
  }

  set lockups 0
  if {[llength $tail] > 0} {
    set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
    lassign [scan_location $previous] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
    [$latch findITerm D] connect $net
    set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
    [$latch findITerm Q] connect $net
    incr lockups
    foreach inst $tail {
      scan_connect_si $inst $net
      set net [scan_output_net $inst "scan_${chain}_[incr serial]"]
    }
  }

  scan_release_output $out_bterm
  $out_bterm connect $net
  puts $stream [format "%5d  %6d  %6d  %6d  %6d" $chain [llength $head] [llength $tail] \
    $lockups [expr {[llength $head] + [llength $tail]}]]
}
close $stream
puts [exec cat $::env(REPORTS_DIR)/scan_chains.txt]
