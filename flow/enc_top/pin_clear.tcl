# Port pins on M7 clear of the M7 supply shapes
#
# The pin placer does not see the supply grid. It put 12 of top-15's north
# column pins on the column's M7 straps, a short that no routing clears;
# moved after routing one track clear of a 0.544 um strap, two of them
# still broke M7 spacing. Exclusions given to the pin placer changed the
# pins slightly, and the global placement that followed took another
# course and routed far worse (overflow 29,014 against 174), so the pins
# are moved once the global placement is made, before detailed placement
# (lift.tcl), and again on a routed database (edge_eco.tcl).
#
# move_pins_off_straps tracks reach: each signal pin on M7 whose x lies
# within tracks M7 tracks of a supply shape that comes within reach um of
# the pin (along y) moves to the nearest M7 track that is that far from
# every such shape and two tracks from every other pin. Returns the names
# of the nets whose pins moved. Over the lanes the clearance is one track:
# pins.tcl puts the bus pins there one track clear of the stubs, which
# routed clean in top-15. (A first version left the stubs out altogether
# and moved three scan outputs from a column strap onto a lane's stub.)

proc move_pins_off_straps {tracks reach} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set m7 [$tech findLayer M7]
  lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count step
  set reach [expr {round($reach * $dbu)}]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "enc_lane"} {
      lappend lanes [$inst getBBox]
    }
  }
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m7} {
          set clearance [expr {[over_lane $box $lanes] ? 1 : $tracks}]
          lappend straps [list [expr {[$box xMin] - $clearance * $step}] [expr {[$box xMax] + $clearance * $step}] \
            [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]]
        }
      }
    }
  }
  if {![llength $straps]} {
    utl::error FLW 1018 "No M7 supply shape for the pins to keep clear of"
  }
  set taken {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m7} {
          lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  set moved {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set boxes [$bpin getBoxes]
      if {[llength $boxes] != 1 || [[lindex $boxes 0] getTechLayer] ne $m7} {
        continue
      }
      set box [lindex $boxes 0]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y0 [$box yMin]
      set y1 [$box yMax]
      set others [lsearch -all -inline -not -exact $taken $x]
      if {![pin_blocked $x $y0 $y1 $straps {} $step]} {
        continue
      }
      # A pin off the lanes stays off them: the lanes' covers leave a pin
      # there no way to the column but a jog in the strip at the die's edge
      set keep_off {}
      if {![over_lane $box $lanes]} {
        foreach lane $lanes {
          if {$y1 > [$lane yMin] - $reach && $y0 < [$lane yMax] + $reach} {
            lappend keep_off [list [expr {[$lane xMin] - $step}] [expr {[$lane xMax] + $step}] $y0 $y1]
          }
        }
      }
      set found ""
      for {set offset 1} {$offset < 400 && $found eq ""} {incr offset} {
        foreach candidate [list [expr {$x + $offset * $step}] [expr {$x - $offset * $step}]] {
          if {$found eq "" && ![pin_blocked $candidate $y0 $y1 [concat $straps $keep_off] $others $step]} {
            set found $candidate
          }
        }
      }
      if {$found eq ""} {
        utl::error FLW 1014 "No free M7 track near [$bterm getName]"
      }
      set half [expr {([$box xMax] - [$box xMin]) / 2}]
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m7 [expr {$found - $half}] $y0 [expr {$found + $half}] $y1
      $pin setPlacementStatus $status
      set taken [concat $others [list $found]]
      lappend moved [[$bterm getNet] getName]
    }
  }
  utl::info FLW 1015 "[llength $moved] port pins moved clear of the M7 supply shapes: [join $moved {, }]"
  return $moved
}

# A pin at x (y0 to y1) over or beside a strap, or within two tracks of
# another pin
proc pin_blocked {x y0 y1 straps taken step} {
  foreach strap $straps {
    lassign $strap low high bottom top
    if {$x > $low && $x < $high && $y1 > $bottom && $y0 < $top} {
      return 1
    }
  }
  foreach other $taken {
    if {abs($other - $x) < 2 * $step} {
      return 1
    }
  }
  return 0
}

# A shape whose middle lies over a lane
proc over_lane {box lanes} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach lane $lanes {
    if {$x > [$lane xMin] && $x < [$lane xMax] && $y > [$lane yMin] && $y < [$lane yMax]} {
      return 1
    }
  }
  return 0
}
