# enc_lane: placement and scan stitching

export PLACE_DENSITY          = 0.66
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(LANE_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(LANE_FLOW)/place_repair.tcl
