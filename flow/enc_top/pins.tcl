# Top pins by edge: buses over and under the lanes that serve them, the rest on the column

source $::env(TOP_FLOW)/util.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set lane_box [[$block findInst u_lane1] getBBox]
set column_x0 [microns [$lane_box xMax]]
set column_x1 [expr {[microns [$die xMax]] - [microns [$lane_box xMax]]}]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set keepout [keepout_box]
set keepout_x0 [microns [$keepout xMin]]
set keepout_x1 [microns [$keepout xMax]]

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {$names eq ""} {
    utl::error FLW 940 "No port matches $pattern"
  }
  return $names
}

# M7 tracks
set m7 [[ord::get_db_tech] findLayer M7]
set track_grid [$block findTrackGrid $m7]
lassign [$track_grid getGridPatternX 0] track_origin track_count track_step
set min_gap [expr {2 * $track_step}]

# Tracks under or beside the M7 supply stubs, which run over the whole
# lane. A pin there made the router leave M7 at the die's edge and jog
# along the lane's edge on M4 to M6 (358 markers in run top-14).
set stub_clearance $track_step
set stubs {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] eq $m7} {
        lappend stubs [list [expr {[$sbox xMin] - $stub_clearance}] [expr {[$sbox xMax] + $stub_clearance}]]
      }
    }
  }
}
if {![llength $stubs]} {
  utl::error FLW 942 "No M7 supply stubs found for the bus pins to avoid"
}
set stubs [lsort -integer -index 0 -unique $stubs]

# Nearest free M7 track at or beyond x, upwards (step 1) or downwards (-1)
proc free_track {x direction origin step stubs} {
  if {$direction > 0} {
    set x [expr {$origin + int(ceil(($x - $origin) / double($step))) * $step}]
  } else {
    set x [expr {$origin + int(floor(($x - $origin) / double($step))) * $step}]
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach stub $stubs {
      lassign $stub low high
      if {$x > $low && $x < $high} {
        set x [expr {$direction > 0 ? $high : $low}]
        set x [expr {$origin + int(($direction > 0 ? ceil(($x - $origin) / double($step)) \
          : floor(($x - $origin) / double($step)))) * $step}]
        set moved 1
      }
    }
  }
  return $x
}

# Clock pins sit under their muxes: tx_clk beside the keep-out, each rx
# clock under its lane's rx_clk pin, where it crosses the south lane on M7.
# Lanes 0 and 1 (and 2 and 3) have their rx_clk pins at the same x, so
# the north lane's clock enters ten tracks to the side.
set pin_size {0.032 0.256}
set tx_mux [pin_driver [[$block findInst u_lane0] findITerm tx_clk]]
set tx_box [$tx_mux getBBox]
set tx_x [microns [expr {([$tx_box xMin] + [$tx_box xMax]) / 2}]]
set tx_x [microns [free_track [dbu $tx_x] 1 $track_origin $track_step $stubs]]
place_pin -pin_name tx_clk -layer M7 -location [list $tx_x 0] -pin_size $pin_size -force_to_die_boundary
foreach lane {0 1 2 3} {
  set rx_pin [[$block findInst u_lane$lane] findITerm rx_clk]
  set x [microns [lindex [$rx_pin getAvgXY] 1]]
  if {$lane == 0} {
    set x [expr {$x - 0.64}]
  } elseif {$lane == 2} {
    set x [expr {$x + 0.64}]
  }
  set x [microns [free_track [dbu $x] 1 $track_origin $track_step $stubs]]
  place_pin -pin_name rx_clk$lane -layer M7 -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
}

# Sample buses cross the lanes on M7: AFE inputs from the south, cancelled
# samples to the north. The pin placer leaves the die edge over a macro
# empty, so each pin goes straight over or under the cell that it connects
# to, two M7 tracks or more from its neighbour.
proc bus_pins {names edge x0 x1} {
  upvar track_origin origin track_step step min_gap gap pin_size size die_height height stubs stubs
  set block [ord::get_db_block]
  set wanted {}
  foreach name $names {
    set sum 0
    set count 0
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
      if {[[$iterm getInst] isPlaced]} {
        set box [[$iterm getInst] getBBox]
        incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
        incr count
      }
    }
    if {$count == 0} {
      utl::error FLW 941 "Port $name reaches no placed cell"
    }
    lappend wanted [list $name [expr {$sum / $count}]]
  }
  set next [dbu $x0]
  set placed {}
  foreach item [lsort -integer -index 1 $wanted] {
    lassign $item name x
    set x [free_track [expr {max($x, $next)}] 1 $origin $step $stubs]
    lappend placed [list $name $x]
    set next [expr {$x + $gap}]
  }
  # Pins that ran past the end are pushed back in the same order
  set limit [dbu $x1]
  for {set index [expr {[llength $placed] - 1}]} {$index >= 0} {incr index -1} {
    lassign [lindex $placed $index] name x
    if {$x > $limit} {
      set x [free_track $limit -1 $origin $step $stubs]
      lset placed $index 1 $x
    }
    set limit [expr {$x - $gap}]
  }
  set y [expr {$edge eq "top" ? $height : 0}]
  foreach item $placed {
    lassign $item name x
    place_pin -pin_name $name -layer M7 -location [list [microns $x] $y] -pin_size $size -force_to_die_boundary
  }
}

bus_pins [concat [ports afe0_*] [ports afe1_*]] bottom 0 $column_x0
bus_pins [concat [ports afe2_*] [ports afe3_*]] bottom $column_x1 $die_width
bus_pins [concat [ports cancel0_*] [ports cancel1_*]] top 0 $column_x0
bus_pins [concat [ports cancel2_*] [ports cancel3_*]] top $column_x1 $die_width

# Column, north: TX reference, management and scan
set column [format "%.3f-%.3f" $column_x0 $column_x1]
set_io_pin_constraint -pin_names [concat [ports tx_ref_data*] [ports mgmt_*] [ports scan_*]] \
  -region top:$column

# Column, south: resets, on either side of the keep-out
set_io_pin_constraint -pin_names [concat [ports por_n] [ports tx_rst_n] [ports rx_rst_n0] [ports rx_rst_n1]] \
  -region [format "bottom:%.3f-%.3f" $column_x0 [expr {$keepout_x0 - 1.0}]]
set_io_pin_constraint -pin_names [concat [ports rx_rst_n2] [ports rx_rst_n3]] \
  -region [format "bottom:%.3f-%.3f" [expr {$keepout_x1 + 1.0}] $column_x1]
