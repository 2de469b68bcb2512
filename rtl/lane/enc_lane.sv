// Lane partition: TX FIFO, short FIR with LMS, recombination, decimation, return FIFO
//
// One lane serves one pair. Symbols of all four pairs cross from tx_clk
// through the TX FIFO, the FIR cancels echo and NEXT against three AFE
// samples a cycle, and block residuals and register responses go back
// through the return FIFO. Every pin meets a register inside the lane.
module enc_lane
  import enc_pkg::*;
#(
  parameter int ECHO_TAPS = 8
) (
  input  logic                    tx_clk,
  input  logic                    tx_rst_n,
  input  logic                    tx_por_n,
  input  logic [SYM_WIDTH-1:0]    tx_sym,
  input  logic [SIDE_WIDTH-1:0]   tx_side,
  output logic [RTN_WIDTH-1:0]    rtn_data,
  output logic                    rtn_valid,
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out,
  input  logic                    rx_clk,
  input  logic                    rx_rst_n,
  input  logic                    rx_por_n,
  input  logic [AFE_WIDTH-1:0]    afe_data,
  input  logic                    afe_valid,
  output logic [CANCEL_WIDTH-1:0] cancel_data,
  output logic                    cancel_valid
);

  localparam int TAPS = ECHO_TAPS + 12;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_unused = scan_in;

  // tx resets
  logic tx_run;
  logic tx_run_delayed;
  logic tx_por_run;

  always_ff @(posedge tx_clk) begin
    tx_run <= tx_rst_n;
    tx_run_delayed <= tx_run;
    tx_por_run <= tx_por_n;
  end

  // The word on tx_sym left the top's port register two edges ago, so it is
  // valid only when the tx domain was out of reset at both of the last two
  // edges, that is, when both the port and the distribution register ran.
  logic tx_word_valid;

  assign tx_word_valid = tx_run && tx_run_delayed;

  // rx resets and AFE input register
  logic rx_run;
  logic rx_por_run;
  logic [AFE_WIDTH-1:0] afe_word;
  logic afe_word_valid;

  always_ff @(posedge rx_clk) begin
    rx_run <= rx_rst_n;
    rx_por_run <= rx_por_n;
  end

  always_ff @(posedge rx_clk) begin
    afe_word <= afe_data;
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_run) begin
      afe_word_valid <= 1'b0;
    end else begin
      afe_word_valid <= afe_valid;
    end
  end

  // TX FIFO
  logic read_valid;
  logic [SYM_WIDTH-1:0] read_sym;
  logic [SIDE_WIDTH-1:0] read_side;
  logic tx_aligned;

  enc_tx_fifo u_tx_fifo (
    .tx_clk       (tx_clk),
    .tx_por_n     (tx_por_run),
    .tx_word_valid(tx_word_valid),
    .tx_sym       (tx_sym),
    .tx_side      (tx_side),
    .test_enable  (scan_en),
    .rx_clk       (rx_clk),
    .rx_por_n     (rx_por_run),
    .rx_run       (rx_run),
    .read_valid   (read_valid),
    .read_sym     (read_sym),
    .read_side    (read_side),
    .read_aligned (tx_aligned)
  );

  // Recombination
  logic [2:0][20:0] afe_minus_tail;
  logic cycle_valid;
  logic block_start;
  logic [2:0] block_tag;

  enc_recombine u_recombine (
    .clk           (rx_clk),
    .run           (rx_run),
    .test_enable   (scan_en),
    .word_valid    (read_valid),
    .side_kind     (read_side[27:26]),
    .side_payload  (read_side[19:0]),
    .afe_data      (afe_word),
    .afe_valid     (afe_word_valid),
    .afe_minus_tail(afe_minus_tail),
    .cycle_valid   (cycle_valid),
    .block_start   (block_start),
    .block_tag     (block_tag)
  );

  // The row waits one cycle, so that the symbol window can reach three
  // symbols past the row's own TX word and hold a drift of the rx phase to
  // earlier lags
  logic [2:0][20:0] row_late;
  logic row_valid_late;
  logic block_start_late;
  logic [2:0] block_tag_late;

  always_ff @(posedge rx_clk) begin
    row_late <= afe_minus_tail;
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_run) begin
      row_valid_late <= 1'b0;
      block_start_late <= 1'b0;
      block_tag_late <= '0;
    end else begin
      row_valid_late <= cycle_valid;
      block_start_late <= block_start;
      block_tag_late <= block_tag;
    end
  end

  // Symbol window
  logic [2:0] window_shift_next;
  logic [SYM_WIDTH-1:0] window_sym;

  enc_symbol_window u_symbol_window (
    .clk         (rx_clk),
    .run         (rx_run),
    .window_shift_next(window_shift_next),
    .symbols     (read_sym),
    .window      (window_sym)
  );

  // Short FIR and its LMS
  logic [TAPS-1:0][15:0] coefficients;
  logic [ECHO_TAPS+7:0][3:0] echo_line;
  logic [2:0][11:0][3:0] next_line;
  logic [2:0] residual_positive;
  logic [2:0] residual_negative;
  logic residual_valid;
  logic [1:0] forming_offset;
  logic adapt_enable_next;
  logic [2:0] mu_next;
  logic [1:0] next_offset;
  logic [1:0] next_offset_next;
  logic [TAPS-1:0] write_select;
  logic [15:0] write_data;

  enc_short_fir #(
    .ECHO_TAPS(ECHO_TAPS)
  ) u_short_fir (
    .clk            (rx_clk),
    .run            (rx_run),
    .symbols        (window_sym),
    .afe_minus_tail (row_late),
    .cycle_valid    (row_valid_late),
    .next_offset    (next_offset),
    .next_offset_next(next_offset_next),
    .coefficients   (coefficients),
    .echo_line      (echo_line),
    .next_line      (next_line),
    .residual_positive(residual_positive),
    .residual_negative(residual_negative),
    .residual_valid (residual_valid),
    .forming_offset (forming_offset),
    .cancel_data    (cancel_data),
    .cancel_valid   (cancel_valid)
  );

  enc_short_lms #(
    .ECHO_TAPS(ECHO_TAPS)
  ) u_short_lms (
    .clk            (rx_clk),
    .run            (rx_run),
    .residual_positive(residual_positive),
    .residual_negative(residual_negative),
    .residual_valid (residual_valid),
    .forming_offset (forming_offset),
    .echo_line      (echo_line),
    .next_line      (next_line),
    .adapt_enable_next(adapt_enable_next),
    .mu_next        (mu_next),
    .write_select   (write_select),
    .write_data     (write_data),
    .coefficients   (coefficients)
  );

  // Block residual
  logic residual_ready;
  logic [2:0] residual_tag;
  logic [24:0] block_residual;

  enc_decimate u_decimate (
    .clk           (rx_clk),
    .run           (rx_run),
    .test_enable   (scan_en),
    .block_start   (block_start_late),
    .block_tag     (block_tag_late),
    .cancel_data   (cancel_data),
    .cancel_valid  (cancel_valid),
    .residual_ready(residual_ready),
    .residual_tag  (residual_tag),
    .block_residual(block_residual)
  );

  // Lane registers
  logic return_aligned;
  logic return_aligned_synced;
  logic [RTN_WIDTH-1:0] return_word;

  enc_sync u_return_aligned_sync (
    .clk     (rx_clk),
    .data_in (return_aligned),
    .data_out(return_aligned_synced)
  );

  enc_lane_regs #(
    .ECHO_TAPS(ECHO_TAPS)
  ) u_lane_regs (
    .clk           (rx_clk),
    .run           (rx_run),
    .test_enable   (scan_en),
    .word_valid    (read_valid),
    .side          (read_side),
    .coefficients  (coefficients),
    .tx_aligned    (tx_aligned),
    .return_aligned(return_aligned_synced),
    .residual_ready(residual_ready),
    .residual_tag  (residual_tag),
    .block_residual(block_residual),
    .write_select  (write_select),
    .write_data    (write_data),
    .adapt_enable_next(adapt_enable_next),
    .mu_next       (mu_next),
    .next_offset   (next_offset),
    .next_offset_next(next_offset_next),
    .window_shift_next(window_shift_next),
    .return_word   (return_word)
  );

  // Return FIFO
  enc_return_fifo u_return_fifo (
    .rx_clk      (rx_clk),
    .rx_por_n    (rx_por_run),
    .return_word (return_word),
    .test_enable (scan_en),
    .tx_clk      (tx_clk),
    .tx_por_n    (tx_por_run),
    .tx_run      (tx_run),
    .rtn_data    (rtn_data),
    .rtn_valid   (rtn_valid),
    .read_aligned(return_aligned)
  );

endmodule
