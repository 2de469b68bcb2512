# Cells placed before global placement: clock muxes, then the rx port
# registers in the channels
source $::env(TOP_FLOW)/clocks.tcl
source $::env(TOP_FLOW)/channel.tcl

# Channels
# Global placement strung tail-engine cells along both channels, up to
# 100 um out from the column (run top-14). A soft blockage keeps the placer
# out, while the buffers that repair puts on the bus and clock nets can
# still be legalized there beside the rx port registers.
set block [ord::get_db_block]
set channel_y0 [[[$block findInst u_lane1] getBBox] yMax]
set channel_y1 [[[$block findInst u_lane0] getBBox] yMin]
set west_x1 [[[$block findInst u_lane1] getBBox] xMax]
set east_x0 [[[$block findInst u_lane3] getBBox] xMin]
set die [$block getDieArea]
foreach {x0 x1} [list [$die xMin] $west_x1 $east_x0 [$die xMax]] {
  set blockage [odb::dbBlockage_create $block $x0 $channel_y0 $x1 $channel_y1]
  $blockage setSoft
}
utl::info FLW 929 "Channels held soft from [microns $channel_y0] to [microns $channel_y1] um"
