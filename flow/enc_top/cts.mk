# enc_top: clock tree

# Both corners from the clock tree on. top.mk sets CORNERS and the lane's
# routed views on the command line of these stages only, so that the
# earlier stages keep their one corner. The register files have a typical
# view alone, which serves both corners.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(RAM_NAME).lib $(LANE_LIB_FAST)

# Clock wires estimated on M5 in every stage from here on, as in the lane
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/../common/clock_rc.tcl

# The tree builder's arguments in full (they replace CTS_BUF_LIST): leaf
# clusters of up to 30 sinks within 40 um, LVT x6f to x12 buffers and no
# dummy loads. With the stock BUFx12 list the builder hung about 400
# inverters on the tx tree as dummy loads. On pt-7's placement of top-21
# (trial pt-10, at the tree stage and at SS) the tree fell from 920 cells
# to 247, the top's own workload power from 57.83 to 54.99 mW, the latest
# tx arrival from 474.6 to 445.8 ps, the shift-mode hold buffers from 3,364
# to 2,680 and the worst setup slack rose from -42.2 to -5.6 ps, with the
# lanes balanced to their boundary registers within 2.5 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 30 \
	-sink_clustering_max_diameter 40 -dont_use_dummy_load \
	-buf_list {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export PRE_CTS_TCL  = $(TOP_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_balance.tcl
export LANE_CLOCK_TCL
export TOP_FLOW_SDC

# cts_balance.tcl repairs once the port budgets follow the tree. Flat
# timing reads hold inside a block 4 to 6 ps worse than the block's own.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 6
