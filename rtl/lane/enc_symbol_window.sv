// Symbol window: the delay at which the symbols of the four pairs enter the FIR
//
// The AFE row reaches the FIR one cycle after the symbols of its own TX word,
// so a delay of three symbols gives the lags of release 1.1, and window_shift
// (-3 to 3) moves the echo and NEXT windows by that many symbols. Each pair's
// three new line entries are taken from its nine newest symbols, through a
// one-hot select that is registered beside lane_ctrl, so that no decode sits
// in front of the FIR's Booth controls. Symbols already in the lines keep
// their places when the shift changes, so a change repeats or skips symbols
// once rather than moving the coefficients.
module enc_symbol_window
  import enc_pkg::*;
(
  input  logic                 clk,
  input  logic                 run,
  input  logic [2:0]           window_shift_next,
  input  logic [SYM_WIDTH-1:0] symbols,
  output logic [SYM_WIDTH-1:0] window
);

  // Symbols of the last two TX words, cleared like the delay lines
  logic [SYM_WIDTH-1:0] previous;
  logic [SYM_WIDTH-1:0] earlier;

  always_ff @(posedge clk) begin
    if (!run) begin
      previous <= '0;
      earlier <= '0;
    end else begin
      previous <= symbols;
      earlier <= previous;
    end
  end

  // One-hot delay in symbols, 3 + window_shift, loaded with lane_ctrl. The
  // unused code -4 acts as -3.
  logic [6:0] select;

  always_ff @(posedge clk) begin
    case (window_shift_next)
      3'b100: select <= 7'b0000001;
      3'b101: select <= 7'b0000001;
      3'b110: select <= 7'b0000010;
      3'b111: select <= 7'b0000100;
      3'b000: select <= 7'b0001000;
      3'b001: select <= 7'b0010000;
      3'b010: select <= 7'b0100000;
      default: select <= 7'b1000000;
    endcase
  end

  // Entry d of a pair (0 newest) is symbol d + delay of its nine newest
  logic [3:0][8:0][3:0] newest;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int d = 0; d < 3; d++) begin
        newest[p][d] = symbols[12 * p + 4 * (2 - d) +: 4];
        newest[p][d + 3] = previous[12 * p + 4 * (2 - d) +: 4];
        newest[p][d + 6] = earlier[12 * p + 4 * (2 - d) +: 4];
      end
    end
  end

  always_comb begin
    window = '0;
    for (int p = 0; p < 4; p++) begin
      for (int d = 0; d < 3; d++) begin
        for (int delay = 0; delay < 7; delay++) begin
          window[12 * p + 4 * (2 - d) +: 4] |= {4{select[delay]}} & newest[p][d + delay];
        end
      end
    end
  end

endmodule
