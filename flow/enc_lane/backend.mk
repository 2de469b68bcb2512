# enc_lane: settings from the clock tree on

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(LANE_FLOW)/cts.mk
include $(LANE_FLOW)/route.mk
