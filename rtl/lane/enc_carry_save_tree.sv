// Wallace tree of 3:2 compressors, reducing ROWS rows to a sum and carry row
module enc_carry_save_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Each level turns every full group of three rows into two
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [COUNT-1:0][WIDTH-1:0] row;

    if (level == 0) begin : g_input
      assign row = rows;
    end else begin : g_compress
      localparam int INPUTS = rows_after(level - 1);
      localparam int GROUPS = INPUTS / 3;

      always_comb begin
        for (int group = 0; group < GROUPS; group++) begin
          logic [WIDTH-1:0] a;
          logic [WIDTH-1:0] b;
          logic [WIDTH-1:0] c;
          a = g_level[level - 1].row[3 * group];
          b = g_level[level - 1].row[3 * group + 1];
          c = g_level[level - 1].row[3 * group + 2];
          row[2 * group] = a ^ b ^ c;
          row[2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
        end
        for (int rest = 3 * GROUPS; rest < INPUTS; rest++) begin
          row[rest - GROUPS] = g_level[level - 1].row[rest];
        end
      end
    end
  end

  if (ROWS == 1) begin : g_single
    assign sum = rows[0];
    assign carry = '0;
  end else begin : g_pair
    assign sum = g_level[LEVELS].row[0];
    assign carry = g_level[LEVELS].row[1];
  end

endmodule
