// Block residual E(k), the triangle-weighted sum of the cancelled samples
//
// E(k) = sum j y(k,j) + sum (48 - j) y(k+1,j) over two blocks. We keep, for
// each block, the rising sum sum j y and the plain sum, since the falling
// half of the next block is 48 times its plain sum less its rising sum. The
// residual of block k leaves when the block start of k+2 shows that blocks
// k and k+1 had exactly 16 cycles, all of them valid.
module enc_decimate
  import enc_pkg::*;
(
  input  logic                    clk,
  input  logic                    run,
  input  logic                    test_enable,
  input  logic                    block_start,
  input  logic [2:0]              block_tag,
  input  logic [CANCEL_WIDTH-1:0] cancel_data,
  input  logic                    cancel_valid,
  output logic                    residual_ready,
  output logic [2:0]              residual_tag,
  output logic [24:0]             block_residual
);

  // Block start and tag, delayed from the row register to the output register
  logic [2:0] start_delay;
  logic [2:0][2:0] tag_delay;

  always_ff @(posedge clk) begin
    if (!run) begin
      start_delay <= '0;
      tag_delay <= '0;
    end else begin
      start_delay <= {start_delay[1:0], block_start};
      tag_delay <= {tag_delay[1:0], block_tag};
    end
  end

  // Step 1, sums of the three samples and the weight 3 slot of the cycle
  logic [2:0][13:0] sample_rows;
  logic [13:0] sample_row_sum;
  logic [13:0] sample_row_carry;
  logic [13:0] sample_total;
  logic [14:0] ramp_total;

  assign sample_rows = {14'(signed'(cancel_data[35:24])), 14'(signed'(cancel_data[23:12])), 14'(signed'(cancel_data[11:0]))};

  enc_carry_save_tree #(
    .ROWS (3),
    .WIDTH(14)
  ) u_sample_rows (
    .rows (sample_rows),
    .sum  (sample_row_sum),
    .carry(sample_row_carry)
  );

  enc_prefix_adder #(
    .WIDTH(14)
  ) u_sample_sum (
    .a       (sample_row_sum),
    .b       (sample_row_carry),
    .carry_in(1'b0),
    .sum     (sample_total)
  );

  enc_prefix_adder #(
    .WIDTH(15)
  ) u_ramp (
    .a       (15'(signed'(cancel_data[23:12]))),
    .b       (15'(signed'(cancel_data[35:24])) << 1),
    .carry_in(1'b0),
    .sum     (ramp_total)
  );

  logic [13:0] sample_sum;
  logic [14:0] ramp;
  logic [5:0] weight;
  logic [3:0] slot;
  logic [4:0] slot_count;
  logic step1_start;
  logic step1_valid;
  logic [2:0] step1_tag;

  assign slot = start_delay[2] ? 4'd0 : slot_count[4] ? 4'd15 : slot_count[3:0];

  always_ff @(posedge clk) begin
    sample_sum <= sample_total;
    ramp <= ramp_total;
    weight <= {1'b0, slot, 1'b0} + {2'b0, slot};
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      slot_count <= 5'd16;
      step1_start <= 1'b0;
      step1_valid <= 1'b0;
      step1_tag <= '0;
    end else begin
      if (start_delay[2]) begin
        slot_count <= 5'd1;
      end else if (!slot_count[4]) begin
        slot_count <= slot_count + 5'd1;
      end
      step1_start <= start_delay[2];
      step1_valid <= cancel_valid;
      step1_tag <= tag_delay[2];
    end
  end

  // Step 2, rising-sum term of the cycle, weight (y0 + y1 + y2) + y1 + 2 y2
  logic [6:0][21:0] rise_rows;
  logic [21:0] rise_row_sum;
  logic [21:0] rise_row_carry;
  logic [21:0] rise_total;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      rise_rows[k] = weight[k] ? 22'(signed'(sample_sum)) << k : '0;
    end
    rise_rows[6] = 22'(signed'(ramp));
  end

  enc_carry_save_tree #(
    .ROWS (7),
    .WIDTH(22)
  ) u_rise_rows (
    .rows (rise_rows),
    .sum  (rise_row_sum),
    .carry(rise_row_carry)
  );

  enc_prefix_adder #(
    .WIDTH(22)
  ) u_rise_term (
    .a       (rise_row_sum),
    .b       (rise_row_carry),
    .carry_in(1'b0),
    .sum     (rise_total)
  );

  logic [21:0] rise_term;
  logic [13:0] plain_term;
  logic step2_start;
  logic step2_valid;
  logic [2:0] step2_tag;

  always_ff @(posedge clk) begin
    rise_term <= rise_total;
    plain_term <= sample_sum;
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      step2_start <= 1'b0;
      step2_valid <= 1'b0;
      step2_tag <= '0;
    end else begin
      step2_start <= step1_start;
      step2_valid <= step1_valid;
      step2_tag <= step1_tag;
    end
  end

  // Step 3, block sums
  logic [23:0] current_rise;
  logic [17:0] current_plain;
  logic [4:0] current_length;
  logic current_good;
  logic [2:0] current_tag;
  logic [23:0] previous_rise;
  logic previous_good;
  logic [2:0] previous_tag;
  logic current_complete;
  logic [23:0] rise_next;
  logic [17:0] plain_next;

  assign current_complete = current_good && current_length == 5'd16;

  enc_prefix_adder #(
    .WIDTH(24)
  ) u_rise (
    .a       (current_rise),
    .b       (24'(signed'(rise_term))),
    .carry_in(1'b0),
    .sum     (rise_next)
  );

  enc_prefix_adder #(
    .WIDTH(18)
  ) u_plain (
    .a       (current_plain),
    .b       (18'(signed'(plain_term))),
    .carry_in(1'b0),
    .sum     (plain_next)
  );

  // E = previous rise + 48 plain - current rise
  logic [3:0][24:0] residual_rows;
  logic [24:0] residual_row_sum;
  logic [24:0] residual_row_carry;
  logic [24:0] residual_sum;

  assign residual_rows = {~25'(signed'(current_rise)), 25'(signed'(current_plain)) << 4, 25'(signed'(current_plain)) << 5, 25'(signed'(previous_rise))};

  enc_carry_save_tree #(
    .ROWS (4),
    .WIDTH(25)
  ) u_residual_rows (
    .rows (residual_rows),
    .sum  (residual_row_sum),
    .carry(residual_row_carry)
  );

  enc_prefix_adder #(
    .WIDTH(25)
  ) u_residual (
    .a       (residual_row_sum),
    .b       (residual_row_carry),
    .carry_in(1'b1),
    .sum     (residual_sum)
  );

  always_ff @(posedge clk) begin
    if (!run) begin
      current_rise <= '0;
      current_plain <= '0;
      current_length <= '0;
      current_good <= 1'b0;
      residual_ready <= 1'b0;
    end else if (step2_start) begin
      current_rise <= 24'(signed'(rise_term));
      current_plain <= 18'(signed'(plain_term));
      current_length <= 5'd1;
      current_good <= step2_valid;
      residual_ready <= current_complete && previous_good;
    end else begin
      current_rise <= rise_next;
      current_plain <= plain_next;
      current_length <= current_length == 5'd31 ? current_length : current_length + 5'd1;
      current_good <= current_good && step2_valid;
      residual_ready <= 1'b0;
    end
  end

  // Registers loaded once per block
  logic block_enable;
  logic block_clk;

  assign block_enable = !run || step2_start;

  enc_clock_gate u_block_gate (
    .clk        (clk),
    .enable     (block_enable),
    .test_enable(test_enable),
    .gated_clk  (block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (!run) begin
      current_tag <= '0;
      previous_rise <= '0;
      previous_good <= 1'b0;
      previous_tag <= '0;
      residual_tag <= '0;
      block_residual <= '0;
    end else begin
      current_tag <= step2_tag;
      previous_rise <= current_rise;
      previous_good <= current_complete;
      previous_tag <= current_tag;
      residual_tag <= previous_tag;
      block_residual <= residual_sum;
    end
  end

endmodule
