// Registers at every functional port, and the reset synchronizers of each domain
module enc_port_regs (
  input  logic              tx_clk,
  input  logic [3:0]        rx_clk,
  input  logic              por_n,
  input  logic              tx_rst_n,
  input  logic [3:0]        rx_rst_n,

  // TX reference
  input  logic [47:0]       tx_ref_data,
  output logic [47:0]       tx_word,

  // Management request stream
  input  logic [31:0]       mgmt_in_data,
  input  logic              mgmt_in_valid,
  output logic              mgmt_in_ready,
  input  logic              request_ready,
  output logic [31:0]       request_word,
  output logic              request_valid,

  // Management response stream
  output logic [31:0]       mgmt_out_data,
  output logic              mgmt_out_valid,
  input  logic              mgmt_out_ready,
  input  logic [31:0]       response_word,
  input  logic              response_valid,
  output logic              response_advance,

  // AFE and cancelled samples, one set per lane
  input  logic [3:0][29:0]  afe_data,
  input  logic [3:0]        afe_valid,
  output logic [3:0][35:0]  cancel_data,
  output logic [3:0]        cancel_valid,
  output logic [3:0][29:0]  lane_afe_data,
  output logic [3:0]        lane_afe_valid,
  input  logic [3:0][35:0]  lane_cancel_data,
  input  logic [3:0]        lane_cancel_valid,

  // Synchronized resets
  output logic              tx_domain_rst_n,
  output logic              tx_domain_por_n,
  output logic [3:0]        lane_rx_rst_n,
  output logic [3:0]        lane_rx_por_n
);

  // tx reset synchronizers
  logic tx_reset_in_n;

  assign tx_reset_in_n = tx_rst_n & por_n;

  enc_reset_sync u_tx_reset_sync (
    .clk        (tx_clk),
    .reset_in_n (tx_reset_in_n),
    .reset_out_n(tx_domain_rst_n)
  );

  enc_reset_sync u_tx_por_sync (
    .clk        (tx_clk),
    .reset_in_n (por_n),
    .reset_out_n(tx_domain_por_n)
  );

  // TX reference register
  // Code 0 while in reset: these are the symbols that the lanes see before word 0.
  always_ff @(posedge tx_clk) begin
    if (!tx_domain_rst_n) begin
      tx_word <= '0;
    end else begin
      tx_word <= tx_ref_data;
    end
  end

  // Request stream
  // A word moves when valid and ready are both high, so ready falls right
  // after a move and stays low until the decoder has taken the word.
  logic request_moves;

  assign request_moves = mgmt_in_valid & mgmt_in_ready;

  always_ff @(posedge tx_clk) begin
    if (!tx_domain_rst_n) begin
      mgmt_in_ready <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      mgmt_in_ready <= request_ready & ~request_moves;
      request_valid <= request_moves;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (request_moves) begin
      request_word <= mgmt_in_data;
    end
  end

  // Response stream
  // The register loads a new word whenever it is empty or its word moves.
  assign response_advance = ~mgmt_out_valid | mgmt_out_ready;

  always_ff @(posedge tx_clk) begin
    if (!tx_domain_rst_n) begin
      mgmt_out_valid <= 1'b0;
      mgmt_out_data <= '0;
    end else if (response_advance) begin
      mgmt_out_valid <= response_valid;
      mgmt_out_data <= response_word;
    end
  end

  // rx domains, placed in the channel beside each lane
  enc_rx_port u_rx0 (
    .rx_clk           (rx_clk[0]),
    .por_n            (por_n),
    .rx_rst_n         (rx_rst_n[0]),
    .afe_data         (afe_data[0]),
    .afe_valid        (afe_valid[0]),
    .lane_cancel_data (lane_cancel_data[0]),
    .lane_cancel_valid(lane_cancel_valid[0]),
    .lane_afe_data    (lane_afe_data[0]),
    .lane_afe_valid   (lane_afe_valid[0]),
    .cancel_data      (cancel_data[0]),
    .cancel_valid     (cancel_valid[0]),
    .lane_rx_rst_n    (lane_rx_rst_n[0]),
    .lane_rx_por_n    (lane_rx_por_n[0])
  );

  enc_rx_port u_rx1 (
    .rx_clk           (rx_clk[1]),
    .por_n            (por_n),
    .rx_rst_n         (rx_rst_n[1]),
    .afe_data         (afe_data[1]),
    .afe_valid        (afe_valid[1]),
    .lane_cancel_data (lane_cancel_data[1]),
    .lane_cancel_valid(lane_cancel_valid[1]),
    .lane_afe_data    (lane_afe_data[1]),
    .lane_afe_valid   (lane_afe_valid[1]),
    .cancel_data      (cancel_data[1]),
    .cancel_valid     (cancel_valid[1]),
    .lane_rx_rst_n    (lane_rx_rst_n[1]),
    .lane_rx_por_n    (lane_rx_por_n[1])
  );

  enc_rx_port u_rx2 (
    .rx_clk           (rx_clk[2]),
    .por_n            (por_n),
    .rx_rst_n         (rx_rst_n[2]),
    .afe_data         (afe_data[2]),
    .afe_valid        (afe_valid[2]),
    .lane_cancel_data (lane_cancel_data[2]),
    .lane_cancel_valid(lane_cancel_valid[2]),
    .lane_afe_data    (lane_afe_data[2]),
    .lane_afe_valid   (lane_afe_valid[2]),
    .cancel_data      (cancel_data[2]),
    .cancel_valid     (cancel_valid[2]),
    .lane_rx_rst_n    (lane_rx_rst_n[2]),
    .lane_rx_por_n    (lane_rx_por_n[2])
  );

  enc_rx_port u_rx3 (
    .rx_clk           (rx_clk[3]),
    .por_n            (por_n),
    .rx_rst_n         (rx_rst_n[3]),
    .afe_data         (afe_data[3]),
    .afe_valid        (afe_valid[3]),
    .lane_cancel_data (lane_cancel_data[3]),
    .lane_cancel_valid(lane_cancel_valid[3]),
    .lane_afe_data    (lane_afe_data[3]),
    .lane_afe_valid   (lane_afe_valid[3]),
    .cancel_data      (cancel_data[3]),
    .cancel_valid     (cancel_valid[3]),
    .lane_rx_rst_n    (lane_rx_rst_n[3]),
    .lane_rx_por_n    (lane_rx_por_n[3])
  );

endmodule
