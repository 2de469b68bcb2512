# Clock input buffers at the pins

# The tree's root lands near the middle of its sinks, so the pin would drive
# tens of um of wire. The top drives the pin with a small buffer, which then
# adds about 90 ps at SS, so each clock pin gets a strong buffer beside it.
set block [ord::get_db_block]
foreach clock_port {tx_clk rx_clk} {
  set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]]
  set y [ord::dbu_to_microns [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]]
  insert_buffer -net $clock_port -buffer_cell BUFx16f_ASAP7_75t_SL -location [list $x $y] \
    -buffer_name ${clock_port}_input -net_name ${clock_port}_buffered
}
