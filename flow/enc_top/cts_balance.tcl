# After the tree: macro clock pins back on, lane branches balanced, port
# budgets from the built tree, then setup and hold repair

source $::env(TOP_FLOW)/cts_measure.tcl
if {![file exists $::env(LANE_CLOCK_TCL)]} {
  utl::error FLW 964 "The lane's clock view $::env(LANE_CLOCK_TCL) is missing"
}
uplevel #0 [list source $::env(LANE_CLOCK_TCL)]

set block [ord::get_db_block]
set balance_corner [lindex $::env(CORNERS) 0]

proc center_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer that takes over the loads given, driven from input_net
proc add_buffer {master_name name location input_net loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $inst
}

proc remove_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

proc root_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 965 "Clock net [$net getName] has no driver"
}

# Register files
# Each clock pin gets a BUFx12 of its own beside the nearest leaf buffer of
# the tx register tree, driven from that buffer's input. Hung on the leaf
# itself, a macro's two clock pins (25 fF each) took the leaf to 72 ps of
# slew and 50 ps of delay.
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } elseif {[register_inst [$iterm getInst]]} {
        set leaf 1
      }
    }
    if {$leaf && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

set roots [dict create]
foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict set roots $inst_name/$pin_name [$block findNet $net_name]
}

set hung 0
foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} {
    continue
  }
  set root [dict get $roots $inst_name/$pin_name]
  if {![info exists leaves([$root getName])]} {
    set leaves([$root getName]) [tree_leaves $root]
  }
  set iterm [$inst findITerm $pin_name]
  lassign [center_of [$iterm getBBox]] pin_x pin_y
  set best ""
  foreach leaf $leaves([$root getName]) {
    lassign [center_of [[root_driver $leaf] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 966 "No register leaf on [$root getName] for $inst_name/$pin_name"
  }
  set leaf_buffer [root_driver $best]
  set parent [[$leaf_buffer findITerm A] getNet]
  add_buffer BUFx12_ASAP7_75t_L clock_leaf_[incr hung] [$leaf_buffer getLocation] $parent [list $iterm]
}
utl::info FLW 967 "$hung register-file clock pins on leaves of their own"

# Lane branches
# tx_clk reaches the lanes from the mux over a branch of its own: a head at
# the mux, a repeater halfway up the column, a driver at the die center and
# one driver beside each pair of tx_clk pins. With one 90 um trunk and one
# 80 um net from the center, global routing moved the lanes' pins 40 ps
# later than the tree's estimate. Each rx_clkN mux drives its lane's pin
# directly, because every ps there counts against the rx insertion limit.
set ::branch_heads [dict create]
set tx_root [dict get $roots u_lane0/tx_clk]
set mux_location [[root_driver $tx_root] getLocation]
set pins {}
set sum_x 0
set sum_y 0
foreach lane {0 1 2 3} {
  set iterm [[$block findInst u_lane$lane] findITerm tx_clk]
  lassign [center_of [$iterm getBBox]] x y
  lappend pins [list $iterm $x $y]
  incr sum_x $x
  incr sum_y $y
}
set center_x [expr {$sum_x / 4}]
set center_y [expr {$sum_y / 4}]
set inset [expr {3 * [$block getDbUnitsPerMicron]}]
set pair_drivers {}
foreach side {west east} {
  set loads {}
  set pair_x 0
  set pair_y 0
  foreach pin $pins {
    lassign $pin iterm x y
    if {($x < $center_x) == ($side eq "west")} {
      lappend loads $iterm
      incr pair_x $x
      incr pair_y $y
    }
  }
  set pair_x [expr {$pair_x / 2 + ($side eq "west" ? $inset : -$inset)}]
  set driver [add_buffer BUFx12_ASAP7_75t_L lane_tx_clk_$side [list $pair_x [expr {$pair_y / 2}]] $tx_root $loads]
  lappend pair_drivers [$driver findITerm A]
}
set drive [add_buffer BUFx12_ASAP7_75t_L lane_tx_clk_drive [list $center_x $center_y] $tx_root $pair_drivers]
set halfway [list [expr {([lindex $mux_location 0] + $center_x) / 2}] [expr {([lindex $mux_location 1] + $center_y) / 2}]]
set trunk [add_buffer BUFx12_ASAP7_75t_L lane_tx_clk_trunk $halfway $tx_root [list [$drive findITerm A]]]
set head [add_buffer BUFx12_ASAP7_75t_L lane_tx_clk_head $mux_location $tx_root [list [$trunk findITerm A]]]
dict set ::branch_heads tx_clk lane [$head findITerm A]

foreach lane {0 1 2 3} {
  set iterm [[$block findInst u_lane$lane] findITerm rx_clk]
  $iterm connect [dict get $roots u_lane$lane/rx_clk]
  dict set ::branch_heads rx_clk$lane lane $iterm
}
estimate_parasitics -placement

# Balance
# A branch is delayed by BUFx2 cells between the mux and the branch's
# first cell until the lanes' mean register arrival (pin plus the lane's
# own mean insertion) meets that of the top's registers that exchange data
# with the lanes, at the slow corner. The top's
# branch first gets a BUFx12 head that takes every load of the root but the
# lane branch.
proc delay_branch {clock side root location count} {
  set added {}
  for {set step 0} {$step < $count} {incr step} {
    if {![dict exists $::branch_heads $clock $side]} {
      set loads {}
      foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal] && $iterm ne [dict get $::branch_heads $clock lane]} {
          lappend loads $iterm
        }
      }
      set head [add_buffer BUFx12_ASAP7_75t_L top_${clock}_head $location $root $loads]
      dict set ::branch_heads $clock $side [$head findITerm A]
      lappend added $head
      continue
    }
    set index 0
    while {[[ord::get_db_block] findInst ${side}_${clock}_delay_$index] ne "NULL"} {
      incr index
    }
    set inst [add_buffer BUFx2_ASAP7_75t_L ${side}_${clock}_delay_$index $location $root \
      [list [dict get $::branch_heads $clock $side]]]
    dict set ::branch_heads $clock $side [$inst findITerm A]
    lappend added $inst
  }
  estimate_parasitics -placement
  return $added
}

proc undo_delay {clock side inst} {
  set next ""
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      set next $iterm
    }
  }
  remove_buffer $inst
  if {[string match *_head [$inst getName]]} {
    dict unset ::branch_heads $clock $side
  } else {
    dict set ::branch_heads $clock $side $next
  }
  estimate_parasitics -placement
}

foreach clock {tx_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
  set root [[dict get $::branch_heads $clock lane] getNet]
  if {$clock eq "tx_clk"} {
    set root $tx_root
  }
  set location [[root_driver $root] getLocation]
  set top_pins [boundary_clock_pins $clock $balance_corner]
  if {![llength $top_pins]} {
    utl::error FLW 969 "No top register of $clock meets a lane pin"
  }
  set offset [lane_offset $clock $balance_corner $top_pins]
  set start $offset
  set side [expr {$offset > 0 ? "top" : "lane"}]

  # The first cell shows the step, each round then adds as many as the
  # last step says, and an overshoot is taken back a cell at a time
  if {abs($start) > 5.0} {
    set added [delay_branch $clock $side $root $location 1]
    set offset [lane_offset $clock $balance_corner $top_pins]
    set step [expr {abs($offset - $start)}]
    if {abs($offset) >= abs($start)} {
      undo_delay $clock $side [lindex $added end]
      set added {}
      set offset $start
    }
    for {set round 0} {$round < 8 && [llength $added] && ($offset > 0) == ($start > 0) \
        && abs($offset) > $step / 2} {incr round} {
      set count [expr {max(1, int(floor(abs($offset) / $step + 0.5)))}]
      set before $offset
      lappend added {*}[delay_branch $clock $side $root $location $count]
      set offset [lane_offset $clock $balance_corner $top_pins]
      set step [expr {max(1.0, abs($offset - $before) / $count)}]
    }
    while {[llength $added] > 1 && ($offset > 0) != ($start > 0) && abs($offset) > $step / 2} {
      set before $offset
      undo_delay $clock $side [lindex $added end]
      set added [lrange $added 0 end-1]
      set offset [lane_offset $clock $balance_corner $top_pins]
      if {abs($offset) >= abs($before)} {
        lappend added {*}[delay_branch $clock $side $root $location 1]
        set offset $before
        break
      }
    }
  }
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "*_${clock}_delay_*" [$inst getName]] || [string match "top_${clock}_head" [$inst getName]]} {
      incr cells
    }
  }
  utl::info FLW 968 [format "%s: lanes %+.1f ps from the boundary registers at %s, %+.1f before, %d delay cells" \
    $clock $offset $balance_corner $start $cells]
}

# Port budgets from the built tree
# The SDC is read again now that the tree stands, so that the port delays
# count from the mean arrival at the port registers. scan_en is left free
# so that shift paths get hold repair as well; sign-off's modes hold it.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Scan ports and scan_en
# The top's chains are stitched after placement, so their ports met the
# first and last flops directly, and scan_en reached the flops' SE pins
# while the SDC held it at 0, so placement left it unbuffered: the sign-off
# run on the trial route of commit 86de1a2 read 257 ns of slew on 5,828
# pins and no buffer at scan_in[19]. Each port of the top's own chains gets
# a buffer at its pin, and repair_design buffers scan_en now that it is free.
foreach chain {16 17 18 19} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx2_ASAP7_75t_R \
      -location [list $x $y] -buffer_name [string map {[ _ ] {}} $port]_buffer
  }
}

# scan_mode selects the five clock muxes across the die. Held at 0 by the
# SDC, it was left unbuffered (1.235 ns of slew at u_rx_clock_mux3 in run
# top-14). It gets a buffer at its port here, and the case is lifted for
# repair_design and restored before timing repair, which must not time
# scan_clk through the muxes in func. In run top-15 this repair still left
# the net as it was, and route_again.tcl buffered it.
set bterm [$block findBTerm scan_mode]
set box [[lindex [$bterm getBPins] 0] getBBox]
insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_R \
  -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] -buffer_name scan_mode_buffer
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]

# Repair
repair_timing_helper -setup
source $::env(TOP_FLOW)/port_nets.tcl
set held [hold_port_nets]
repair_timing_helper -hold
release_port_nets $held
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner $::env(CORNERS) {
  puts "Clock tree at $corner (ps)"
  puts [join [clock_report $corner] \n]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
