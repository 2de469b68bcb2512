// Short FIR: echo taps on the own pair and 4-tap NEXT filters on the other three
//
// Each cycle takes three symbols per pair into the delay lines and forms
// three residuals s = (64 a - T) - sum c L. We write a level as
// L = 2 (a - 8) + 1, so every product is a 4-bit signed multiply with two
// Booth rows, and the plain sum of the coefficients, shared by the three
// samples, adds the odd part. The Booth digit controls are registered with
// the symbols, stage 1 forms the rows from them and the coefficients and
// reduces them to three carry-save pairs per sample, stage 2 adds the pairs
// and the coefficient sum into the residual register, and the output
// register holds the cancelled samples.
module enc_short_fir
  import enc_pkg::*;
#(
  parameter int ECHO_TAPS = 8
) (
  input  logic                                    clk,
  input  logic                                    run,
  input  logic [SYM_WIDTH-1:0]                    symbols,
  input  logic [2:0][20:0]                        afe_minus_tail,
  input  logic                                    cycle_valid,
  input  logic [1:0]                              next_offset,
  input  logic [1:0]                              next_offset_next,
  input  logic [ECHO_TAPS+11:0][15:0]             coefficients,
  output logic [ECHO_TAPS+7:0][3:0]               echo_line,
  output logic [2:0][11:0][3:0]                   next_line,
  output logic [2:0]                              residual_positive,
  output logic [2:0]                              residual_negative,
  output logic                                    residual_valid,
  output logic [1:0]                              forming_offset,
  output logic [CANCEL_WIDTH-1:0]                 cancel_data,
  output logic                                    cancel_valid
);

  // The lines reach further back than the FIR needs, because the gradient
  // two cycles later uses the symbols of the same products. The LMS takes
  // the NEXT symbols one edge early, so those lines are three shorter.
  localparam int TAPS = ECHO_TAPS + 12;
  localparam int ECHO_LENGTH = ECHO_TAPS + 8;
  localparam int NEXT_LENGTH = 12;
  localparam int GROUPS = 3;
  localparam int GROUP_TAPS = (TAPS + GROUPS - 1) / GROUPS;
  localparam int GROUP_ROWS = 2 * GROUP_TAPS + 1;

  // Delay lines, entry 0 is the newest symbol
  logic [ECHO_LENGTH-1:0][3:0] echo_line_next;
  logic [2:0][NEXT_LENGTH-1:0][3:0] next_line_next;

  always_comb begin
    if (!run) begin
      echo_line_next = '0;
      next_line_next = '0;
    end else begin
      for (int d = 0; d < 3; d++) begin
        echo_line_next[d] = symbols[4 * (2 - d) +: 4];
      end
      for (int d = 3; d < ECHO_LENGTH; d++) begin
        echo_line_next[d] = echo_line[d - 3];
      end
      for (int q = 0; q < 3; q++) begin
        for (int d = 0; d < 3; d++) begin
          next_line_next[q][d] = symbols[12 * (q + 1) + 4 * (2 - d) +: 4];
        end
        for (int d = 3; d < NEXT_LENGTH; d++) begin
          next_line_next[q][d] = next_line[q][d - 3];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    echo_line <= echo_line_next;
    next_line <= next_line_next;
  end

  // Booth digits of a - 8, negated so that every row adds into -sum c (a - 8).
  // A negated row is the complement of its magnitude and still lacks a +1.
  // That of digit 0 fills the free LSB of the digit 1 row, and those of
  // digit 1 are counted and enter the tree as one more row.
  typedef struct packed {
    logic flip;
    logic doubled;
    logic single;
  } booth_control_t;

  function automatic booth_control_t booth_control(input logic [2:0] bits);
    booth_control_t control;
    control.flip = !bits[2] && (bits[1] || bits[0]);
    control.doubled = bits == 3'b100 || bits == 3'b011;
    control.single = bits[1] ^ bits[0];
    return control;
  endfunction

  function automatic logic [16:0] booth_row(input logic [15:0] coefficient, input booth_control_t control);
    logic [16:0] magnitude;
    magnitude = ({17{control.single}} & 17'(signed'(coefficient)))
              | ({17{control.doubled}} & (17'(signed'(coefficient)) << 1));
    return {17{control.flip}} ^ magnitude;
  endfunction

  // Booth controls of the coming cycle, decoded from the symbols that the
  // next edge loads and the offset that lane_ctrl holds after it
  logic [3:0] centered [3][TAPS];
  booth_control_t [2:0][TAPS-1:0] low_control_next;
  booth_control_t [2:0][TAPS-1:0] high_control_next;
  logic [2:0][TAPS-1:0][4:0] flip_rows;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int t = 0; t < ECHO_TAPS; t++) begin
        centered[i][t] = {~echo_line_next[2 - i + t][3], echo_line_next[2 - i + t][2:0]};
      end
      for (int q = 0; q < 3; q++) begin
        for (int t = 0; t < 4; t++) begin
          logic [3:0] code;
          code = next_line_next[q][2 - i + t + int'(next_offset_next)];
          centered[i][ECHO_TAPS + 4 * q + t] = {~code[3], code[2:0]};
        end
      end
    end

    for (int i = 0; i < 3; i++) begin
      for (int f = 0; f < TAPS; f++) begin
        low_control_next[i][f] = booth_control({centered[i][f][1:0], 1'b0});
        high_control_next[i][f] = booth_control(centered[i][f][3:1]);
        flip_rows[i][f] = 5'(high_control_next[i][f].flip);
      end
    end
  end

  // At most 28 flips, so five bits hold the count exactly
  logic [2:0][4:0] flip_count_next;

  for (genvar i = 0; i < 3; i++) begin : g_flips
    logic [4:0] flip_sum;
    logic [4:0] flip_carry;

    enc_carry_save_tree #(
      .ROWS (TAPS),
      .WIDTH(5)
    ) u_flips (
      .rows (flip_rows[i]),
      .sum  (flip_sum),
      .carry(flip_carry)
    );

    assign flip_count_next[i] = flip_sum + flip_carry;
  end

  booth_control_t [2:0][TAPS-1:0] low_control;
  booth_control_t [2:0][TAPS-1:0] high_control;
  logic [2:0][4:0] flip_count;

  always_ff @(posedge clk) begin
    low_control <= low_control_next;
    high_control <= high_control_next;
    flip_count <= flip_count_next;
  end

  // Stage 1, Booth rows of the registered coefficients and three carry-save
  // trees per sample over them at the weight of s. The first tree also takes
  // the AFE-minus-tail row, the second the digit 1 flips.
  logic [2:0][TAPS-1:0][16:0] low_row;
  logic [2:0][TAPS-1:0][16:0] high_row;
  logic [2:0][GROUPS-1:0][GROUP_ROWS-1:0][26:0] product_rows;

  always_comb begin
    product_rows = '0;
    for (int i = 0; i < 3; i++) begin
      for (int f = 0; f < TAPS; f++) begin
        low_row[i][f] = booth_row(coefficients[f], low_control[i][f]);
        high_row[i][f] = booth_row(coefficients[f], high_control[i][f]);
        product_rows[i][f / GROUP_TAPS][2 * (f % GROUP_TAPS)] = 27'(signed'(low_row[i][f])) << 1;
        product_rows[i][f / GROUP_TAPS][2 * (f % GROUP_TAPS) + 1] = (27'(signed'(high_row[i][f])) << 3) | (27'(low_control[i][f].flip) << 1);
      end
      product_rows[i][0][GROUP_ROWS - 1] = 27'(signed'(afe_minus_tail[i]));
      product_rows[i][1][GROUP_ROWS - 1] = 27'(flip_count[i]) << 3;
    end
  end

  logic [2:0][GROUPS-1:0][26:0] group_sum;
  logic [2:0][GROUPS-1:0][26:0] group_carry;

  for (genvar i = 0; i < 3; i++) begin : g_sample
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      enc_carry_save_tree #(
        .ROWS (GROUP_ROWS),
        .WIDTH(27)
      ) u_products (
        .rows (product_rows[i][g]),
        .sum  (group_sum[i][g]),
        .carry(group_carry[i][g])
      );
    end
  end

  // Minus the coefficient sum, as the complements plus one per coefficient
  logic [TAPS:0][26:0] coefficient_rows;
  logic [26:0] coefficient_sum;
  logic [26:0] coefficient_carry;

  always_comb begin
    for (int f = 0; f < TAPS; f++) begin
      coefficient_rows[f] = ~27'(signed'(coefficients[f]));
    end
    coefficient_rows[TAPS] = 27'(TAPS);
  end

  enc_carry_save_tree #(
    .ROWS (TAPS + 1),
    .WIDTH(27)
  ) u_coefficients (
    .rows (coefficient_rows),
    .sum  (coefficient_sum),
    .carry(coefficient_carry)
  );

  logic [2:0][GROUPS-1:0][26:0] group_sum_q;
  logic [2:0][GROUPS-1:0][26:0] group_carry_q;
  logic [26:0] coefficient_sum_q;
  logic [26:0] coefficient_carry_q;
  logic stage1_valid;
  logic [1:0] stage1_offset;

  assign forming_offset = stage1_offset;

  always_ff @(posedge clk) begin
    group_sum_q <= group_sum;
    group_carry_q <= group_carry;
    coefficient_sum_q <= coefficient_sum;
    coefficient_carry_q <= coefficient_carry;
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      stage1_valid <= 1'b0;
      stage1_offset <= '0;
    end else begin
      stage1_valid <= cycle_valid;
      stage1_offset <= next_offset;
    end
  end

  // Stage 2, s = (64 a - T) - sum c L from the group pairs and the
  // coefficient pair
  localparam int FINAL_ROWS = 2 * GROUPS + 2;

  logic [2:0][FINAL_ROWS-1:0][26:0] final_rows;
  logic [2:0][26:0] final_sum;
  logic [2:0][26:0] final_carry;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int g = 0; g < GROUPS; g++) begin
        final_rows[i][2 * g] = group_sum_q[i][g];
        final_rows[i][2 * g + 1] = group_carry_q[i][g];
      end
      final_rows[i][2 * GROUPS] = coefficient_sum_q;
      final_rows[i][2 * GROUPS + 1] = coefficient_carry_q;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_final
    enc_carry_save_tree #(
      .ROWS (FINAL_ROWS),
      .WIDTH(27)
    ) u_final (
      .rows (final_rows[i]),
      .sum  (final_sum[i]),
      .carry(final_carry[i])
    );
  end

  // Residual register. The signs of e = s >>> 4 are decoded after it, in
  // the gradient stage, and e is zero for s from 0 to 15. Bits 25:4 are
  // also registered as six nonzero flags, so that the decode there is short.
  logic [2:0][26:0] total;
  logic [2:0][26:0] residual;
  logic [2:0][5:0] residual_nonzero;

  for (genvar i = 0; i < 3; i++) begin : g_total
    enc_prefix_adder #(
      .WIDTH(27)
    ) u_total (
      .a       (final_sum[i]),
      .b       (final_carry[i]),
      .carry_in(1'b0),
      .sum     (total[i])
    );
  end

  always_ff @(posedge clk) begin
    residual <= total;
    for (int i = 0; i < 3; i++) begin
      for (int g = 0; g < 5; g++) begin
        residual_nonzero[i][g] <= total[i][4 * g + 4 +: 4] != '0;
      end
      residual_nonzero[i][5] <= total[i][25:24] != '0;
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      residual_negative[i] = residual[i][26];
      residual_positive[i] = !residual[i][26] && residual_nonzero[i] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      residual_valid <= 1'b0;
    end else begin
      residual_valid <= stage1_valid;
    end
  end

  // Output register, e = s >>> 4 saturated to 12 bits
  logic [CANCEL_WIDTH-1:0] cancelled;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic signed [22:0] scaled;
      scaled = 23'(signed'(residual[i]) >>> 4);
      if (scaled > 23'sd2047) begin
        cancelled[12 * i +: 12] = 12'h7ff;
      end else if (scaled < -23'sd2048) begin
        cancelled[12 * i +: 12] = 12'h800;
      end else begin
        cancelled[12 * i +: 12] = scaled[11:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!run || !residual_valid) begin
      cancel_data <= '0;
      cancel_valid <= 1'b0;
    end else begin
      cancel_data <= cancelled;
      cancel_valid <= 1'b1;
    end
  end

endmodule
