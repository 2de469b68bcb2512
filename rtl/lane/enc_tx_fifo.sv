// TX FIFO, symbols and sideband from tx_clk into rx_clk
module enc_tx_fifo
  import enc_pkg::*;
(
  input  logic                  tx_clk,
  input  logic                  tx_por_n,
  input  logic                  tx_word_valid,
  input  logic [SYM_WIDTH-1:0]  tx_sym,
  input  logic [SIDE_WIDTH-1:0] tx_side,
  input  logic                  test_enable,
  input  logic                  rx_clk,
  input  logic                  rx_por_n,
  input  logic                  rx_run,
  output logic                  read_valid,
  output logic [SYM_WIDTH-1:0]  read_sym,
  output logic [SIDE_WIDTH-1:0] read_side,
  output logic                  read_aligned
);

  localparam int WORD_WIDTH = 1 + SYM_WIDTH + SIDE_WIDTH;

  logic [WORD_WIDTH-1:0] write_word;
  logic [WORD_WIDTH-1:0] read_word;

  // Words of a tx domain in reset go in as zero, so symbols read as code 0
  assign write_word = tx_word_valid ? {1'b1, tx_sym, tx_side} : '0;

  enc_meso_fifo #(
    .WIDTH(WORD_WIDTH)
  ) u_fifo (
    .write_clk   (tx_clk),
    .write_por_n (tx_por_n),
    .test_enable (test_enable),
    .write_data  (write_word),
    .read_clk    (rx_clk),
    .read_por_n  (rx_por_n),
    .read_run    (rx_run),
    .read_data   (read_word),
    .read_aligned(read_aligned)
  );

  assign {read_valid, read_sym, read_side} = read_word;

endmodule
