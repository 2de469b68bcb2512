// Carry-save reduction of several rows to two, modulo 2^WIDTH
module enc_csa_reduce #(
  parameter int ROWS = 4,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum_row,
  output logic [WIDTH-1:0]           carry_row
);

  // Each level turns every group of three rows into two with full adders
  // and passes the rest through, so n rows become 2(n/3) + n mod 3.
  function automatic int rows_after(input int count, input int levels);
    int result;
    result = count;
    for (int level = 0; level < levels; level++) begin
      if (result > 2) begin
        result = (result / 3) * 2 + result % 3;
      end
    end
    return result;
  endfunction

  function automatic int level_count(input int count);
    int levels;
    levels = 0;
    while (rows_after(count, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] stage;

  assign stage[0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(ROWS, level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = stage[level][3*group];
      assign b = stage[level][3*group + 1];
      assign c = stage[level][3*group + 2];
      assign stage[level + 1][2*group] = a ^ b ^ c;
      assign stage[level + 1][2*group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar row = 2*GROUPS; row < ROWS; row++) begin : g_pass
      if (row < COUNT - GROUPS) begin : g_row
        assign stage[level + 1][row] = stage[level][row + GROUPS];
      end else begin : g_unused
        assign stage[level + 1][row] = '0;
      end
    end
  end

  assign sum_row = stage[LEVELS][0];
  assign carry_row = stage[LEVELS][1];

endmodule
