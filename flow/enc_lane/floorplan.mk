# enc_lane: floorplan, pins and power grid

# Width over height of the plan's 125 x 55 um lane, which with the center
# column gives the die its 2.7 to 1
export LANE_UTILIZATION = 58
export LANE_ASPECT      = 2.27

export PRE_FLOORPLAN_TCL  = $(LANE_FLOW)/floorplan.tcl
export FOOTPRINT_TCL      = $(LANE_FLOW)/pins.tcl
export PDN_TCL            = $(LANE_FLOW)/pdn.tcl
