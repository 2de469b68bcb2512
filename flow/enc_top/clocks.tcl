# Clock muxes of enc_top, placed where their clocks enter

source $::env(TOP_FLOW)/util.tcl
set block [ord::get_db_block]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# tx_clk mux beside the keep-out, where tx_clk enters at the south edge
set tx_mux [pin_driver [[$block findInst u_lane0] findITerm tx_clk]]
foreach lane {1 2 3} {
  if {[pin_driver [[$block findInst u_lane$lane] findITerm tx_clk]] ne $tx_mux} {
    utl::error FLW 930 "u_lane$lane takes tx_clk from another driver than u_lane0"
  }
}
set keepout [keepout_box]
place_cell_at $tx_mux [expr {[microns [$keepout xMin]] - 4.0}] [expr {2.5 * $row_height}]
utl::info FLW 931 "tx_clk mux [$tx_mux getName] beside the keep-out"

# rx_clkN muxes in the channel, beside the lane's rx_clk pin
foreach lane {0 1 2 3} {
  set inst [$block findInst u_lane$lane]
  set clock_pin [$inst findITerm rx_clk]
  set mux [pin_driver $clock_pin]
  set pin_box [$clock_pin getBBox]
  set x [microns [$pin_box xMin]]
  if {[$inst getOrient] in {MX R180}} {
    set y [expr {[microns [$pin_box yMin]] - 3.5 * $row_height}]
  } else {
    set y [expr {[microns [$pin_box yMax]] + 3.5 * $row_height}]
  }
  place_cell_at $mux $x $y
  utl::info FLW 932 "rx_clk$lane mux [$mux getName] at the channel edge of u_lane$lane"
}
