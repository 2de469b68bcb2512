# enc_lane: floorplan, pins, scan flops and power grid

export LANE_UTILIZATION = 58
export LANE_ASPECT      = 2.27

export PRE_FLOORPLAN_TCL  = $(LANE_FLOW)/floorplan.tcl
export FOOTPRINT_TCL      = $(LANE_FLOW)/pins.tcl
export PDN_TCL            = $(LANE_FLOW)/pdn.tcl
