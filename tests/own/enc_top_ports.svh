// The ports of enc_top as the project's own benches drive them, and the design
// under test. Each bench includes this inside its module, after LANES.

logic tx_clk = 1'b0;
logic [3:0] rx_clk = 4'b0;
logic scan_clk = 1'b0;
logic por_n = 1'b0;
logic tx_rst_n = 1'b0;
logic [3:0] rx_rst_n = 4'b0;
logic [47:0] tx_ref_data = 48'b0;
logic [31:0] mgmt_in_data = 32'b0;
logic mgmt_in_valid = 1'b0;
logic mgmt_in_ready;
logic [31:0] mgmt_out_data;
logic mgmt_out_valid;
logic mgmt_out_ready = 1'b1;
logic [29:0] afe_data [LANES];
logic [3:0] afe_valid = 4'b0;
logic [35:0] cancel_data [LANES];
logic [3:0] cancel_valid;
logic [19:0] scan_out;

enc_top dut (
  .tx_clk(tx_clk),
  .rx_clk0(rx_clk[0]),
  .rx_clk1(rx_clk[1]),
  .rx_clk2(rx_clk[2]),
  .rx_clk3(rx_clk[3]),
  .scan_clk(scan_clk),
  .por_n(por_n),
  .tx_rst_n(tx_rst_n),
  .rx_rst_n0(rx_rst_n[0]),
  .rx_rst_n1(rx_rst_n[1]),
  .rx_rst_n2(rx_rst_n[2]),
  .rx_rst_n3(rx_rst_n[3]),
  .tx_ref_data(tx_ref_data),
  .mgmt_in_data(mgmt_in_data),
  .mgmt_in_valid(mgmt_in_valid),
  .mgmt_in_ready(mgmt_in_ready),
  .mgmt_out_data(mgmt_out_data),
  .mgmt_out_valid(mgmt_out_valid),
  .mgmt_out_ready(mgmt_out_ready),
  .afe0_data(afe_data[0]),
  .afe0_valid(afe_valid[0]),
  .afe1_data(afe_data[1]),
  .afe1_valid(afe_valid[1]),
  .afe2_data(afe_data[2]),
  .afe2_valid(afe_valid[2]),
  .afe3_data(afe_data[3]),
  .afe3_valid(afe_valid[3]),
  .cancel0_data(cancel_data[0]),
  .cancel0_valid(cancel_valid[0]),
  .cancel1_data(cancel_data[1]),
  .cancel1_valid(cancel_valid[1]),
  .cancel2_data(cancel_data[2]),
  .cancel2_valid(cancel_valid[2]),
  .cancel3_data(cancel_data[3]),
  .cancel3_valid(cancel_valid[3]),
  .scan_mode(1'b0),
  .scan_en(1'b0),
  .scan_in(20'b0),
  .scan_out(scan_out)
);
