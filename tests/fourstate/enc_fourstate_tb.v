// Four-state run of enc_top: no control output may be unknown once reset has acted
`timescale 1ns/100fs

module enc_fourstate_tb;

  localparam real TX_PERIOD = 0.9375;
  localparam integer RESET_CYCLES = 24;
  localparam integer CHECK_START = 16;
  localparam integer RUN_CYCLES = 400;

  reg tx_clk = 1'b0;
  reg rx_clk0 = 1'b0;
  reg rx_clk1 = 1'b0;
  reg rx_clk2 = 1'b0;
  reg rx_clk3 = 1'b0;
  reg scan_clk = 1'b0;
  reg por_n = 1'b0;
  reg tx_rst_n = 1'b0;
  reg [3:0] rx_rst_n = 4'h0;
  reg [47:0] tx_ref_data = 48'h0;
  reg [31:0] mgmt_in_data = 32'h0;
  reg mgmt_in_valid = 1'b0;
  reg mgmt_out_ready = 1'b1;
  reg [29:0] afe0_data = 30'h0;
  reg [29:0] afe1_data = 30'h0;
  reg [29:0] afe2_data = 30'h0;
  reg [29:0] afe3_data = 30'h0;
  reg [3:0] afe_valid = 4'h0;

  wire mgmt_in_ready;
  wire [31:0] mgmt_out_data;
  wire mgmt_out_valid;
  wire [35:0] cancel0_data;
  wire [35:0] cancel1_data;
  wire [35:0] cancel2_data;
  wire [35:0] cancel3_data;
  wire cancel0_valid;
  wire cancel1_valid;
  wire cancel2_valid;
  wire cancel3_valid;
  wire [19:0] scan_out;

  enc_top dut (
    .tx_clk        (tx_clk),
    .rx_clk0       (rx_clk0),
    .rx_clk1       (rx_clk1),
    .rx_clk2       (rx_clk2),
    .rx_clk3       (rx_clk3),
    .scan_clk      (scan_clk),
    .por_n         (por_n),
    .tx_rst_n      (tx_rst_n),
    .rx_rst_n0     (rx_rst_n[0]),
    .rx_rst_n1     (rx_rst_n[1]),
    .rx_rst_n2     (rx_rst_n[2]),
    .rx_rst_n3     (rx_rst_n[3]),
    .tx_ref_data   (tx_ref_data),
    .mgmt_in_data  (mgmt_in_data),
    .mgmt_in_valid (mgmt_in_valid),
    .mgmt_in_ready (mgmt_in_ready),
    .mgmt_out_data (mgmt_out_data),
    .mgmt_out_valid(mgmt_out_valid),
    .mgmt_out_ready(mgmt_out_ready),
    .afe0_data     (afe0_data),
    .afe0_valid    (afe_valid[0]),
    .afe1_data     (afe1_data),
    .afe1_valid    (afe_valid[1]),
    .afe2_data     (afe2_data),
    .afe2_valid    (afe_valid[2]),
    .afe3_data     (afe3_data),
    .afe3_valid    (afe_valid[3]),
    .cancel0_data  (cancel0_data),
    .cancel0_valid (cancel0_valid),
    .cancel1_data  (cancel1_data),
    .cancel1_valid (cancel1_valid),
    .cancel2_data  (cancel2_data),
    .cancel2_valid (cancel2_valid),
    .cancel3_data  (cancel3_data),
    .cancel3_valid (cancel3_valid),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'h0),
    .scan_out      (scan_out)
  );

  // Clocks
  // Every rx clock follows tx_clk by its own phase, well away from the
  // sampling instant of the checks below.
  always #(TX_PERIOD / 2) tx_clk = ~tx_clk;
  always #5.0 scan_clk = ~scan_clk;

  initial begin
    #0.10 forever #(TX_PERIOD / 2) rx_clk0 = ~rx_clk0;
  end

  initial begin
    #0.30 forever #(TX_PERIOD / 2) rx_clk1 = ~rx_clk1;
  end

  initial begin
    #0.60 forever #(TX_PERIOD / 2) rx_clk2 = ~rx_clk2;
  end

  initial begin
    #0.80 forever #(TX_PERIOD / 2) rx_clk3 = ~rx_clk3;
  end

  // Traffic
  // Inputs change on each clock's falling edge, so that zero-delay cells
  // never race them.
  always @(negedge tx_clk) tx_ref_data <= {$random, $random};
  always @(negedge rx_clk0) afe0_data <= $random;
  always @(negedge rx_clk1) afe1_data <= $random;
  always @(negedge rx_clk2) afe2_data <= $random;
  always @(negedge rx_clk3) afe3_data <= $random;

  // Management reads: the top's ident register, then address 0 of each lane.
  // A request that waits 200 cycles for ready is withdrawn, so that an
  // unknown ready cannot hang the run.
  reg requests_on = 1'b0;
  integer waited;
  integer request_lane;

  task send_read(input [2:0] target, input [9:0] address, input [7:0] tag);
    begin
      @(negedge tx_clk);
      mgmt_in_data <= {1'b1, 1'b0, 1'b0, target, address, tag, 8'h00};
      mgmt_in_valid <= 1'b1;
      waited = 0;
      @(posedge tx_clk);
      while (mgmt_in_ready !== 1'b1 && waited < 200) begin
        waited = waited + 1;
        @(posedge tx_clk);
      end
      @(negedge tx_clk);
      mgmt_in_valid <= 1'b0;
    end
  endtask

  initial begin
    wait (requests_on);
    send_read(3'd4, 10'h102, 8'h01);
    for (request_lane = 0; request_lane < 4; request_lane = request_lane + 1) begin
      send_read(request_lane[2:0], 10'h000, 8'h10 + request_lane[7:0]);
    end
  end

  // Unknown-value checks
  integer cycle = 0;
  reg checking = 1'b0;
  integer failures = 0;
  integer cancel_seen [0:3];
  integer response_seen = 0;

  // Each signal is printed at its first unknown cycle only
  reg [8*40:1] reported [0:63];
  integer reported_count = 0;
  integer index;
  reg known;

  task flag(input [8*40:1] name);
    begin
      failures = failures + 1;
      known = 1'b0;
      for (index = 0; index < reported_count; index = index + 1) begin
        if (reported[index] == name) known = 1'b1;
      end
      if (!known && reported_count < 64) begin
        reported[reported_count] = name;
        reported_count = reported_count + 1;
        $display("unknown: %0s from tx cycle %0d", name, cycle);
      end
    end
  endtask

  `define CONTROL(signal) if (^(signal) === 1'bx) flag(`"signal`");
  `define QUALIFIED(valid, data) if ((valid) === 1'b1 && ^(data) === 1'bx) flag(`"data`");

  always @(negedge tx_clk) begin
    cycle = cycle + 1;
    if (checking) begin
      // Ports of the top
      `CONTROL(mgmt_in_ready)
      `CONTROL(mgmt_out_valid)
      `CONTROL(cancel0_valid)
      `CONTROL(cancel1_valid)
      `CONTROL(cancel2_valid)
      `CONTROL(cancel3_valid)

      // Pins of each lane
      `CONTROL(dut.u_lane0.tx_rst_n)
      `CONTROL(dut.u_lane0.tx_por_n)
      `CONTROL(dut.u_lane0.rx_rst_n)
      `CONTROL(dut.u_lane0.rx_por_n)
      `CONTROL(dut.u_lane0.afe_valid)
      `CONTROL(dut.u_lane0.cancel_valid)
      `CONTROL(dut.u_lane0.rtn_valid)
      `CONTROL(dut.u_lane0.tx_side[27:26])
      `CONTROL(dut.u_lane1.tx_rst_n)
      `CONTROL(dut.u_lane1.tx_por_n)
      `CONTROL(dut.u_lane1.rx_rst_n)
      `CONTROL(dut.u_lane1.rx_por_n)
      `CONTROL(dut.u_lane1.afe_valid)
      `CONTROL(dut.u_lane1.cancel_valid)
      `CONTROL(dut.u_lane1.rtn_valid)
      `CONTROL(dut.u_lane1.tx_side[27:26])
      `CONTROL(dut.u_lane2.tx_rst_n)
      `CONTROL(dut.u_lane2.tx_por_n)
      `CONTROL(dut.u_lane2.rx_rst_n)
      `CONTROL(dut.u_lane2.rx_por_n)
      `CONTROL(dut.u_lane2.afe_valid)
      `CONTROL(dut.u_lane2.cancel_valid)
      `CONTROL(dut.u_lane2.rtn_valid)
      `CONTROL(dut.u_lane2.tx_side[27:26])
      `CONTROL(dut.u_lane3.tx_rst_n)
      `CONTROL(dut.u_lane3.tx_por_n)
      `CONTROL(dut.u_lane3.rx_rst_n)
      `CONTROL(dut.u_lane3.rx_por_n)
      `CONTROL(dut.u_lane3.afe_valid)
      `CONTROL(dut.u_lane3.cancel_valid)
      `CONTROL(dut.u_lane3.rtn_valid)
      `CONTROL(dut.u_lane3.tx_side[27:26])

      // Words behind a valid
      `QUALIFIED(mgmt_out_valid, mgmt_out_data)
      `QUALIFIED(cancel0_valid, cancel0_data)
      `QUALIFIED(cancel1_valid, cancel1_data)
      `QUALIFIED(cancel2_valid, cancel2_data)
      `QUALIFIED(cancel3_valid, cancel3_data)
      `QUALIFIED(dut.u_lane0.rtn_valid, dut.u_lane0.rtn_data)
      `QUALIFIED(dut.u_lane1.rtn_valid, dut.u_lane1.rtn_data)
      `QUALIFIED(dut.u_lane2.rtn_valid, dut.u_lane2.rtn_data)
      `QUALIFIED(dut.u_lane3.rtn_valid, dut.u_lane3.rtn_data)

      if (cancel0_valid === 1'b1) cancel_seen[0] = cancel_seen[0] + 1;
      if (cancel1_valid === 1'b1) cancel_seen[1] = cancel_seen[1] + 1;
      if (cancel2_valid === 1'b1) cancel_seen[2] = cancel_seen[2] + 1;
      if (cancel3_valid === 1'b1) cancel_seen[3] = cancel_seen[3] + 1;
      if (mgmt_out_valid === 1'b1 && mgmt_out_ready === 1'b1) response_seen = response_seen + 1;
    end
  end

  // Reset sequence, then traffic
  // por_n and the domain resets are low together for RESET_CYCLES with every
  // clock running. Checking starts while they are still low, once the
  // synchronizers and the reset trees have had time to act.
  integer lane;

  initial begin
    for (lane = 0; lane < 4; lane = lane + 1) cancel_seen[lane] = 0;
    repeat (CHECK_START) @(posedge tx_clk);
    checking = 1'b1;
    $display("note: checking from tx cycle %0d, resets still low", cycle);
    repeat (RESET_CYCLES - CHECK_START) @(posedge tx_clk);
    por_n = 1'b1;
    afe_valid = 4'hf;
    repeat (12) @(posedge tx_clk);
    rx_rst_n = 4'hf;
    repeat (8) @(posedge tx_clk);
    tx_rst_n = 1'b1;
    $display("note: every reset released at tx cycle %0d", cycle);

    // ready stays low for the 64-cycle quiet time after the tx reset
    repeat (80) @(posedge tx_clk);
    requests_on = 1'b1;

    while (cycle < RESET_CYCLES + 20 + RUN_CYCLES) @(posedge tx_clk);
    checking = 1'b0;

    $display("note: cancelled words with valid: %0d %0d %0d %0d; response words: %0d",
             cancel_seen[0], cancel_seen[1], cancel_seen[2], cancel_seen[3], response_seen);
    for (lane = 0; lane < 4; lane = lane + 1) begin
      if (cancel_seen[lane] == 0) begin
        failures = failures + 1;
        $display("unchecked: cancel%0d_valid was never high, so its data went unchecked", lane);
      end
    end
    if (response_seen == 0) begin
      failures = failures + 1;
      $display("unchecked: no management response came, so mgmt_out_data went unchecked");
    end

    if (failures == 0) begin
      $display("FOURSTATE PASS after %0d tx cycles", cycle);
    end else begin
      $display("FOURSTATE FAIL: %0d findings", failures);
    end
    $finish;
  end

endmodule
