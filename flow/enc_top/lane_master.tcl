# The lanes take the routed lane's abstract
#
# The top's database holds the lane's master as read at the floorplan, from
# the placed lane's abstract. The routed lane's abstract (LANE_LEF) has the
# same pins, but its covers start 0.139 um from the lane's south edge
# instead of 0.517, because routing put the lane's metal into that strip.
# Sign-off compares the lanes' master with the routed abstract (12 layers
# differed in the run on the trial route of commit 86de1a2), and the router
# must keep out of that strip. An obstruction of a master can't be removed
# from the database, so the routed abstract is read as a library of its own
# and each lane swaps to its master, which has the same pins.

set lane_copy $::env(OBJECTS_DIR)/enc_lane_routed.lef
file copy -force $::env(LANE_LEF) $lane_copy
read_lef -library $lane_copy
set lane_lib [[ord::get_db] findLib enc_lane_routed]
if {$lane_lib eq "NULL"} {
  utl::error FLW 974 "Reading $::env(LANE_LEF) made no library enc_lane_routed"
}
set routed_master [$lane_lib findMaster enc_lane]
if {$routed_master eq "NULL"} {
  utl::error FLW 975 "$::env(LANE_LEF) has no macro enc_lane"
}
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "enc_lane" && $master ne $routed_master} {
    if {![$inst swapMaster $routed_master]} {
      utl::error FLW 976 "[$inst getName] can't take the routed lane's master"
    }
    incr swapped
  }
}
if {$swapped != 4} {
  utl::error FLW 977 "$swapped lanes took the routed lane's master, not 4"
}
utl::info FLW 978 "The four lanes take the master of $::env(LANE_LEF)"
