# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, where the tree's trunks
# run on M5 at 19, so clock delays would be overstated by a third.
set_wire_rc -clock -layer M5
