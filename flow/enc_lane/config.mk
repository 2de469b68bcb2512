# enc_lane: OpenROAD-flow-scripts settings

export PLATFORM         = asap7
export DESIGN_NAME      = enc_lane
export DESIGN_NICKNAME  = enc_lane

LANE_FLOW    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(LANE_FLOW)/../..)
export LANE_FLOW
export COMMON_FLOW = $(PROJECT_ROOT)/flow/common

# Libraries and corners
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# M7 and above belong to the top
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

include $(LANE_FLOW)/synth.mk
include $(LANE_FLOW)/floorplan.mk
include $(LANE_FLOW)/place.mk
