# enc_lane: floorplan, pins and power grid

# Width over height of the plan's 125 x 55 um lane, which with the center
# column gives the die its 2.7 to 1. At 58% the clock-gated lane's outline
# is over the 10,300 um2 goal, which was set from the ungated lane's cell
# area.
export LANE_UTILIZATION = 58
export LANE_ASPECT      = 2.27

# Growth of the cell area from the scan netlist to the routed lane: run
# lane-10 went from 5,336.3 um2 to 5,745.6 um2 (x 1.077) and ended at 62.1%
# of an outline sized for the synthesized area at 58%.
export LANE_GROWTH      = 1.077

export PRE_FLOORPLAN_TCL  = $(LANE_FLOW)/floorplan.tcl
export FOOTPRINT_TCL      = $(LANE_FLOW)/pins.tcl
export PDN_TCL            = $(LANE_FLOW)/pdn.tcl
