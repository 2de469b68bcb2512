# Lanes, register files and keep-out of enc_top

source $::env(TOP_FLOW)/util.tcl
set block [ord::get_db_block]

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set middle_x [expr {$die_width / 2}]
set middle_y [expr {$die_height / 2}]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# Lanes
# Each lane's channel edge (north in R0) faces the channel and its inner
# edge (east in R0) faces the column, so the four copies meet the top alike.
set lane_master [[ord::get_db] findMaster enc_lane]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set lane_east_x [expr {$die_width - $lane_width}]
set lane_north_y [expr {$die_height - $lane_height}]
set lane_places [dict create \
  0 [list 0 $lane_north_y MX] \
  1 [list 0 0 R0] \
  2 [list $lane_east_x $lane_north_y R180] \
  3 [list $lane_east_x 0 MY]]

foreach lane {0 1 2 3} {
  lassign [dict get $lane_places $lane] x y orientation
  place_macro -macro_name u_lane$lane -location [list $x $y] -orientation $orientation
  set inst [$block findInst u_lane$lane]
  $inst setPlacementStatus FIRM
  # place_macro moves a lane only to bring its pins onto tracks, which the
  # outline has already done, so any move would take its rails off the rows.
  set box [$inst getBBox]
  if {[$box xMin] != [dbu $x] || [$box yMin] != [dbu $y]} {
    utl::error FLW 920 "u_lane$lane moved off its place, so its pins or rails are off grid"
  }
  if {[$box yMin] % [dbu [expr {2 * $row_height}]]} {
    utl::error FLW 921 "u_lane$lane is off the even-row grid, so its rails would not line up"
  }
}

# Keep-out for the PLL's clock receiver
# No cell, wire or strap of ours may enter it, so it blocks placement and
# every metal layer.
set keepout_x0 [expr {$middle_x - 20.0}]
set keepout_x1 [expr {$middle_x + 20.0}]
set keepout_y1 30.0
set keepout [odb::dbBlockage_create $block [dbu $keepout_x0] 0 [dbu $keepout_x1] [dbu $keepout_y1]]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [dbu $keepout_x0] 0 [dbu $keepout_x1] [dbu $keepout_y1]
}

# Register files
# Two stacks of three stand over the keep-out's side edges, with their pins
# (west edge in R0) facing the engine's logic between them. Columns 0 to 2
# go down the west stack and 3 to 5 down the east one.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    lappend rams [$inst getName]
  }
}
set rams [lsort -dictionary $rams]
if {[llength $rams] != 6} {
  utl::error FLW 922 "Expected six fakeregfile_32x46, found [llength $rams]"
}
set ram_master [[ord::get_db] findMaster fakeregfile_32x46]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]
set ram_gap [expr {2 * $row_height}]
set stack_height [expr {3 * $ram_height + 2 * $ram_gap}]
set stack_y0 [expr {round(($middle_y - $stack_height / 2) / $row_height) * $row_height}]
if {$stack_y0 < $keepout_y1 + 2 * $row_height} {
  utl::error FLW 923 "The register-file stacks reach down into the keep-out"
}

foreach name $rams column {0 1 2 3 4 5} {
  set level [expr {2 - $column % 3}]
  set y [expr {$stack_y0 + $level * ($ram_height + $ram_gap)}]
  if {$column < 3} {
    place_macro -macro_name $name -location [list $keepout_x0 $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$keepout_x1 - $ram_width}] $y] -orientation R0
  }
  [$block findInst $name] setPlacementStatus FIRM
}

# Room for hold buffers
# Every macro input needs about 50 ps of hold at every corner, so a 3 um
# strip along each stack's pin edge is kept half empty for the repair.
set strip 3.0
set stack_y1 [expr {$stack_y0 + $stack_height}]
set west_pins [expr {$keepout_x0 + $ram_width}]
set east_pins [expr {$keepout_x1 - $ram_width}]
create_blockage -region [list $west_pins $stack_y0 [expr {$west_pins + $strip}] $stack_y1] -max_density 50
create_blockage -region [list [expr {$east_pins - $strip}] $stack_y0 $east_pins $stack_y1] -max_density 50
