// Tail replica across an rx reset of each lane, judged at the ports of enc_top
`timescale 1ns/1fs

module replica_reset_tb;

  localparam int LANES = 4;
  localparam int RING = 4096;
  localparam int TX_TO_CANCEL = 11;
  localparam int AFE_TO_CANCEL = 7;
  localparam int WATCHDOG_CYCLES = 6000;
  localparam int RESPONSE_TIMEOUT = 400;
  localparam int MISMATCHES_SHOWN = 8;

  localparam int TARGET_TOP = 4;
  localparam int TAIL_CTRL = 'h100;
  localparam int LANE_CTRL = 'h20;

  // Apply on, adapt enable and tail_mu clear
  localparam logic [15:0] TAIL_APPLY_ONLY = 16'h0040;

  // Every symbol at code 15, so that D of every block is 48 * 15
  localparam logic [47:0] TX_SYMBOLS = '1;
  localparam longint BLOCK_LEVELS = 720;

  `include "enc_top_ports.svh"

  // Run settings
  real period_ns = 0.9375;
  real half_ns;
  real drive_ns;
  real start_ns = 10.0;
  real phase_ns [LANES];
  int reset_slot = 14;
  bit clocks_on = 1'b0;

  // Bookkeeping
  int errors = 0;
  int words_checked = 0;
  int requests_checked = 0;
  bit finished = 1'b0;
  logic [31:0] noise_state = 32'h1d2c_3b4a;

  // Tx domain
  longint tx_edge = -1;
  bit tx_high_before = 1'b0;
  longint epoch = -1;
  bit in_ready_seen = 1'b0;
  bit out_valid_seen = 1'b0;
  logic [31:0] out_data_seen = 32'b0;
  logic [31:0] send_queue [$];
  logic [31:0] received [$];
  longint last_moved = -1;
  event tx_tick;

  // Rx domains, with edge numbers that follow the tx edge of the same number
  longint rx_edge [LANES];
  logic [30:0] afe_hist [LANES][RING];

  // Tail coefficient of tap 0 of each pair and the replica it gives
  int tail_weight [LANES];
  longint replica_written [LANES];

  // Timeline of the lane under test, as rx edges and TX words from t = 0
  bit armed [LANES];
  longint drive_from [LANES];
  longint check_before_from [LANES];
  longint reset_low_edge [LANES];
  longint release_edge [LANES];
  longint first_seen_block [LANES];
  longint quiet_until_word [LANES];
  longint end_edge [LANES];
  int stale_block_words [LANES];

  // Functions

  function automatic int ring(longint n);
    return int'(n & longint'(RING - 1));
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic logic [31:0] header(bit write, int target, int address, int tag);
    return {1'b1, write, 1'b0, 3'(target), 10'(address), 8'(tag), 8'h00};
  endfunction

  function automatic logic [9:0] noise_sample();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return 10'($signed(noise_state[7:0]));
  endfunction

  // R(k) of the lane. After an rx reset the lane counts slots only from the
  // first block start that it sees, so the slot-8 word of the block before
  // that start is not taken and R is 0 up to that block.
  function automatic longint replica(int lane, longint k, bit after_reset);
    if (after_reset && k <= first_seen_block[lane]) return 0;
    return replica_written[lane];
  endfunction

  function automatic logic [35:0] predict(int lane, longint t, logic [29:0] afe, bit after_reset);
    logic [35:0] word;
    longint k = t / 16;
    longint previous = replica(lane, k - 1, after_reset);
    longint current = replica(lane, k, after_reset);
    for (int i = 0; i < 3; i++) begin
      longint j = 3 * (t % 16) + i;
      longint tail = ((48 - j) * previous + j * current) >>> 6;
      longint residual = 64 * longint'($signed(afe[10 * i +: 10])) - tail;
      word[12 * i +: 12] = 12'(clamp(residual >>> 4, -2048, 2047));
    end
    return word;
  endfunction

  function automatic void fail_word(int lane, longint m, string what, bit valid, logic [35:0] seen, logic [35:0] expected);
    errors += 1;
    if (errors > MISMATCHES_SHOWN) return;
    $display("ERROR lane %0d rx edge %0d (t = %0d): %s, valid %b data %h, expected %h",
             lane, m, m - TX_TO_CANCEL - epoch, what, valid, seen, expected);
  endfunction

  // Clocks

  initial begin : scan_clock
    forever begin
      #5.0 scan_clk = 1'b1;
      #5.0 scan_clk = 1'b0;
    end
  end

  initial begin : tx_clock
    wait (clocks_on);
    #(start_ns);
    forever begin
      tx_clk = 1'b1;
      #(half_ns);
      tx_clk = 1'b0;
      #(half_ns);
    end
  end

  // Tx domain: management stream and symbols

  always @(posedge tx_clk) begin
    bit tx_high;
    tx_high = tx_rst_n && por_n;
    tx_edge += 1;
    if (tx_high && !tx_high_before && epoch < 0) epoch = tx_edge + 3;
    tx_high_before = tx_high;
    #(drive_ns);
    tx_step();
    ->tx_tick;
  end

  function automatic void tx_step();
    if (mgmt_in_valid && in_ready_seen) begin
      last_moved = tx_edge;
      void'(send_queue.pop_front());
    end
    if (out_valid_seen) received.push_back(out_data_seen);
    in_ready_seen = mgmt_in_ready;
    out_valid_seen = mgmt_out_valid;
    out_data_seen = mgmt_out_data;
    mgmt_in_valid = send_queue.size() > 0;
    mgmt_in_data = mgmt_in_valid ? send_queue[0] : 32'b0;
  endfunction

  task automatic tx_wait(int cycles);
    repeat (cycles) @(tx_tick);
  endtask

  task automatic wait_tx_edge(longint target);
    while (tx_edge < target) @(tx_tick);
  endtask

  // One request at a time, answered by a status word and a data word
  task automatic request(input bit write, input int target, input int address, input logic [15:0] value,
                         output int status, output logic [15:0] data);
    int tag = 1 + requests_checked % 255;
    logic [31:0] status_word;
    logic [31:0] data_word;
    send_queue.push_back(header(write, target, address, tag));
    if (write) send_queue.push_back({16'b0, value});
    for (int k = 0; k < RESPONSE_TIMEOUT && received.size() < 2; k++) @(tx_tick);
    requests_checked += 1;
    status = -1;
    data = 16'b0;
    if (received.size() < 2) begin
      errors += 1;
      $display("ERROR no response to target %0d address %h", target, address);
      return;
    end
    status_word = received.pop_front();
    data_word = received.pop_front();
    if (status_word[31] != 1'b1 || status_word[28:26] != 3'(target) || status_word[25:16] != 10'(address)
        || status_word[15:8] != 8'(tag) || status_word[7] != write || data_word[31] != 1'b0) begin
      errors += 1;
      $display("ERROR response %h %h does not answer target %0d address %h tag %0d", status_word, data_word,
               target, address, tag);
      return;
    end
    status = int'(status_word[30:29]);
    data = data_word[15:0];
  endtask

  task automatic write_register(int target, int address, logic [15:0] value);
    int status;
    logic [15:0] unused;
    request(1'b1, target, address, value, status, unused);
    if (status != 0) begin
      errors += 1;
      $display("ERROR write of %h to target %0d address %h: status %0d", value, target, address, status);
    end
  endtask

  task automatic expect_register(int target, int address, logic [15:0] value);
    int status;
    logic [15:0] data;
    request(1'b0, target, address, 16'b0, status, data);
    if (status != 0 || data != value) begin
      errors += 1;
      $display("ERROR read of target %0d address %h: status %0d data %h, expected %h", target, address, status,
               data, value);
    end
  endtask

  // Rx domains: AFE words, rx resets and cancelled words

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    initial begin : rx_clock
      wait (clocks_on);
      #(start_ns + phase_ns[lane]);
      forever begin
        rx_clk[lane] = 1'b1;
        #(half_ns);
        rx_clk[lane] = 1'b0;
        #(half_ns);
      end
    end

    always @(posedge rx_clk[lane]) begin
      rx_edge[lane] += 1;
      #(drive_ns);
      rx_step(lane);
    end
  end

  function automatic void rx_step(int lane);
    longint m = rx_edge[lane];
    longint next_word = m + 1 - 4 - epoch;
    logic [30:0] afe = 31'b0;

    if (armed[lane] && !finished) check_word(lane, m);

    // Reset input as sampled at edge m + 1
    if (armed[lane] && m + 1 == reset_low_edge[lane]) rx_rst_n[lane] = 1'b0;
    if (armed[lane] && m + 1 == release_edge[lane]) rx_rst_n[lane] = 1'b1;

    // AFE word captured at edge m + 1, cancelled against TX word m + 1 - 4.
    // Words that the lane may take after its reset carry 0 until the
    // replica returns, so that the short LMS has nothing to learn from
    // before lane_ctrl turns it off.
    if (armed[lane] && m + 1 >= drive_from[lane] && m + 1 + AFE_TO_CANCEL <= end_edge[lane]) begin
      afe[30] = 1'b1;
      if (next_word < 16 * (first_seen_block[lane] - 3) || next_word >= quiet_until_word[lane]) begin
        for (int i = 0; i < 3; i++) afe[10 * i +: 10] = noise_sample();
      end
    end
    afe_hist[lane][ring(m + 1)] = afe;
    afe_data[lane] = afe[29:0];
    afe_valid[lane] = afe[30];
  endfunction

  function automatic void check_word(int lane, longint m);
    bit valid = cancel_valid[lane];
    logic [35:0] word = cancel_data[lane];
    longint t = m - TX_TO_CANCEL - epoch;
    logic [30:0] afe = afe_hist[lane][ring(m - AFE_TO_CANCEL)];
    logic [35:0] expected;

    // Words before the reset, with the replica in every block
    if (m >= check_before_from[lane] && m <= reset_low_edge[lane]) begin
      expected = predict(lane, t, afe[29:0], 1'b0);
      words_checked += 1;
      if (!valid || word != expected) fail_word(lane, m, "before the rx reset", valid, word, expected);
    end

    // The lane refills for eight edges after its last edge in reset
    if (m >= release_edge[lane] + 3 && m < release_edge[lane] + 10) begin
      words_checked += 1;
      if (valid || word != 36'b0) fail_word(lane, m, "lane still refilling", valid, word, 36'b0);
    end

    if (m >= release_edge[lane] + 10 && m <= end_edge[lane]) begin
      expected = predict(lane, t, afe[29:0], 1'b1);
      words_checked += 1;
      if (t / 16 == first_seen_block[lane] + 1) stale_block_words[lane] += 1;
      if (!valid || word != expected) fail_word(lane, m, "after the rx reset", valid, word, expected);
    end
  endfunction

  // Start-up

  // por_n and every other reset stay low for 18 scan_clk periods, which
  // covers at least 16 cycles of every clock. The rx domains leave reset
  // before the tx domain, so that every lane sees the first block start.
  task automatic power_up();
    clocks_on = 1'b1;
    repeat (18) @(posedge scan_clk);
    @(tx_tick);
    por_n = 1'b1;
    tx_wait(12);
    rx_rst_n = 4'hf;
    tx_wait(8);
    tx_rst_n = 1'b1;
    wait_tx_edge(64'd0);
    while (epoch < 0 || tx_edge < epoch) @(tx_tick);
  endtask

  // Tail adaptation off and apply on, one tail tap per pair, and the short
  // LMS of every lane off, so that every cancelled word follows from the
  // registers
  task automatic set_registers();
    write_register(TARGET_TOP, TAIL_CTRL, TAIL_APPLY_ONLY);
    for (int lane = 0; lane < LANES; lane++) begin
      tail_weight[lane] = 1024 + 512 * lane;
      replica_written[lane] = clamp((longint'(tail_weight[lane]) * BLOCK_LEVELS) >>> 8, -524288, 524287);
      write_register(TARGET_TOP, 24 * lane, 16'(tail_weight[lane]));
      expect_register(TARGET_TOP, 24 * lane, 16'(tail_weight[lane]));
      write_register(lane, LANE_CTRL, 16'h0000);
    end
    expect_register(TARGET_TOP, TAIL_CTRL, TAIL_APPLY_ONLY);
  endtask

  // Reset of one lane

  // The lane takes R(k+1) in slot 8 of block k, so an rx reset sampled low
  // after that slot meets replica registers that hold R(k) and R(k+1).
  task automatic reset_lane(int lane);
    int status;
    logic [15:0] unused;
    longint carrier;
    longint block = (tx_edge - epoch) / 16 + 4;

    check_before_from[lane] = epoch + 16 * (block - 2) + TX_TO_CANCEL;
    drive_from[lane] = epoch + 16 * (block - 2) + 4;
    reset_low_edge[lane] = epoch + 16 * block + reset_slot;

    // Released so that the first TX word after the reset is in slot 2
    release_edge[lane] = epoch + 16 * (block + 2) + 3;
    first_seen_block[lane] = block + 3;
    quiet_until_word[lane] = 16 * (first_seen_block[lane] + 1);
    end_edge[lane] = epoch + 16 * (first_seen_block[lane] + 4) - 1 + TX_TO_CANCEL;
    stale_block_words[lane] = 0;
    armed[lane] = 1'b1;

    // An rx reset returns lane_ctrl to 0x0005, so the short LMS is turned
    // off again by the first write that the lane carries out
    wait_tx_edge(release_edge[lane] + 6);
    request(1'b1, lane, LANE_CTRL, 16'h0000, status, unused);
    carrier = last_moved + 3;
    if ((carrier - epoch) % 16 == 0 || (carrier - epoch) % 16 == 8) carrier += 1;
    if (status != 0 || carrier - epoch >= quiet_until_word[lane]) begin
      errors += 1;
      $display("ERROR lane %0d: lane_ctrl write after the rx reset got status %0d and rides with word %0d, needed before word %0d",
               lane, status, carrier - epoch, quiet_until_word[lane]);
    end

    while (rx_edge[lane] <= end_edge[lane] + 2) @(tx_tick);
    armed[lane] = 1'b0;
    if (stale_block_words[lane] != 16) begin
      errors += 1;
      $display("ERROR lane %0d: %0d words checked in the first block with a replica after the reset", lane,
               stale_block_words[lane]);
    end
    $display("note: lane %0d reset in slot %0d of block %0d with R = %0d, lane_ctrl from word %0d, replica back in block %0d",
             lane, reset_slot, first_seen_block[lane] - 3, replica_written[lane], carrier - epoch,
             first_seen_block[lane] + 1);
  endtask

  // Run control

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("checked %0d cancelled words and %0d requests, %0d errors", words_checked, requests_checked, errors);
    if (words_checked == 0) errors += 1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : watchdog
    wait (clocks_on);
    wait (tx_edge >= WATCHDOG_CYCLES);
    errors += 1;
    $display("ERROR watchdog: run still going after %0d tx cycles", WATCHDOG_CYCLES);
    finish_run();
  end

  initial begin : main
    tx_ref_data = TX_SYMBOLS;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("reset_slot=%d", reset_slot));
    half_ns = period_ns / 2.0;
    drive_ns = period_ns / 5.0;
    for (int lane = 0; lane < LANES; lane++) begin
      phase_ns[lane] = period_ns * real'(15 + 23 * lane) / 100.0;
      rx_edge[lane] = -1;
      armed[lane] = 1'b0;
      afe_data[lane] = 30'b0;
      for (int k = 0; k < RING; k++) afe_hist[lane][k] = 31'b0;
    end

    power_up();
    set_registers();
    tx_wait(64);
    for (int lane = 0; lane < LANES; lane++) reset_lane(lane);
    finish_run();
  end

endmodule
