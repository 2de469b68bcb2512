# enc_top: pins, placement and scan chains

export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export IO_PLACER_H = M6
export IO_PLACER_V = M7

export PLACE_DENSITY          = 0.70
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL   = $(TOP_FLOW)/lift.tcl
