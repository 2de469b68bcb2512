// Capture register and decode of the lanes' return words
module enc_return_capture
  import enc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [3:0][RTN_WIDTH-1:0]     rtn_data,
  input  logic [3:0]                    rtn_valid,
  output logic [3:0]                    lane_up,
  output logic [3:0]                    residual_valid,
  output logic [3:0][2:0]               residual_tag,
  output logic [3:0]                    residual_negative,
  output logic [3:0]                    residual_zero,
  output logic [3:0]                    response_valid,
  output logic [3:0]                    response_sequence,
  output logic [3:0]                    response_error,
  output logic [3:0][15:0]              response_data
);

  logic [3:0][RTN_WIDTH-1:0] word;
  logic [3:0]                word_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else begin
      word_valid <= rtn_valid;
    end
  end

  always_ff @(posedge clk) begin
    word <= rtn_data;
  end

  // Word fields
  // A word that was not written while both sides ran counts as rx_up 0.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [1:0] kind;

    assign kind = word[lane][29:28];
    assign lane_up[lane] = word_valid[lane] & word[lane][30];
    assign residual_valid[lane] = word_valid[lane] & (kind == RTN_RESIDUAL);
    assign residual_tag[lane] = word[lane][27:25];
    assign residual_negative[lane] = word[lane][24];
    assign residual_zero[lane] = (word[lane][24:0] == 25'd0);
    assign response_valid[lane] = word_valid[lane] & (kind == RTN_RESPONSE);
    assign response_sequence[lane] = word[lane][27];
    assign response_error[lane] = word[lane][26];
    assign response_data[lane] = word[lane][15:0];
  end

endmodule
