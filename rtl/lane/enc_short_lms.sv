// Sign-error LMS of the short-FIR coefficients
//
// Every coefficient has a 24-bit accumulator whose upper 16 bits feed the
// FIR. The gradient register takes the sign of each residual times the
// symbols that formed it, which by then sit nine places down the delay
// lines, shifted by mu and summed over the three samples, or zero when
// the cycle does not adapt or the lane is in reset, so that no update
// from before a reset reaches the cleared accumulators. The accumulator
// adds it at the next edge, so the loop is residual, gradient,
// accumulator, FIR stage 1, residual. A management write replaces that
// edge's update.
module enc_short_lms #(
  parameter int ECHO_TAPS = 8
) (
  input  logic                        clk,
  input  logic                        run,
  input  logic [2:0]                  residual_positive,
  input  logic [2:0]                  residual_negative,
  input  logic                        residual_valid,
  input  logic [1:0]                  forming_offset,
  input  logic [ECHO_TAPS+7:0][3:0]   echo_line,
  input  logic [2:0][11:0][3:0]       next_line,
  input  logic                        adapt_enable_next,
  input  logic [2:0]                  mu_next,
  input  logic [ECHO_TAPS+11:0]       write_select,
  input  logic [15:0]                 write_data,
  output logic [ECHO_TAPS+11:0][15:0] coefficients
);

  localparam int TAPS = ECHO_TAPS + 12;

  // Level 2 a - 15 as a 5-bit value. The level of the complemented code is
  // the negated level, so both signs come without an adder.
  function automatic logic [4:0] level(input logic [3:0] code);
    return {~code[3], code[2:0], 1'b1};
  endfunction

  // NEXT symbols of the next gradient, taken at the edge that registers its
  // residual. This keeps the offset select out of the gradient path.
  logic [2:0][3:0][2:0][3:0] next_code;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 3; q++) begin
      for (int t = 0; t < 4; t++) begin
        for (int i = 0; i < 3; i++) begin
          next_code[q][t][i] <= next_line[q][5 - i + t + int'(forming_offset)];
        end
      end
    end
  end

  // Gradient terms. The levels are shifted by mu before the residual signs
  // arrive, and mu and adapt enable are the values that lane_ctrl holds when
  // the accumulator takes the gradient.
  logic [TAPS-1:0][2:0][13:0] rising_term;
  logic [TAPS-1:0][2:0][13:0] falling_term;
  logic [2:0] take_rising;
  logic [2:0] take_falling;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int f = 0; f < TAPS; f++) begin
        logic [3:0] code;
        if (f < ECHO_TAPS) begin
          code = echo_line[8 - i + f];
        end else begin
          code = next_code[(f - ECHO_TAPS) / 4][(f - ECHO_TAPS) % 4][i];
        end
        rising_term[f][i] = 14'(signed'(level(code))) << mu_next;
        falling_term[f][i] = 14'(signed'(level(~code))) << mu_next;
      end
      take_rising[i] = run && adapt_enable_next && residual_valid && residual_positive[i];
      take_falling[i] = run && adapt_enable_next && residual_valid && residual_negative[i];
    end
  end

  // Gradient, sum of sgn(e) L << mu over the three samples (-5760 to 5760)
  logic [TAPS-1:0][13:0] gradient_next;
  logic [TAPS-1:0][13:0] gradient;

  for (genvar f = 0; f < TAPS; f++) begin : g_gradient
    logic [2:0][13:0] term;
    logic [13:0] term_sum;
    logic [13:0] term_carry;

    always_comb begin
      for (int i = 0; i < 3; i++) begin
        term[i] = ({14{take_rising[i]}} & rising_term[f][i])
                | ({14{take_falling[i]}} & falling_term[f][i]);
      end
    end

    enc_carry_save_tree #(
      .ROWS (3),
      .WIDTH(14)
    ) u_terms (
      .rows (term),
      .sum  (term_sum),
      .carry(term_carry)
    );

    enc_prefix_adder #(
      .WIDTH(14)
    ) u_sum (
      .a       (term_sum),
      .b       (term_carry),
      .carry_in(1'b0),
      .sum     (gradient_next[f])
    );
  end

  always_ff @(posedge clk) begin
    gradient <= gradient_next;
  end

  // Accumulator update with saturation
  logic signed [23:0] accumulator [TAPS];
  logic [TAPS-1:0][23:0] accumulator_next;

  for (genvar f = 0; f < TAPS; f++) begin : g_tap
    logic [24:0] total;
    logic [23:0] updated;

    enc_prefix_adder #(
      .WIDTH(25)
    ) u_total (
      .a       (25'(accumulator[f])),
      .b       (25'(signed'(gradient[f]))),
      .carry_in(1'b0),
      .sum     (total)
    );

    always_comb begin
      if (total[24] != total[23]) begin
        updated = total[24] ? 24'h800000 : 24'h7fffff;
      end else begin
        updated = total[23:0];
      end

      if (!run) begin
        accumulator_next[f] = '0;
      end else if (write_select[f]) begin
        accumulator_next[f] = {write_data, 8'b0};
      end else begin
        accumulator_next[f] = updated;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < TAPS; f++) begin
      accumulator[f] <= accumulator_next[f];
    end
  end

  always_comb begin
    for (int f = 0; f < TAPS; f++) begin
      coefficients[f] = accumulator[f][23:8];
    end
  end

endmodule
