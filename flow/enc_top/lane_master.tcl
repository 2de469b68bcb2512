# The lanes' master takes the routed lane's obstructions
#
# The top's database holds the lane's master as read at the floorplan, from
# the placed lane's abstract. The routed lane's abstract (LANE_LEF) has the
# same pins, but its covers start 0.139 um from the lane's south edge
# instead of 0.517, because routing put the lane's metal into that strip;
# the trial sign-off run on the route of commit 86de1a2 found the top's
# wires shorted to it. The routed abstract's obstructions are therefore
# added to the master, whose own covers they contain.
#
# The master keeps its earlier covers as well: an obstruction of a master
# can't be removed from the database, and swapping the lanes to a master
# read from the routed abstract as a library of its own made CUGR leave
# the lanes' nets without routes (GRT-0076). Sign-off's comparison of the
# master with the routed abstract therefore still finds the earlier covers.

proc lef_obstructions {path macro} {
  # Obstructions of one macro, as {layer x0 y0 x1 y1} in um
  set stream [open $path r]
  set text [read $stream]
  close $stream
  set shapes {}
  set in_macro 0
  set in_obs 0
  set layer ""
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    set key [lindex $words 0]
    if {$key eq "MACRO"} {
      set in_macro [expr {[lindex $words 1] eq $macro}]
    } elseif {$in_macro && $key eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $key eq "END"} {
      set in_obs 0
    } elseif {$in_obs && $key eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {$in_obs && $key eq "RECT"} {
      lappend shapes [list $layer {*}[lrange $words 1 4]]
    }
  }
  return $shapes
}

set lane_master [[[ord::get_db_block] findInst u_lane0] getMaster]
set lane_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lane_obs [lef_obstructions $::env(LANE_LEF) enc_lane]
if {![llength $lane_obs]} {
  utl::error FLW 974 "No obstructions of enc_lane in $::env(LANE_LEF)"
}
foreach shape $lane_obs {
  lassign $shape layer x0 y0 x1 y1
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {$tech_layer eq "NULL"} {
    utl::error FLW 975 "Layer $layer of the lane's obstructions is not in the technology"
  }
  odb::dbBox_create $lane_master $tech_layer \
    {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $lane_dbu)}}]
}
utl::info FLW 978 "The lanes' master takes the [llength $lane_obs] obstructions of $::env(LANE_LEF)"
