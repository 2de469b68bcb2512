# enc_top: OpenROAD-flow-scripts settings
# RTL, SDC and the lane's views come from flow/top.mk on the command line.

export PLATFORM        = asap7
export DESIGN_NAME     = enc_top
export DESIGN_NICKNAME = enc_top

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export TOP_FLOW

# Libraries and corners
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The register files and the lane are hard macros
RAM_NAME = fakeregfile_32x46
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(RAM_NAME).lef $(LANE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(RAM_NAME).lib $(LANE_LIB_SLOW)
export GDS_ALLOW_EMPTY = fake.*

# M8 and M9 carry only the supply mesh
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

include $(TOP_FLOW)/synth.mk
include $(TOP_FLOW)/floorplan.mk
include $(TOP_FLOW)/place.mk
include $(TOP_FLOW)/cts.mk
include $(TOP_FLOW)/route.mk
