// Per-lane symbol order and sideband words, registered at the lane pins
module enc_tx_dist
  import enc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [47:0]                   tx_word,
  input  logic [3:0]                    slot,
  input  logic [2:0]                    block,
  input  logic [3:0][19:0]              replica,
  input  logic                          forward_valid,
  input  logic [1:0]                    forward_lane,
  input  logic [25:0]                   forward_request,
  output logic [3:0][47:0]              lane_sym,
  output logic [3:0][SIDE_WIDTH-1:0]    lane_side
);

  // Forwarded request, held until a slot that carries no block word
  logic        pending;
  logic [1:0]  pending_lane;
  logic [25:0] pending_request;
  logic        request_slot;

  assign request_slot = (slot != 4'd0) && (slot != 4'd8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (forward_valid) begin
      pending <= 1'b1;
    end else if (request_slot) begin
      pending <= 1'b0;
    end
  end

  logic request_clk;

  enc_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (forward_valid),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    pending_lane <= forward_lane;
    pending_request <= forward_request;
  end

  // Symbol order: own pair first, then the other three in rising pair order
  logic [3:0][11:0] pair_sym;

  assign pair_sym = tx_word;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [47:0]            order;
    logic [SIDE_WIDTH-1:0]  side;

    if (lane == 0) begin : g_order
      assign order = {pair_sym[3], pair_sym[2], pair_sym[1], pair_sym[0]};
    end else if (lane == 1) begin : g_order
      assign order = {pair_sym[3], pair_sym[2], pair_sym[0], pair_sym[1]};
    end else if (lane == 2) begin : g_order
      assign order = {pair_sym[3], pair_sym[1], pair_sym[0], pair_sym[2]};
    end else begin : g_order
      assign order = {pair_sym[2], pair_sym[1], pair_sym[0], pair_sym[3]};
    end

    always_comb begin
      side = '0;
      if (slot == 4'd0) begin
        side = {SIDE_BLOCK, 23'd0, block};
      end else if (slot == 4'd8) begin
        side = {SIDE_TAIL, 6'd0, replica[lane]};
      end else if (pending && (pending_lane == 2'(lane))) begin
        side = {SIDE_REQUEST, pending_request};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_sym[lane] <= '0;
        lane_side[lane] <= '0;
      end else begin
        lane_sym[lane] <= order;
        lane_side[lane] <= side;
      end
    end
  end

endmodule
