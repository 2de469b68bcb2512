// Port registers and reset synchronizers of one lane's rx domain
module enc_rx_port (
  input  logic        rx_clk,
  input  logic        por_n,
  input  logic        rx_rst_n,
  input  logic [29:0] afe_data,
  input  logic        afe_valid,
  input  logic [35:0] lane_cancel_data,
  input  logic        lane_cancel_valid,
  output logic [29:0] lane_afe_data,
  output logic        lane_afe_valid,
  output logic [35:0] cancel_data,
  output logic        cancel_valid,
  output logic        lane_rx_rst_n,
  output logic        lane_rx_por_n
);

  // Reset synchronizers
  logic domain_reset_in_n;

  assign domain_reset_in_n = rx_rst_n & por_n;

  enc_reset_sync u_rx_reset_sync (
    .clk        (rx_clk),
    .reset_in_n (domain_reset_in_n),
    .reset_out_n(lane_rx_rst_n)
  );

  enc_reset_sync u_rx_por_sync (
    .clk        (rx_clk),
    .reset_in_n (por_n),
    .reset_out_n(lane_rx_por_n)
  );

  // AFE input and cancelled sample output registers
  // Only the valids are reset: data under a low valid is never used.
  // The lane enters reset one edge after these registers, so its word from
  // our reset edge is dropped at the next one, also after a single-edge reset.
  logic lane_run;

  always_ff @(posedge rx_clk) begin
    lane_run <= lane_rx_rst_n;
  end

  always_ff @(posedge rx_clk) begin
    if (!lane_rx_rst_n) begin
      lane_afe_valid <= 1'b0;
      cancel_valid <= 1'b0;
    end else begin
      lane_afe_valid <= afe_valid;
      cancel_valid <= lane_run && lane_cancel_valid;
    end
  end

  always_ff @(posedge rx_clk) begin
    lane_afe_data <= afe_data;
    cancel_data <= lane_cancel_data;
  end

endmodule
