// Return FIFO, return words from rx_clk into tx_clk
module enc_return_fifo
  import enc_pkg::*;
(
  input  logic                 rx_clk,
  input  logic                 rx_por_n,
  input  logic [RTN_WIDTH-1:0] return_word,
  input  logic                 test_enable,
  input  logic                 tx_clk,
  input  logic                 tx_por_n,
  input  logic                 tx_run,
  output logic [RTN_WIDTH-1:0] rtn_data,
  output logic                 rtn_valid,
  output logic                 read_aligned
);

  localparam int WORD_WIDTH = 1 + RTN_WIDTH;

  logic [WORD_WIDTH-1:0] write_word;
  logic [WORD_WIDTH-1:0] read_word;

  // A word written during an rx reset stays valid and carries rx_up 0 in its
  // return word, so the top can see that the lane is down. Only words from
  // before the end of power-on reset are marked invalid.
  assign write_word = rx_por_n ? {1'b1, return_word} : '0;

  enc_meso_fifo #(
    .WIDTH(WORD_WIDTH)
  ) u_fifo (
    .write_clk   (rx_clk),
    .write_por_n (rx_por_n),
    .test_enable (test_enable),
    .write_data  (write_word),
    .read_clk    (tx_clk),
    .read_por_n  (tx_por_n),
    .read_run    (tx_run),
    .read_data   (read_word),
    .read_aligned(read_aligned)
  );

  // The read register drives the pins directly
  assign {rtn_valid, rtn_data} = read_word;

endmodule
