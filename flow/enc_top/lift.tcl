# Before detailed placement: port pins move clear of the M7 straps, the
# hold-buffer strips go, and cells that global placement left over the
# lanes are moved off them

source $::env(TOP_FLOW)/util.tcl
set block [ord::get_db_block]

# Port pins two tracks clear of the M7 supply straps (pin_clear.tcl)
source $::env(TOP_FLOW)/pin_clear.tcl
move_pins_off_straps 2 5.0

# The half-empty strips beside the register files have kept room during
# global placement. With them in place, the detailed placer's check counts
# the endcaps inside them as outside any row, so they are removed.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# The channel's registers are FIRM from the floorplan on, and the resizer
# widens some in place (DFFHQNx1 to x2 in the rx reset synchronizers), so
# that they overlap a neighbour that the detailed placer may not move.
# Each FIRM cell that overlaps another is freed for the detailed placer.
set by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    dict lappend by_row [[$inst getBBox] yMin] $inst
  }
}
set freed {}
dict for {row insts} $by_row {
  set sorted [lsort -command [list apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}] $insts]
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set left [lindex $sorted [expr {$index - 1}]]
    set right [lindex $sorted $index]
    if {[[$left getBBox] xMax] > [[$right getBBox] xMin]} {
      lappend freed $left $right
    }
  }
}
foreach inst [lsort -unique $freed] {
  $inst setPlacementStatus PLACED
}
utl::info FLW 952 "[llength [lsort -unique $freed]] overlapping FIRM cells freed for the detailed placer"

# The global placer leaves the port buffers of the sample buses over the
# lanes, at their pins, up to 60 um from any row. Each cell over a lane
# goes to the middle of the cells that it connects to off the lanes, and
# the detailed placer then finds it a site there.
set lanes {}
foreach lane {0 1 2 3} {
  lappend lanes [[$block findInst u_lane$lane] getBBox]
}
proc over_lane {inst lanes} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach lane $lanes {
    if {[$lane xMin] <= $x && $x <= [$lane xMax] && [$lane yMin] <= $y && $y <= [$lane yMax]} {
      return 1
    }
  }
  return 0
}
# A chain of such cells is lifted from its ends inwards, one round a step
set stranded {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [over_lane $inst $lanes]} {
    lappend stranded $inst
  }
}
set lifted 0
set stalled 0
for {set round 0} {$round < 20 && [llength $stranded] > 0} {incr round} {
  set moves {}
  set waiting {}
  foreach inst $stranded {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && ![[$neighbour getMaster] isBlock] && ![over_lane $neighbour $lanes]} {
          set box [$neighbour getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
    }
    # A port buffer between a lane pin and a port on the column's edge has
    # the port as its only anchor off the lanes, once nothing else moves
    if {$count == 0 && $stalled} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach bterm [$net getBTerms] {
          foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
          }
        }
      }
    }
    if {$count == 0} {
      lappend waiting $inst
    } else {
      lappend moves [list $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  foreach move $moves {
    lassign $move inst x y
    $inst setLocation $x $y
    incr lifted
  }
  set stalled [expr {[llength $moves] == 0}]
  set stranded $waiting
}
if {[llength $stranded] > 0} {
  utl::error FLW 950 "[llength $stranded] cells over the lanes connect to no cell off them"
}
utl::info FLW 951 "$lifted cells moved off the lanes"
