// Signed 16 x 11 product as two carry-save rows, modulo 2^32
module enc_tail_mult (
  input  logic [15:0] coefficient,
  input  logic [10:0] decimated,
  output logic [31:0] sum_row,
  output logic [31:0] carry_row
);

  // One 16-bit row per multiplier bit. The sign bit weighs -2^10, so its row
  // holds the inverted coefficient and the missing +2^10 goes in separately.
  // Rows are not sign-extended: each row's top bit is inverted and the
  // constant that this leaves (minus 2^15 per row) is added once, which saves
  // the full adders of the extension bits.
  localparam logic [31:0] EXTENSION = 32'hFC00_8000;

  logic [11:0][31:0] rows;

  for (genvar bit_index = 0; bit_index < 11; bit_index++) begin : g_row
    logic [15:0] partial;

    if (bit_index < 10) begin : g_plain
      assign partial = decimated[bit_index] ? coefficient : 16'd0;
    end else begin : g_sign
      assign partial = decimated[bit_index] ? ~coefficient : 16'd0;
    end

    assign rows[bit_index] = 32'({~partial[15], partial[14:0]}) << bit_index;
  end

  assign rows[11] = EXTENSION | (32'(decimated[10]) << 10);

  enc_csa_reduce #(
    .ROWS (12),
    .WIDTH(32)
  ) u_reduce (
    .rows     (rows),
    .sum_row  (sum_row),
    .carry_row(carry_row)
  );

endmodule
