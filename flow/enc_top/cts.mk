# enc_top: clock tree

# Both corners from the clock tree on. top.mk sets CORNERS and the lane's
# routed views on the command line of these stages only, so that the
# earlier stages keep their one corner. The register files have a typical
# view alone, which serves both corners.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(RAM_NAME).lib $(LANE_LIB_FAST)

# Clock wires estimated on M5 in every stage from here on, as in the lane
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/../common/clock_rc.tcl

export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL  = $(TOP_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_balance.tcl
export LANE_CLOCK_TCL
export TOP_FLOW_SDC

# cts_balance.tcl repairs once the port budgets follow the tree. Flat
# timing reads hold inside a block 4 to 6 ps worse than the block's own.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 6
