# Before global routing: the lane's abstract must block M1 to M6

# The abstract covers each layer that holds shapes from the lowest shape
# up, which leaves strips of 0.43 and 0.52 um open along the lane's west and
# south edges. Those lie on the die's edges, under the bus pins, and hold
# none of the lane's metal, so they stay open. A layer that the abstract
# leaves open further in gets a cover of the whole lane. A full cover on
# every layer made detailed routing short the bus nets' pin jogs to it.
# The lanes' master, which lane_master.tcl took from the routed lane
set master [[[ord::get_db_block] findInst u_lane0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set edge [expr {[[ord::get_db_block] getDbUnitsPerMicron] * 6 / 10}]
set covered_layers {}
set added {}
foreach name {M1 M2 M3 M4 M5 M6} {
  set layer [[ord::get_db_tech] findLayer $name]
  set covered 0
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer && [$box xMin] <= $edge && [$box yMin] <= $edge \
        && [$box xMax] >= $width && [$box yMax] >= $height} {
      set covered 1
    }
  }
  if {$covered} {
    lappend covered_layers $name
  } else {
    odb::dbBox_create $master $layer 0 0 $width $height
    lappend added $name
  }
}
if {[llength $added]} {
  utl::warn FLW 980 "The lane abstract leaves [join $added {, }] open over the lane; covered in full"
}
utl::info FLW 981 "The lane abstract blocks [join $covered_layers {, }] over the lane"
