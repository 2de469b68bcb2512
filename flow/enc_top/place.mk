# enc_top: pins, placement and scan chains

export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export IO_PLACER_H = M6
export IO_PLACER_V = M7

export PLACE_DENSITY          = 0.70
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL   = $(TOP_FLOW)/lift.tcl

# Global placement stops at an overflow of 0.17 and leaves the rest to
# detailed placement. Run top-21 placed to the default 0.10 and ended with
# 290,359 um of wire estimated after placement and 7,136 global-route
# overflows, the lanes' rx port nets crowding M7 over the lanes; top-20,
# whose placer had reverted to its snapshot at 0.167, had 195,085 um. At
# 0.17 (trial pt-7 on top-21's floorplan) the estimate was 203,493 um and
# the second global route left 144 overflows, on M3 and M4.
export GLOBAL_PLACEMENT_ARGS = -overflow 0.17
