# Before global routing: the lane's abstract must cover M1 to M6

# The routed lane's abstract covers each layer from its own metal, with the
# signal pins cut out, so the top routes over a lane on M7 alone. A layer
# left mostly open would let the top's nets into the lane.
set master [[[ord::get_db_block] findInst u_lane0] getMaster]
set lane_area [expr {double([$master getWidth]) * [$master getHeight]}]
set covered {}
foreach name {M1 M2 M3 M4 M5 M6} {
  set layer [[ord::get_db_tech] findLayer $name]
  set area 0.0
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer} {
      set area [expr {$area + double([$box getDX]) * [$box getDY]}]
    }
  }
  set share [expr {100.0 * $area / $lane_area}]
  if {$share < 95.0} {
    utl::error FLW 980 [format "The lane abstract covers %.1f%% of the lane on %s" $share $name]
  }
  lappend covered [format "%s %.1f%%" $name $share]
}
utl::info FLW 981 "The lane abstract covers [join $covered {, }] of the lane"
