// Long-tail canceller: 24 subband taps per pair on six time-shared columns.
// In slot s of block m every column reads one tap of pair s/4 from bank
// m mod 2, adds its replica product for R(m+2) and writes the updated tap to
// the other bank. Tap 0 waits for D(m), which is complete at the end of the
// block; R(m+2) of every pair is ready before slot 8 of block m+1 sends it.
// The update of block m uses the sign of the lane residual E(m-4).
module enc_tail_engine (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Block timing
  input  logic [3:0]        slot,
  input  logic [2:0]        block,
  input  logic              first_block,
  input  logic [3:0]        next_slot,
  input  logic              next_bank,
  input  logic              next_first_block,

  // Decimated TX and lane residuals
  input  logic [3:0][10:0]  block_sum,
  input  logic [3:0]        residual_valid,
  input  logic [3:0][2:0]   residual_tag,
  input  logic [3:0]        residual_negative,
  input  logic [3:0]        residual_zero,

  // Control and management access
  input  logic [6:0]        tail_ctrl,
  input  logic              access_valid,
  input  logic              access_write,
  input  logic [2:0]        access_column,
  input  logic [3:0]        access_slot,
  input  logic [15:0]       access_data,
  output logic              access_done,
  output logic [15:0]       access_read_data,

  // Replicas for the sideband
  output logic [3:0][19:0]  replica
);

  localparam int STAGES = 6;

  logic       adapt;
  logic [4:0] tail_mu;
  logic       apply;

  assign adapt = tail_ctrl[0];
  assign tail_mu = tail_ctrl[5:1];
  assign apply = tail_ctrl[6];

  // Management access
  logic        access_armed;
  logic        access_write_q;
  logic [2:0]  access_column_q;
  logic [3:0]  access_slot_q;
  logic [15:0] access_data_q;
  logic        access_hit;

  assign access_hit = access_armed && (next_slot == access_slot_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_armed <= 1'b0;
    end else if (access_valid) begin
      access_armed <= 1'b1;
    end else if (access_hit) begin
      access_armed <= 1'b0;
    end
  end

  logic access_clk;

  enc_clock_gate u_access_gate (
    .clk        (clk),
    .enable     (access_valid),
    .test_enable(scan_en),
    .gated_clk  (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write_q <= access_write;
    access_column_q <= access_column;
    access_slot_q <= access_slot;
    access_data_q <= access_data;
  end

  // Slot pipeline
  // Stage n describes the slot whose read address was issued n edges ago.
  // The hit mark runs one stage longer, to the edge after a write.
  logic [STAGES-1:0]      stage_valid;
  logic [1:0]             stage_first;
  logic [STAGES-1:0]      stage_bank;
  logic [STAGES:0]        stage_hit;
  logic [STAGES-1:0][3:0] stage_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_hit <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], 1'b1};
      stage_hit <= {stage_hit[STAGES-1:0], access_hit};
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[0], next_first_block};
    stage_bank <= {stage_bank[STAGES-2:0], next_bank};
    stage_slot <= {stage_slot[STAGES-2:0], next_slot};
  end

  // Lane residuals, two per lane by tag parity
  // E(k) is kept only if it arrives in time for block k+4 and is dropped when
  // that block takes it, because the 3-bit tag repeats every eight blocks.
  logic [3:0][1:0]      stored_valid;
  logic [3:0][1:0][2:0] stored_tag;
  logic [3:0][1:0]      stored_negative;
  logic [3:0][1:0]      stored_zero;

  for (genvar lane = 0; lane < 4; lane++) begin : g_residual
    logic [2:0] age;
    logic       residual_enable;
    logic       residual_clk;

    assign age = block - residual_tag[lane];
    assign residual_enable = residual_valid[lane] && (age <= 3'd3);

    enc_clock_gate u_residual_gate (
      .clk        (clk),
      .enable     (residual_enable),
      .test_enable(scan_en),
      .gated_clk  (residual_clk)
    );

    for (genvar parity = 0; parity < 2; parity++) begin : g_parity
      logic       take;
      logic       used;
      logic [2:0] tag;
      logic       negative;
      logic       zero;

      assign take = residual_enable && (residual_tag[lane][0] == 1'(parity));
      assign used = (slot == 4'd0) && (block[0] == 1'(parity));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stored_valid[lane][parity] <= 1'b0;
        end else if (take) begin
          stored_valid[lane][parity] <= 1'b1;
        end else if (used) begin
          stored_valid[lane][parity] <= 1'b0;
        end
      end

      always_ff @(posedge residual_clk) begin
        if (take) begin
          tag <= residual_tag[lane];
          negative <= residual_negative[lane];
          zero <= residual_zero[lane];
        end
      end

      assign stored_tag[lane][parity] = tag;
      assign stored_negative[lane][parity] = negative;
      assign stored_zero[lane][parity] = zero;
    end
  end

  // Residual for block m, taken on the edge that shifts D(m-1) in.
  // E(m-4) has arrived by then and E(m-2), same parity, cannot have.
  logic [2:0] wanted_tag;
  logic [3:0] step_enable;
  logic [3:0] step_negative;

  assign wanted_tag = block + 3'd4;

  logic snapshot_enable;
  logic snapshot_clk;

  assign snapshot_enable = !rst_n || (slot == 4'd0);

  enc_clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (snapshot_enable),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_snapshot
    logic       parity;
    logic       match;

    assign parity = block[0];
    assign match = stored_valid[lane][parity]
                && (stored_tag[lane][parity] == wanted_tag)
                && !stored_zero[lane][parity];

    always_ff @(posedge snapshot_clk) begin
      if (!rst_n) begin
        step_enable[lane] <= 1'b0;
        step_negative[lane] <= 1'b0;
      end else begin
        step_enable[lane] <= match;
        step_negative[lane] <= stored_negative[lane][parity];
      end
    end
  end

  // Step sign of the slot's pair
  logic [1:0] step_pair;
  logic       update_negative;
  logic       update_zero;

  assign step_pair = stage_slot[1][3:2];

  always_ff @(posedge clk) begin
    update_negative <= step_negative[step_pair];
    update_zero <= !(adapt && step_enable[step_pair] && !stage_first[1]);
  end

  // History and tap selection
  logic [5:0][10:0] replica_decimated;
  logic [5:0][10:0] update_decimated;
  logic [3:0][10:0] newest;

  enc_tail_history u_history (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .slot             (slot),
    .first_block      (first_block),
    .block_sum        (block_sum),
    .select_slot      (stage_slot[1]),
    .replica_decimated(replica_decimated),
    .update_decimated (update_decimated),
    .newest           (newest)
  );

  // Columns
  logic [4:0]        read_address;
  logic [4:0]        write_address;
  logic              pair_start;
  logic [5:0][15:0]  coefficient;
  logic [5:0][31:0]  column_sum;
  logic [5:0][31:0]  column_carry;
  logic [5:0]        write_override;

  assign read_address = {next_bank, next_slot};
  assign write_address = {~stage_bank[5], stage_slot[5]};
  assign pair_start = (stage_slot[3][1:0] == 2'd0);

  for (genvar column = 0; column < 6; column++) begin : g_override
    assign write_override[column] = stage_hit[5] && access_write_q && (access_column_q == 3'(column));
  end

  enc_tail_column u_column0 (
    .clk              (clk),
    .read_address     (read_address),
    .read_first       (stage_first[1]),
    .coefficient      (coefficient[0]),
    .replica_decimated(replica_decimated[0]),
    .pair_start       (pair_start),
    .pair_sum         (column_sum[0]),
    .pair_carry       (column_carry[0]),
    .update_decimated (update_decimated[0]),
    .update_negative  (update_negative),
    .update_zero      (update_zero),
    .tail_mu          (tail_mu),
    .write_address    (write_address),
    .write_valid      (stage_valid[5]),
    .write_override   (write_override[0]),
    .override_data    (access_data_q)
  );

  enc_tail_column u_column1 (
    .clk              (clk),
    .read_address     (read_address),
    .read_first       (stage_first[1]),
    .coefficient      (coefficient[1]),
    .replica_decimated(replica_decimated[1]),
    .pair_start       (pair_start),
    .pair_sum         (column_sum[1]),
    .pair_carry       (column_carry[1]),
    .update_decimated (update_decimated[1]),
    .update_negative  (update_negative),
    .update_zero      (update_zero),
    .tail_mu          (tail_mu),
    .write_address    (write_address),
    .write_valid      (stage_valid[5]),
    .write_override   (write_override[1]),
    .override_data    (access_data_q)
  );

  enc_tail_column u_column2 (
    .clk              (clk),
    .read_address     (read_address),
    .read_first       (stage_first[1]),
    .coefficient      (coefficient[2]),
    .replica_decimated(replica_decimated[2]),
    .pair_start       (pair_start),
    .pair_sum         (column_sum[2]),
    .pair_carry       (column_carry[2]),
    .update_decimated (update_decimated[2]),
    .update_negative  (update_negative),
    .update_zero      (update_zero),
    .tail_mu          (tail_mu),
    .write_address    (write_address),
    .write_valid      (stage_valid[5]),
    .write_override   (write_override[2]),
    .override_data    (access_data_q)
  );

  enc_tail_column u_column3 (
    .clk              (clk),
    .read_address     (read_address),
    .read_first       (stage_first[1]),
    .coefficient      (coefficient[3]),
    .replica_decimated(replica_decimated[3]),
    .pair_start       (pair_start),
    .pair_sum         (column_sum[3]),
    .pair_carry       (column_carry[3]),
    .update_decimated (update_decimated[3]),
    .update_negative  (update_negative),
    .update_zero      (update_zero),
    .tail_mu          (tail_mu),
    .write_address    (write_address),
    .write_valid      (stage_valid[5]),
    .write_override   (write_override[3]),
    .override_data    (access_data_q)
  );

  enc_tail_column u_column4 (
    .clk              (clk),
    .read_address     (read_address),
    .read_first       (stage_first[1]),
    .coefficient      (coefficient[4]),
    .replica_decimated(replica_decimated[4]),
    .pair_start       (pair_start),
    .pair_sum         (column_sum[4]),
    .pair_carry       (column_carry[4]),
    .update_decimated (update_decimated[4]),
    .update_negative  (update_negative),
    .update_zero      (update_zero),
    .tail_mu          (tail_mu),
    .write_address    (write_address),
    .write_valid      (stage_valid[5]),
    .write_override   (write_override[4]),
    .override_data    (access_data_q)
  );

  enc_tail_column u_column5 (
    .clk              (clk),
    .read_address     (read_address),
    .read_first       (stage_first[1]),
    .coefficient      (coefficient[5]),
    .replica_decimated(replica_decimated[5]),
    .pair_start       (pair_start),
    .pair_sum         (column_sum[5]),
    .pair_carry       (column_carry[5]),
    .update_decimated (update_decimated[5]),
    .update_negative  (update_negative),
    .update_zero      (update_zero),
    .tail_mu          (tail_mu),
    .write_address    (write_address),
    .write_valid      (stage_valid[5]),
    .write_override   (write_override[5]),
    .override_data    (access_data_q)
  );

  // Management read and completion
  logic read_enable;
  logic read_clk;

  assign read_enable = stage_hit[2] && !access_write_q;

  enc_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_enable),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    access_read_data <= coefficient[access_column_q];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= (stage_hit[2] && !access_write_q) || (stage_hit[6] && access_write_q);
    end
  end

  // Tap 0 coefficients, kept until D(m) is complete
  logic [3:0][15:0] tap0_coefficient;

  for (genvar pair = 0; pair < 4; pair++) begin : g_tap0
    logic        tap0_enable;
    logic        tap0_clk;
    logic [15:0] tap0;

    assign tap0_enable = (stage_slot[2] == 4'(4 * pair));

    enc_clock_gate u_tap0_gate (
      .clk        (clk),
      .enable     (tap0_enable),
      .test_enable(scan_en),
      .gated_clk  (tap0_clk)
    );

    always_ff @(posedge tap0_clk) begin
      tap0 <= coefficient[0];
    end

    assign tap0_coefficient[pair] = tap0;
  end

  // Sum of taps 1 to 23, after the pair's last slot
  logic [11:0][31:0] column_rows;
  logic [31:0]       taps_sum;
  logic [31:0]       taps_carry;
  logic [3:0][31:0]  pair_taps_sum;
  logic [3:0][31:0]  pair_taps_carry;

  for (genvar column = 0; column < 6; column++) begin : g_rows
    assign column_rows[2*column] = column_sum[column];
    assign column_rows[2*column + 1] = column_carry[column];
  end

  enc_csa_reduce #(
    .ROWS (12),
    .WIDTH(32)
  ) u_columns_reduce (
    .rows     (column_rows),
    .sum_row  (taps_sum),
    .carry_row(taps_carry)
  );

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair_taps
    logic        pair_taps_enable;
    logic        pair_taps_clk;
    logic [31:0] sum;
    logic [31:0] carry;

    assign pair_taps_enable = (stage_slot[4] == 4'(4 * pair + 3));

    enc_clock_gate u_pair_taps_gate (
      .clk        (clk),
      .enable     (pair_taps_enable),
      .test_enable(scan_en),
      .gated_clk  (pair_taps_clk)
    );

    always_ff @(posedge pair_taps_clk) begin
      sum <= taps_sum;
      carry <= taps_carry;
    end

    assign pair_taps_sum[pair] = sum;
    assign pair_taps_carry[pair] = carry;
  end

  // Tap 0 products, one pair per cycle once D(m) is in the history
  logic        product_active;
  logic [1:0]  product_pair;
  logic [31:0] product_sum;
  logic [31:0] product_carry;
  logic [31:0] tap0_sum;
  logic [31:0] tap0_carry;

  assign product_active = (slot >= 4'd1) && (slot <= 4'd4);
  assign product_pair = 2'(slot - 4'd1);

  enc_tail_mult u_tap0_mult (
    .coefficient(tap0_coefficient[product_pair]),
    .decimated  (newest[product_pair]),
    .sum_row    (product_sum),
    .carry_row  (product_carry)
  );

  logic product_clk;

  enc_clock_gate u_product_gate (
    .clk        (clk),
    .enable     (product_active),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    tap0_sum <= product_sum;
    tap0_carry <= product_carry;
  end

  // Replica of each pair in turn: merge, add, scale and saturate
  logic [1:0]  merge_pair;
  logic        merge_active;
  logic [31:0] merge_sum;
  logic [31:0] merge_carry;
  logic [31:0] merge_sum_q;
  logic [31:0] merge_carry_q;
  logic [1:0]  merge_pair_q;
  logic        merge_valid_q;
  logic [31:0] full_q;
  logic [1:0]  full_pair_q;
  logic        full_valid_q;
  logic [19:0] scaled;

  assign merge_active = (slot >= 4'd2) && (slot <= 4'd5);
  assign merge_pair = 2'(slot - 4'd2);

  enc_csa_reduce #(
    .ROWS (4),
    .WIDTH(32)
  ) u_merge (
    .rows     ({tap0_carry, tap0_sum, pair_taps_carry[merge_pair], pair_taps_sum[merge_pair]}),
    .sum_row  (merge_sum),
    .carry_row(merge_carry)
  );

  // The merge and full registers load only in the four slots of a pair's
  // replica, which is all that replica_q reads of them. They hold in the
  // other slots where the ungated registers took sums of no pair.
  logic merge_clk;
  logic full_clk;

  enc_clock_gate u_merge_gate (
    .clk        (clk),
    .enable     (merge_active),
    .test_enable(scan_en),
    .gated_clk  (merge_clk)
  );

  enc_clock_gate u_full_gate (
    .clk        (clk),
    .enable     (merge_valid_q),
    .test_enable(scan_en),
    .gated_clk  (full_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_sum_q <= merge_sum;
    merge_carry_q <= merge_carry;
    merge_pair_q <= merge_pair;
  end

  always_ff @(posedge full_clk) begin
    full_q <= merge_sum_q + merge_carry_q;
    full_pair_q <= merge_pair_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid_q <= 1'b0;
      full_valid_q <= 1'b0;
    end else begin
      merge_valid_q <= merge_active;
      full_valid_q <= merge_valid_q;
    end
  end

  // R = sat20(R_full >>> 8)
  logic [31:0] shifted;

  assign shifted = 32'(signed'(full_q) >>> 8);

  always_comb begin
    scaled = shifted[19:0];
    if ((shifted[31:19] != '0) && (shifted[31:19] != '1)) begin
      scaled = {shifted[31], {19{~shifted[31]}}};
    end
  end

  // Replicas computed before the first block read any tap are zero.
  for (genvar pair = 0; pair < 4; pair++) begin : g_replica
    logic        replica_enable;
    logic        replica_clk;
    logic [19:0] value;

    assign replica_enable = !rst_n || (full_valid_q && (full_pair_q == 2'(pair)));

    enc_clock_gate u_replica_gate (
      .clk        (clk),
      .enable     (replica_enable),
      .test_enable(scan_en),
      .gated_clk  (replica_clk)
    );

    always_ff @(posedge replica_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= first_block ? 20'd0 : scaled;
      end
    end

    assign replica[pair] = apply ? value : 20'd0;
  end

endmodule
