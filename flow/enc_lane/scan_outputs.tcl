# Scan output buffers

# The chains are stitched after the ports were buffered, so each scan_out
# port is still driven by the last flop of its chain.
set block [ord::get_db_block]
foreach chain {0 1 2 3} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  insert_buffer -net [[$port getNet] getName] -buffer_cell BUFx2_ASAP7_75t_R -location [list $x $y] \
    -buffer_name scan_out_buffer_$chain
}
detailed_placement
check_placement
