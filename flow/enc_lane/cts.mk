# enc_lane: clock tree

export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/clock_rc.tcl

# SLVT buffers took 25 to 30 ps off each tree at SS against LVT
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL

# Clock gates to SLVT x2 before the tree, since their delay sets the
# domain's insertion (clock_gate_vt.tcl)
export PRE_CTS_TCL = $(LANE_FLOW)/clock_gate_vt.tcl

# Port budgets follow the tree, so timing is repaired in the hook after the
# SDC has been read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW)/cts_repair.tcl

# Flat timing reads hold inside a block 4 to 6 ps worse than the block alone
export HOLD_SLACK_MARGIN = 6
