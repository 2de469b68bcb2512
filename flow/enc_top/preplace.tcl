# Cells placed before global placement: clock muxes, then the rx port
# registers in the channels
source $::env(TOP_FLOW)/clocks.tcl
source $::env(TOP_FLOW)/channel.tcl
