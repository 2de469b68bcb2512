// Top of the echo and NEXT canceller: four lanes and the long-tail canceller
module enc_top
  import enc_pkg::*;
(
  input  logic        tx_clk,
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  input  logic        scan_clk,
  input  logic        por_n,
  input  logic        tx_rst_n,
  input  logic        rx_rst_n0,
  input  logic        rx_rst_n1,
  input  logic        rx_rst_n2,
  input  logic        rx_rst_n3,
  input  logic [47:0] tx_ref_data,
  input  logic [31:0] mgmt_in_data,
  input  logic        mgmt_in_valid,
  output logic        mgmt_in_ready,
  output logic [31:0] mgmt_out_data,
  output logic        mgmt_out_valid,
  input  logic        mgmt_out_ready,
  input  logic [29:0] afe0_data,
  input  logic        afe0_valid,
  input  logic [29:0] afe1_data,
  input  logic        afe1_valid,
  input  logic [29:0] afe2_data,
  input  logic        afe2_valid,
  input  logic [29:0] afe3_data,
  input  logic        afe3_valid,
  output logic [35:0] cancel0_data,
  output logic        cancel0_valid,
  output logic [35:0] cancel1_data,
  output logic        cancel1_valid,
  output logic [35:0] cancel2_data,
  output logic        cancel2_valid,
  output logic [35:0] cancel3_data,
  output logic        cancel3_valid,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // Clock roots
  logic       tx_clk_tree;
  logic [3:0] rx_clk_tree;

  enc_clock_mux u_tx_clock_mux (
    .func_clk (tx_clk),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (tx_clk_tree)
  );

  enc_clock_mux u_rx_clock_mux0 (
    .func_clk (rx_clk0),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (rx_clk_tree[0])
  );

  enc_clock_mux u_rx_clock_mux1 (
    .func_clk (rx_clk1),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (rx_clk_tree[1])
  );

  enc_clock_mux u_rx_clock_mux2 (
    .func_clk (rx_clk2),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (rx_clk_tree[2])
  );

  enc_clock_mux u_rx_clock_mux3 (
    .func_clk (rx_clk3),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (rx_clk_tree[3])
  );

  // Port registers and reset synchronizers
  logic              tx_domain_rst_n;
  logic              tx_domain_por_n;
  logic [3:0]        lane_rx_rst_n;
  logic [3:0]        lane_rx_por_n;
  logic [47:0]       tx_word;
  logic              request_ready;
  logic [31:0]       request_word;
  logic              request_valid;
  logic [31:0]       response_word;
  logic              response_valid;
  logic              response_advance;
  logic [3:0][29:0]  lane_afe_data;
  logic [3:0]        lane_afe_valid;
  logic [3:0][35:0]  lane_cancel_data;
  logic [3:0]        lane_cancel_valid;
  logic [3:0][35:0]  cancel_data;
  logic [3:0]        cancel_valid;

  enc_port_regs u_port_regs (
    .tx_clk           (tx_clk_tree),
    .rx_clk           (rx_clk_tree),
    .por_n            (por_n),
    .tx_rst_n         (tx_rst_n),
    .rx_rst_n         ({rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0}),
    .tx_ref_data      (tx_ref_data),
    .tx_word          (tx_word),
    .mgmt_in_data     (mgmt_in_data),
    .mgmt_in_valid    (mgmt_in_valid),
    .mgmt_in_ready    (mgmt_in_ready),
    .request_ready    (request_ready),
    .request_word     (request_word),
    .request_valid    (request_valid),
    .mgmt_out_data    (mgmt_out_data),
    .mgmt_out_valid   (mgmt_out_valid),
    .mgmt_out_ready   (mgmt_out_ready),
    .response_word    (response_word),
    .response_valid   (response_valid),
    .response_advance (response_advance),
    .afe_data         ({afe3_data, afe2_data, afe1_data, afe0_data}),
    .afe_valid        ({afe3_valid, afe2_valid, afe1_valid, afe0_valid}),
    .cancel_data      (cancel_data),
    .cancel_valid     (cancel_valid),
    .lane_afe_data    (lane_afe_data),
    .lane_afe_valid   (lane_afe_valid),
    .lane_cancel_data (lane_cancel_data),
    .lane_cancel_valid(lane_cancel_valid),
    .tx_domain_rst_n  (tx_domain_rst_n),
    .tx_domain_por_n  (tx_domain_por_n),
    .lane_rx_rst_n    (lane_rx_rst_n),
    .lane_rx_por_n    (lane_rx_por_n)
  );

  assign cancel0_data = cancel_data[0];
  assign cancel1_data = cancel_data[1];
  assign cancel2_data = cancel_data[2];
  assign cancel3_data = cancel_data[3];
  assign cancel0_valid = cancel_valid[0];
  assign cancel1_valid = cancel_valid[1];
  assign cancel2_valid = cancel_valid[2];
  assign cancel3_valid = cancel_valid[3];

  // Block timing of the TX words
  logic [3:0] slot;
  logic [2:0] block;
  logic       first_block;
  logic [3:0] next_slot;
  logic       next_bank;
  logic       next_first_block;

  enc_block_timer u_block_timer (
    .clk             (tx_clk_tree),
    .rst_n           (tx_domain_rst_n),
    .slot            (slot),
    .block           (block),
    .first_block     (first_block),
    .next_slot       (next_slot),
    .next_bank       (next_bank),
    .next_first_block(next_first_block)
  );

  // Decimation
  logic [3:0][10:0] block_sum;

  enc_tx_decimate u_tx_decimate (
    .clk      (tx_clk_tree),
    .rst_n    (tx_domain_rst_n),
    .tx_word  (tx_word),
    .slot     (slot),
    .block_sum(block_sum)
  );

  // Return words
  logic [3:0][RTN_WIDTH-1:0] rtn_data;
  logic [3:0]                rtn_valid;
  logic [3:0]                lane_up;
  logic [3:0]                residual_valid;
  logic [3:0][2:0]           residual_tag;
  logic [3:0]                residual_negative;
  logic [3:0]                residual_zero;
  logic [3:0]                answer_valid;
  logic [3:0]                answer_sequence;
  logic [3:0]                answer_error;
  logic [3:0][15:0]          answer_data;

  enc_return_capture u_return_capture (
    .clk              (tx_clk_tree),
    .rst_n            (tx_domain_rst_n),
    .rtn_data         (rtn_data),
    .rtn_valid        (rtn_valid),
    .lane_up          (lane_up),
    .residual_valid   (residual_valid),
    .residual_tag     (residual_tag),
    .residual_negative(residual_negative),
    .residual_zero    (residual_zero),
    .response_valid   (answer_valid),
    .response_sequence(answer_sequence),
    .response_error   (answer_error),
    .response_data    (answer_data)
  );

  // Management
  logic [6:0]  tail_ctrl;
  logic        access_valid;
  logic        access_write;
  logic [2:0]  access_column;
  logic [3:0]  access_slot;
  logic [15:0] access_data;
  logic        access_done;
  logic [15:0] access_read_data;
  logic        forward_valid;
  logic [1:0]  forward_lane;
  logic [25:0] forward_request;

  enc_mgmt u_mgmt (
    .clk             (tx_clk_tree),
    .rst_n           (tx_domain_rst_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_word    (request_word),
    .request_ready   (request_ready),
    .response_advance(response_advance),
    .response_valid  (response_valid),
    .response_word   (response_word),
    .lane_up         (lane_up),
    .answer_valid    (answer_valid),
    .answer_sequence (answer_sequence),
    .answer_error    (answer_error),
    .answer_data     (answer_data),
    .forward_valid   (forward_valid),
    .forward_lane    (forward_lane),
    .forward_request (forward_request),
    .tail_ctrl       (tail_ctrl),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_column   (access_column),
    .access_slot     (access_slot),
    .access_data     (access_data),
    .access_done     (access_done),
    .access_read_data(access_read_data)
  );

  // Tail engine
  logic [3:0][19:0] replica;

  enc_tail_engine u_tail_engine (
    .clk              (tx_clk_tree),
    .rst_n            (tx_domain_rst_n),
    .scan_en          (scan_en),
    .slot             (slot),
    .block            (block),
    .first_block      (first_block),
    .next_slot        (next_slot),
    .next_bank        (next_bank),
    .next_first_block (next_first_block),
    .block_sum        (block_sum),
    .residual_valid   (residual_valid),
    .residual_tag     (residual_tag),
    .residual_negative(residual_negative),
    .residual_zero    (residual_zero),
    .tail_ctrl        (tail_ctrl),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_column    (access_column),
    .access_slot      (access_slot),
    .access_data      (access_data),
    .access_done      (access_done),
    .access_read_data (access_read_data),
    .replica          (replica)
  );

  // Distribution to the lanes
  logic [3:0][47:0]           lane_sym;
  logic [3:0][SIDE_WIDTH-1:0] lane_side;

  enc_tx_dist u_tx_dist (
    .clk            (tx_clk_tree),
    .rst_n          (tx_domain_rst_n),
    .scan_en        (scan_en),
    .tx_word        (tx_word),
    .slot           (slot),
    .block          (block),
    .replica        (replica),
    .forward_valid  (forward_valid),
    .forward_lane   (forward_lane),
    .forward_request(forward_request),
    .lane_sym       (lane_sym),
    .lane_side      (lane_side)
  );

  // Lanes
  // Scan outputs stay low until the chains are stitched. The top's own
  // chains 16 to 19 get their flops at scan insertion.
  assign scan_out[19:16] = 4'd0;

  enc_lane u_lane0 (
    .tx_clk      (tx_clk_tree),
    .tx_rst_n    (tx_domain_rst_n),
    .tx_por_n    (tx_domain_por_n),
    .tx_sym      (lane_sym[0]),
    .tx_side     (lane_side[0]),
    .rtn_data    (rtn_data[0]),
    .rtn_valid   (rtn_valid[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .rx_clk      (rx_clk_tree[0]),
    .rx_rst_n    (lane_rx_rst_n[0]),
    .rx_por_n    (lane_rx_por_n[0]),
    .afe_data    (lane_afe_data[0]),
    .afe_valid   (lane_afe_valid[0]),
    .cancel_data (lane_cancel_data[0]),
    .cancel_valid(lane_cancel_valid[0])
  );

  enc_lane u_lane1 (
    .tx_clk      (tx_clk_tree),
    .tx_rst_n    (tx_domain_rst_n),
    .tx_por_n    (tx_domain_por_n),
    .tx_sym      (lane_sym[1]),
    .tx_side     (lane_side[1]),
    .rtn_data    (rtn_data[1]),
    .rtn_valid   (rtn_valid[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .rx_clk      (rx_clk_tree[1]),
    .rx_rst_n    (lane_rx_rst_n[1]),
    .rx_por_n    (lane_rx_por_n[1]),
    .afe_data    (lane_afe_data[1]),
    .afe_valid   (lane_afe_valid[1]),
    .cancel_data (lane_cancel_data[1]),
    .cancel_valid(lane_cancel_valid[1])
  );

  enc_lane u_lane2 (
    .tx_clk      (tx_clk_tree),
    .tx_rst_n    (tx_domain_rst_n),
    .tx_por_n    (tx_domain_por_n),
    .tx_sym      (lane_sym[2]),
    .tx_side     (lane_side[2]),
    .rtn_data    (rtn_data[2]),
    .rtn_valid   (rtn_valid[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .rx_clk      (rx_clk_tree[2]),
    .rx_rst_n    (lane_rx_rst_n[2]),
    .rx_por_n    (lane_rx_por_n[2]),
    .afe_data    (lane_afe_data[2]),
    .afe_valid   (lane_afe_valid[2]),
    .cancel_data (lane_cancel_data[2]),
    .cancel_valid(lane_cancel_valid[2])
  );

  enc_lane u_lane3 (
    .tx_clk      (tx_clk_tree),
    .tx_rst_n    (tx_domain_rst_n),
    .tx_por_n    (tx_domain_por_n),
    .tx_sym      (lane_sym[3]),
    .tx_side     (lane_side[3]),
    .rtn_data    (rtn_data[3]),
    .rtn_valid   (rtn_valid[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .rx_clk      (rx_clk_tree[3]),
    .rx_rst_n    (lane_rx_rst_n[3]),
    .rx_por_n    (lane_rx_por_n[3]),
    .afe_data    (lane_afe_data[3]),
    .afe_valid   (lane_afe_valid[3]),
    .cancel_data (lane_cancel_data[3]),
    .cancel_valid(lane_cancel_valid[3])
  );

endmodule
