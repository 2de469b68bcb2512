# Lane scan chains, stitched by location after global placement

source $::env(COMMON_FLOW)/scan.tcl

# Chains enter and leave on the east edge and start on the tx_clk flops
# there. DLLx1 is open while its clock is low, so it holds the last tx_clk
# flop's data for half a cycle before the rx_clk tree captures it.
scan_stitch_chains 4 scan_in scan_out tx_clk DLLx1_ASAP7_75t_L \
  $::env(REPORTS_DIR)/scan_chains.txt
