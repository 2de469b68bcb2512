// Sum of the 48 TX levels of each block, per pair
module enc_tx_decimate (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [47:0]       tx_word,
  input  logic [3:0]        slot,
  output logic [3:0][10:0]  block_sum
);

  // We add codes (0 to 15) and turn the sum into levels once per block:
  // the sum of 48 levels 2a - 15 is twice the code sum less 720.
  logic [3:0][9:0] code_sum;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic [5:0] word_sum;

    assign word_sum = 6'(tx_word[12*pair +: 4])
                    + 6'(tx_word[12*pair + 4 +: 4])
                    + 6'(tx_word[12*pair + 8 +: 4]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        code_sum[pair] <= '0;
      end else if (slot == 4'd0) begin
        code_sum[pair] <= 10'(word_sum);
      end else begin
        code_sum[pair] <= code_sum[pair] + 10'(word_sum);
      end
    end

    assign block_sum[pair] = 11'({code_sum[pair], 1'b0}) - 11'd720;
  end

endmodule
