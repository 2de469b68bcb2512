# Nets whose global routes cross a lane below M7
#
# The lane's abstract covers M1 to M6 (route_lanes.tcl), so a net that
# crosses a lane must do so on M7. A net whose guides run on M1 to M6
# inside a lane, away from its edges where the lane's pins are, cannot be
# routed there: the detailed router met the lane's own metal on such a net
# at every pass and ended with shorts to the supply (cancel2_data[25] in
# run top-25). lane_crossings returns those nets.
proc lane_crossings {margin_um} {
  set block [ord::get_db_block]
  set margin [expr {round($margin_um * [$block getDbUnitsPerMicron])}]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "enc_lane"} {
      set box [$inst getBBox]
      lappend lanes [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
        [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
    }
  }
  if {[llength $lanes] != 4} {
    utl::error FLW 1060 "[llength $lanes] lanes found, not 4"
  }
  set low {}
  foreach name {M1 M2 M3 M4 M5 M6} {
    lappend low [[ord::get_db_tech] findLayer $name]
  }
  set found {}
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set guides [$net getGuides]
    if {[llength $guides]} {
      incr routed
    }
    foreach guide $guides {
      if {[$guide getLayer] ni $low} {
        continue
      }
      set box [$guide getBox]
      set inside 0
      foreach lane $lanes {
        lassign $lane x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          set inside 1
          break
        }
      }
      if {$inside} {
        lappend found [$net getName]
        break
      }
    }
  }
  # With no guides at all the check would pass on nothing
  if {$routed == 0} {
    utl::error FLW 1061 "No net has global-route guides to check"
  }
  return $found
}

# Stops the stage on any such net
proc check_lane_crossings {when} {
  set nets [lane_crossings 1.5]
  if {[llength $nets]} {
    utl::error FLW 1062 "[llength $nets] nets cross a lane below M7 $when: [join [lrange $nets 0 9] {, }]"
  }
  utl::info FLW 1063 "No net crosses a lane below M7 $when"
}
