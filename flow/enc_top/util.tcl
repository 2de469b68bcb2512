# Shared procedures of the enc_top hooks

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  utl::error FLW 900 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
}

# The keep-out is the block's only hard placement blockage
proc keepout_box {} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      return [$blockage getBBox]
    }
  }
  utl::error FLW 901 "The keep-out blockage is missing"
}

# Put a cell on the first free sites of the row at (x, y), moving east
proc place_cell_at {inst x y} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= [dbu $y] && [dbu $y] < [$box yMax] && [$box xMin] <= [dbu $x] && [dbu $x] < [$box xMax]} {
      set site [[$row getSite] getWidth]
      set left [expr {[$box xMin] + round(([dbu $x] - [$box xMin]) / double($site)) * $site}]
      set width [[$inst getMaster] getWidth]
      while {$left + $width <= [$box xMax]} {
        set free 1
        foreach other [$block getInsts] {
          if {$other eq $inst || ![$other isPlaced]} {
            continue
          }
          set taken [$other getBBox]
          if {[$taken xMin] < $left + $width && $left < [$taken xMax] \
              && [$taken yMin] < [$box yMax] && [$box yMin] < [$taken yMax]} {
            set free 0
            set left [expr {[$box xMin] + int(ceil(([$taken xMax] - [$box xMin]) / double($site))) * $site}]
            break
          }
        }
        if {$free} {
          $inst setOrient [$row getOrient]
          $inst setLocation $left [$box yMin]
          $inst setPlacementStatus FIRM
          return
        }
      }
    }
  }
  utl::error FLW 902 "No free row site at ($x, $y) um for [$inst getName]"
}
