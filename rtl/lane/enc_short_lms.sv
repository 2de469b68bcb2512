// Sign-error LMS of the short-FIR coefficients
//
// Every coefficient has a 24-bit accumulator whose upper 16 bits feed the
// FIR. The update at an edge uses the residual registered at the edge
// before and the symbols that formed it, which by then sit nine places
// further down the delay lines. Loop: residual, accumulator, FIR stage 1,
// residual. A management write replaces that edge's update.
module enc_short_lms #(
  parameter int ECHO_TAPS = 12
) (
  input  logic                        clk,
  input  logic                        run,
  input  logic [2:0]                  residual_positive,
  input  logic [2:0]                  residual_negative,
  input  logic                        residual_valid,
  input  logic [1:0]                  forming_offset,
  input  logic [ECHO_TAPS+7:0][3:0]   echo_line,
  input  logic [2:0][11:0][3:0]       next_line,
  input  logic                        adapt_enable,
  input  logic [2:0]                  mu,
  input  logic [ECHO_TAPS+11:0]       write_select,
  input  logic [15:0]                 write_data,
  output logic [ECHO_TAPS+11:0][15:0] coefficients
);

  localparam int TAPS = ECHO_TAPS + 12;

  // Level 2 a - 15 shifted by mu. The level of the complemented code is the
  // negated level, so both signs come without an adder.
  function automatic logic [24:0] shifted_level(input logic [3:0] code, input logic [2:0] shift);
    return 25'(signed'({~code[3], code[2:0], 1'b1})) << shift;
  endfunction

  // NEXT symbols of the next update, taken at the edge that registers its
  // residual. This keeps the offset select out of the update path.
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

  // Step rows sgn(e) L << mu of each coefficient's three products
  logic [TAPS-1:0][2:0][24:0] step;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int f = 0; f < TAPS; f++) begin
        logic [3:0] code;
        if (f < ECHO_TAPS) begin
          code = echo_line[8 - i + f];
        end else begin
          code = next_code[(f - ECHO_TAPS) / 4][(f - ECHO_TAPS) % 4][i];
        end
        if (residual_negative[i]) begin
          step[f][i] = shifted_level(~code, mu);
        end else if (residual_positive[i]) begin
          step[f][i] = shifted_level(code, mu);
        end else begin
          step[f][i] = '0;
        end
      end
    end
  end

  // Accumulator update with saturation
  logic signed [23:0] accumulator [TAPS];
  logic [TAPS-1:0][23:0] updated;

  for (genvar f = 0; f < TAPS; f++) begin : g_tap
    logic [3:0][24:0] rows;
    logic [24:0] row_sum;
    logic [24:0] row_carry;
    logic [24:0] total;

    assign rows = {step[f], 25'(accumulator[f])};

    enc_carry_save_tree #(
      .ROWS (4),
      .WIDTH(25)
    ) u_rows (
      .rows (rows),
      .sum  (row_sum),
      .carry(row_carry)
    );

    enc_prefix_adder #(
      .WIDTH(25)
    ) u_total (
      .a       (row_sum),
      .b       (row_carry),
      .carry_in(1'b0),
      .sum     (total)
    );

    always_comb begin
      if (total[24] != total[23]) begin
        updated[f] = total[24] ? 24'h800000 : 24'h7fffff;
      end else begin
        updated[f] = total[23:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < TAPS; f++) begin
      if (!run) begin
        accumulator[f] <= '0;
      end else if (write_select[f]) begin
        accumulator[f] <= {write_data, 8'b0};
      end else if (adapt_enable && residual_valid) begin
        accumulator[f] <= updated[f];
      end
    end
  end

  always_comb begin
    for (int f = 0; f < TAPS; f++) begin
      coefficients[f] = accumulator[f][23:8];
    end
  end

endmodule
