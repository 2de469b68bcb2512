# enc_top: routing, fill and the final views

# The top never routes below M7 over a lane
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_lanes.tcl

# The sample buses cross the lanes on M7 alone. With the lane's cover on
# M6, FastRoute left M7 over the lanes without room too and ended in
# overflow on every bus net. The CUGR router routes them on M7.
export GLOBAL_ROUTE_ARGS = -use_cugr -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# The stock repair after global routing reroutes each changed net with
# FastRoute, so route_repair.tcl repairs instead. The kit's technology LEF
# has no antenna rules and no diode cell, and the stock antenna repair ran
# for over seven minutes without a result, so only the check is run.
export SKIP_INCREMENTAL_REPAIR      = 1
export POST_GLOBAL_ROUTE_TCL        = $(TOP_FLOW)/route_repair.tcl
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# The lane's own layout goes into the GDS. The register files have none
# (GDS_ALLOW_EMPTY).
export ADDITIONAL_GDS = $(LANE_GDS)

export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_layer_rc.tcl
