# enc_lane: routing and finish

export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/scan_outputs.tcl

# Global route repairs design and timing, setup and hold. Setup repair aims
# above zero, because the first routed lane lost 5 ps from global route
# to extraction.
export SKIP_INCREMENTAL_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
