// One MAC column of the tail engine with its coefficient memory.
// Every slot the column reads one 46-bit tap accumulator, multiplies its
// coefficient (bits 45:30) with the tap's decimated TX and adds the product
// to a carry-save sum over the four taps that it serves for one pair. In
// parallel it adds the LMS step to the accumulator, saturates it and writes
// it to the other bank seven cycles after the read, or writes a management
// value in its place.
module enc_tail_column (
  input  logic        clk,
  input  logic [4:0]  read_address,
  input  logic        read_first,
  output logic [15:0] coefficient,
  input  logic [10:0] replica_decimated,
  input  logic        pair_start,
  output logic [31:0] pair_sum,
  output logic [31:0] pair_carry,
  input  logic [10:0] update_decimated,
  input  logic        update_negative,
  input  logic        update_zero,
  input  logic [4:0]  tail_mu,
  input  logic [4:0]  write_address,
  input  logic        write_valid,
  input  logic        write_override,
  input  logic [15:0] override_data
);

  // Memory
  logic [4:0]  read_address_q;
  logic [45:0] read_data;
  logic [4:0]  write_address_q;
  logic        write_enable_q;
  logic [45:0] write_data_q;

  always_ff @(posedge clk) begin
    read_address_q <= read_address;
  end

  enc_tail_ram u_ram (
    .clk          (clk),
    .read_enable  (1'b1),
    .read_address (read_address_q),
    .read_data    (read_data),
    .write_enable (write_enable_q),
    .write_address(write_address_q),
    .write_data   (write_data_q)
  );

  // Read register
  // The first block after a tx reset takes every word as zero, because the
  // macro's contents are unknown until that block has written them.
  logic [45:0] word;

  always_ff @(posedge clk) begin
    if (read_first) begin
      word <= '0;
    end else begin
      word <= read_data;
    end
  end

  assign coefficient = word[45:30];

  // Product rows
  logic [31:0] product_sum;
  logic [31:0] product_carry;
  logic [31:0] product_sum_q;
  logic [31:0] product_carry_q;

  enc_tail_mult u_mult (
    .coefficient(word[45:30]),
    .decimated  (replica_decimated),
    .sum_row    (product_sum),
    .carry_row  (product_carry)
  );

  always_ff @(posedge clk) begin
    product_sum_q <= product_sum;
    product_carry_q <= product_carry;
  end

  // Carry-save sum over the pair's four slots
  logic [31:0] add_sum;
  logic [31:0] add_carry;

  enc_csa_reduce #(
    .ROWS (4),
    .WIDTH(32)
  ) u_accumulate (
    .rows     ({product_carry_q, product_sum_q, pair_carry, pair_sum}),
    .sum_row  (add_sum),
    .carry_row(add_carry)
  );

  always_ff @(posedge clk) begin
    if (pair_start) begin
      pair_sum <= product_sum_q;
      pair_carry <= product_carry_q;
    end else begin
      pair_sum <= add_sum;
      pair_carry <= add_carry;
    end
  end

  // LMS step
  // A negative step is added as its ones' complement with a carry in.
  logic [45:0] step;
  logic [45:0] step_q;
  logic        carry_in_q;
  logic [45:0] accumulator_q;

  assign step = 46'(signed'(update_decimated)) << tail_mu;

  always_ff @(posedge clk) begin
    accumulator_q <= word;
    carry_in_q <= update_negative & ~update_zero;
    if (update_zero) begin
      step_q <= '0;
    end else if (update_negative) begin
      step_q <= ~step;
    end else begin
      step_q <= step;
    end
  end

  // Accumulator add, split at bit 23 over two cycles
  logic [23:0] low_sum_q;
  logic [22:0] accumulator_high_q;
  logic [22:0] step_high_q;
  logic [46:0] total_q;
  logic [23:0] high_sum;

  always_ff @(posedge clk) begin
    low_sum_q <= 24'(accumulator_q[22:0]) + 24'(step_q[22:0]) + 24'(carry_in_q);
    accumulator_high_q <= accumulator_q[45:23];
    step_high_q <= step_q[45:23];
  end

  assign high_sum = 24'(signed'(accumulator_high_q)) + 24'(signed'(step_high_q)) + 24'(low_sum_q[23]);

  always_ff @(posedge clk) begin
    total_q <= {high_sum, low_sum_q[22:0]};
  end

  // Saturation and write
  logic [45:0] saturated;

  always_comb begin
    saturated = total_q[45:0];
    if (total_q[46] != total_q[45]) begin
      saturated = {total_q[46], {45{~total_q[46]}}};
    end
  end

  always_ff @(posedge clk) begin
    write_address_q <= write_address;
    write_enable_q <= write_valid;
    if (write_override) begin
      write_data_q <= {override_data, 30'd0};
    end else begin
      write_data_q <= saturated;
    end
  end

endmodule
