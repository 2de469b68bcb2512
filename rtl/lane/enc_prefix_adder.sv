// Kogge-Stone adder, sum = a + b + carry_in modulo 2^WIDTH, for WIDTH of 2 or more
module enc_prefix_adder #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  function automatic int level_count();
    int levels;
    levels = 0;
    while ((1 << levels) < WIDTH) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Generate and propagate over ever longer spans, with the carry-in joined at bit 0
  logic [LEVELS:0][WIDTH-1:0] generate_bits;
  logic [LEVELS-1:0][WIDTH-1:0] propagate_bits;

  assign generate_bits[0] = {a[WIDTH-1:1] & b[WIDTH-1:1], (a[0] & b[0]) | ((a[0] ^ b[0]) & carry_in)};
  assign propagate_bits[0] = a ^ b;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar j = 0; j < WIDTH; j++) begin : g_bit
      if (j >= SPAN) begin : g_merge
        assign generate_bits[level + 1][j] = generate_bits[level][j] | (propagate_bits[level][j] & generate_bits[level][j - SPAN]);
      end else begin : g_pass
        assign generate_bits[level + 1][j] = generate_bits[level][j];
      end

      if (level + 1 < LEVELS && j >= SPAN) begin : g_span
        assign propagate_bits[level + 1][j] = propagate_bits[level][j] & propagate_bits[level][j - SPAN];
      end else if (level + 1 < LEVELS) begin : g_keep
        assign propagate_bits[level + 1][j] = propagate_bits[level][j];
      end
    end
  end

  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], carry_in};

endmodule
