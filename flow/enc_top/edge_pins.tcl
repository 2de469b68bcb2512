# After the edge ECO: the supply pins of the removed M6 straps go too
#
# pdngen gave each M6 strap a pin box where it meets the die's east and
# west edges. The edge ECO removed the straps within 1 um of the north and
# south edges but left their pin boxes, which the final report's grid check
# then found unconnected (PSM-0069 at 390.712, 141.153 um on M6).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PINS_INPUT) $::env(PINS_INPUT_SDC)

set block [ord::get_db_block]
set die [$block getDieArea]
set band [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set m6 [[ord::get_db_tech] findLayer M6]
set removed 0
foreach name {VDD VSS} {
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      set dropped 0
      foreach box [$bpin getBoxes] {
        set low [expr {[$box yMin] - [$die yMin]}]
        set high [expr {[$die yMax] - [$box yMax]}]
        if {[$box getTechLayer] eq $m6 && ($low < $band || $high < $band)} {
          incr dropped
        } else {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {$dropped == 0} {
        continue
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set pin [odb::dbBPin_create $bterm]
      foreach shape $kept {
        odb::dbBox_create $pin {*}$shape
      }
      $pin setPlacementStatus $status
      incr removed $dropped
    }
  }
}
utl::info FLW 1016 "$removed supply pin boxes of removed M6 straps dropped"
write_db $::env(PINS_OUTPUT)
