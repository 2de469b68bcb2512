# enc_top: outline, macros, rows, pre-placed cells and power grid

# outline.tcl writes the die from the synthesized areas
export TOP_UTILIZATION = 52
-include $(WORK_HOME)/outline.mk

export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export TAPCELL_TCL        = $(TOP_FLOW)/tapcell.tcl
export POST_TAPCELL_TCL   = $(TOP_FLOW)/preplace.tcl
export PDN_TCL            = $(TOP_FLOW)/pdn.tcl
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 0.54
