# Lane pins: tx side on the east edge, rx side on the north edge

proc lane_ports { name } {
  set block [ord::get_db_block]
  if { [$block findBTerm $name] ne "NULL" } {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if { [regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> base bit] && $base eq $name } {
      lappend bits [list $bit [$bterm getName]]
    }
  }
  if { [llength $bits] == 0 } {
    error "pins: no port $name"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc lane_pin_list { groups } {
  set names {}
  foreach group $groups {
    lappend names {*}[lane_ports $group]
  }
  return $names
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pin_length 0.3

# The inner edge faces the center column. Its pins start at the north-east
# corner, where the column meets the channel, with the clock first.
set east [lane_pin_list {tx_clk tx_rst_n tx_por_n tx_sym tx_side rtn_valid rtn_data \
  scan_en scan_in scan_out}]

# The channel edge pins sit over the middle of the lane, where the FIR
# tree is, with the clock in the middle of the group.
set north [lane_pin_list {afe_data afe_valid rx_rst_n rx_por_n rx_clk cancel_valid cancel_data}]

set placed [concat $east $north]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [lsearch -exact $placed [$bterm getName]] < 0 } {
    error "pins: port [$bterm getName] has no place on the lane's edges"
  }
}

# East edge, M4, every fourth track down from 1 um below the corner
set tracks [lsort -integer -decreasing \
  [[$block findTrackGrid [$tech findLayer M4]] getGridY]]
set top [expr { [$die yMax] - 1.0 * $dbu }]
set index 0
while { [lindex $tracks $index] > $top } {
  incr index
}
set x [expr { [$die xMax] / double($dbu) - $pin_length / 2 }]
foreach name $east {
  set y [expr { [lindex $tracks $index] / double($dbu) }]
  place_pin -pin_name $name -layer M4 -location [list $x $y] \
    -pin_size [list $pin_length 0.024] -force_to_die_boundary
  incr index 4
}

# North edge, M5, every fourth track, centred on the die
set tracks [lsort -integer -increasing \
  [[$block findTrackGrid [$tech findLayer M5]] getGridX]]
set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
set index 0
while { [lindex $tracks $index] < $middle } {
  incr index
}
set index [expr { $index - 2 * [llength $north] }]
set y [expr { [$die yMax] / double($dbu) - $pin_length / 2 }]
foreach name $north {
  set x [expr { [lindex $tracks $index] / double($dbu) }]
  place_pin -pin_name $name -layer M5 -location [list $x $y] \
    -pin_size [list 0.024 $pin_length] -force_to_die_boundary
  incr index 4
}
