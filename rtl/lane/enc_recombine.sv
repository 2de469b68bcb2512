// Tail replica interpolation and the AFE-minus-tail row of the FIR
//
// Block starts and replicas arrive in the sideband of the TX word read this
// cycle, and the row for this word must be registered at the next edge. We
// therefore keep the interpolation numerators (48 - j) R(k-1) + j R(k) of
// the three samples ready for both cases, the next cycle of the same block
// and the first cycle of a new block, form the row for each, and select
// once the sideband is known.
module enc_recombine
  import enc_pkg::*;
(
  input  logic                  clk,
  input  logic                  run,
  input  logic                  test_enable,
  input  logic                  word_valid,
  input  logic [1:0]            side_kind,
  input  logic [19:0]           side_payload,
  input  logic [AFE_WIDTH-1:0]  afe_data,
  input  logic                  afe_valid,
  output logic [2:0][20:0]      afe_minus_tail,
  output logic                  cycle_valid,
  output logic                  block_start,
  output logic [2:0]            block_tag
);

  // Slot of the next word, whose reset value marks that no block start has been seen
  localparam logic [4:0] SLOT_UNKNOWN = 5'd16;

  // Replica state, R(k) of this block and R(k+1) once slot 8 has brought it
  logic signed [19:0] replica_current;
  logic signed [19:0] replica_pending;
  logic [4:0] slot_next;

  // Numerators of the three samples for the next cycle of this block, with
  // three times their step. The first two cycles of a new block and its
  // step are formed from the replica registers, two and one edges late.
  // That is exact because the replica registers change only at a block
  // start or in slot 8, and the two words before a block start carry
  // neither: they are slots 14 and 15, or words marked invalid around a tx
  // reset.
  logic [2:0][25:0] numerator_continue;
  logic [2:0][25:0] numerator_start;
  logic [2:0][25:0] numerator_second;
  logic [22:0] step_continue;
  logic [22:0] step_start;

  // Sideband decode
  logic is_block_start;
  logic is_tail;
  logic [4:0] slot;
  logic tail_taken;

  assign is_block_start = word_valid && side_kind == SIDE_BLOCK;
  assign is_tail = word_valid && side_kind == SIDE_TAIL;
  assign slot = is_block_start ? 5'd0 : slot_next;
  assign tail_taken = is_tail && slot == 5'd8;

  // Replica state after this word
  logic signed [19:0] replica_current_next;
  logic signed [19:0] replica_pending_next;

  always_comb begin
    replica_current_next = replica_current;
    replica_pending_next = replica_pending;
    if (is_block_start) begin
      replica_current_next = replica_pending;
      replica_pending_next = '0;
    end
    if (tail_taken) begin
      replica_pending_next = signed'(side_payload);
    end
  end

  // Start candidates. With c = R(k) and p = R(k+1), a new block starts at
  // 48 c + i (p - c) with step 3 (p - c). The subtractions are complements,
  // their +1 terms set in free row LSBs and the carry-in.
  logic [25:0] current_wide;
  logic [25:0] pending_wide;
  logic [2:0][3:0][25:0] start_rows;
  logic [2:0][25:0] numerator_start_next;
  logic [2:0][25:0] numerator_second_next;
  logic [2:0][25:0] numerator_continue_next;

  assign current_wide = 26'(replica_current);
  assign pending_wide = 26'(replica_pending);

  always_comb begin
    start_rows[0] = {26'd0, 26'd0, current_wide << 4, current_wide << 5};
    start_rows[1] = {~current_wide, pending_wide, current_wide << 4, current_wide << 5};
    start_rows[2] = {(~current_wide << 1) | 26'd1, pending_wide << 1, current_wide << 4, current_wide << 5};
  end

  for (genvar i = 0; i < 3; i++) begin : g_sample
    logic [25:0] start_sum;
    logic [25:0] start_carry;
    logic [25:0] continued;

    enc_carry_save_tree #(
      .ROWS (4),
      .WIDTH(26)
    ) u_start_rows (
      .rows (start_rows[i]),
      .sum  (start_sum),
      .carry(start_carry)
    );

    enc_prefix_adder #(
      .WIDTH(26)
    ) u_start (
      .a       (start_sum),
      .b       (start_carry),
      .carry_in(i != 0),
      .sum     (numerator_start_next[i])
    );

    enc_prefix_adder #(
      .WIDTH(26)
    ) u_second (
      .a       (numerator_start[i]),
      .b       (26'(signed'(step_start))),
      .carry_in(1'b0),
      .sum     (numerator_second_next[i])
    );

    enc_prefix_adder #(
      .WIDTH(26)
    ) u_continue (
      .a       (numerator_continue[i]),
      .b       (26'(signed'(step_continue))),
      .carry_in(1'b0),
      .sum     (continued)
    );

    assign numerator_continue_next[i] = is_block_start ? numerator_second[i] : continued;
  end

  logic [3:0][22:0] step_rows;
  logic [22:0] step_sum;
  logic [22:0] step_carry;
  logic [22:0] step_start_next;

  assign step_rows = {(~current_wide[22:0] << 1) | 23'd1, ~current_wide[22:0], (pending_wide[22:0] << 1) | 23'd1, pending_wide[22:0]};

  enc_carry_save_tree #(
    .ROWS (4),
    .WIDTH(23)
  ) u_step_rows (
    .rows (step_rows),
    .sum  (step_sum),
    .carry(step_carry)
  );

  enc_prefix_adder #(
    .WIDTH(23)
  ) u_step (
    .a       (step_sum),
    .b       (step_carry),
    .carry_in(1'b1),
    .sum     (step_start_next)
  );

  // Clock gates of the interpolation state. The start candidates follow
  // the replica registers one edge later and the second-cycle numerators two
  // edges later, so each group loads only in the edge after its source did.
  logic replica_enable;
  logic replica_loaded;
  logic start_loaded;
  logic start_enable;
  logic second_enable;
  logic step_enable;
  logic replica_clk;
  logic start_clk;
  logic second_clk;
  logic step_clk;

  assign replica_enable = !run || is_block_start || tail_taken;
  assign start_enable = !run || replica_loaded;
  assign second_enable = !run || start_loaded;
  assign step_enable = !run || is_block_start;

  always_ff @(posedge clk) begin
    replica_loaded <= replica_enable;
    start_loaded <= replica_loaded;
  end

  enc_clock_gate u_replica_gate (
    .clk        (clk),
    .enable     (replica_enable),
    .test_enable(test_enable),
    .gated_clk  (replica_clk)
  );

  enc_clock_gate u_start_gate (
    .clk        (clk),
    .enable     (start_enable),
    .test_enable(test_enable),
    .gated_clk  (start_clk)
  );

  enc_clock_gate u_second_gate (
    .clk        (clk),
    .enable     (second_enable),
    .test_enable(test_enable),
    .gated_clk  (second_clk)
  );

  enc_clock_gate u_step_gate (
    .clk        (clk),
    .enable     (step_enable),
    .test_enable(test_enable),
    .gated_clk  (step_clk)
  );

  // Interpolation state
  always_ff @(posedge clk) begin
    if (!run) begin
      slot_next <= SLOT_UNKNOWN;
      numerator_continue <= '0;
    end else begin
      slot_next <= slot == SLOT_UNKNOWN ? SLOT_UNKNOWN : slot + 5'd1;
      numerator_continue <= numerator_continue_next;
    end
  end

  always_ff @(posedge replica_clk) begin
    if (!run) begin
      replica_current <= '0;
      replica_pending <= '0;
    end else begin
      replica_current <= replica_current_next;
      replica_pending <= replica_pending_next;
    end
  end

  always_ff @(posedge start_clk) begin
    if (!run) begin
      step_start <= '0;
      numerator_start <= '0;
    end else begin
      step_start <= step_start_next;
      numerator_start <= numerator_start_next;
    end
  end

  always_ff @(posedge second_clk) begin
    if (!run) begin
      numerator_second <= '0;
    end else begin
      numerator_second <= numerator_second_next;
    end
  end

  always_ff @(posedge step_clk) begin
    if (!run) begin
      step_continue <= '0;
    end else begin
      step_continue <= step_start;
    end
  end

  // Row of the FIR, 64 a - T as 64 a + ~T + 1, for both candidates
  logic [2:0][20:0] row;

  for (genvar i = 0; i < 3; i++) begin : g_row
    logic [20:0] afe_scaled;
    logic [20:0] row_start;
    logic [20:0] row_continue;

    assign afe_scaled = 21'(signed'({afe_data[10 * i +: 10], 6'b0}));

    enc_prefix_adder #(
      .WIDTH(21)
    ) u_row_start (
      .a       (afe_scaled),
      .b       (~21'(signed'(numerator_start[i][25:6]))),
      .carry_in(1'b1),
      .sum     (row_start)
    );

    enc_prefix_adder #(
      .WIDTH(21)
    ) u_row_continue (
      .a       (afe_scaled),
      .b       (~21'(signed'(numerator_continue[i][25:6]))),
      .carry_in(1'b1),
      .sum     (row_continue)
    );

    assign row[i] = is_block_start ? row_start : row_continue;
  end

  always_ff @(posedge clk) begin
    afe_minus_tail <= row;
  end

  // Cycle information
  always_ff @(posedge clk) begin
    if (!run) begin
      cycle_valid <= 1'b0;
      block_start <= 1'b0;
      block_tag <= '0;
    end else begin
      cycle_valid <= afe_valid && word_valid;
      block_start <= is_block_start;
      block_tag <= side_payload[2:0];
    end
  end

endmodule
