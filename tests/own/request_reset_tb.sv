// Requests that move at the last tx edge before a tx reset takes effect, watched at the ports of enc_top
`timescale 1ns/1fs

module request_reset_tb;

  localparam int LANES = 4;
  localparam int WATCHDOG_CYCLES = 4000;
  localparam int RESPONSE_TIMEOUT = 200;
  localparam int JUDGE_FROM = 6;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 40;

  localparam int TARGET_TOP = 4;
  localparam int TAIL_CTRL = 'h100;
  localparam int IDENT = 'h102;
  localparam logic [15:0] TAIL_CTRL_RESET = 16'h0075;
  localparam logic [15:0] IDENT_VALUE = 16'hEC01;

  // The quiet time: mgmt_in_ready rises after tx edge 64, so a word that
  // waits at the port moves at tx edge 65 (doc/interface.rst, Resets and
  // start-up)
  localparam int WAITING_MOVE = 65;

  `include "enc_top_ports.svh"

  // Run settings
  real period_ns = 0.9375;
  real half_ns;
  real drive_ns;
  real start_ns = 10.0;
  real phase_ns [LANES];
  bit clocks_on = 1'b0;

  // Bookkeeping
  int errors = 0;
  int stray_errors = 0;
  int cases_checked = 0;
  bit finished = 1'b0;

  // Tx domain. sampled[n] is the AND of tx_rst_n and por_n at tx edge n;
  // the domain is in reset at edge n when edge n - 3 sampled it low.
  longint tx_edge = -1;
  bit sampled [longint];
  longint epoch = -1;
  bit in_ready_seen = 1'b0;
  bit out_valid_seen = 1'b0;
  logic [31:0] out_data_seen = 32'b0;
  logic [31:0] send_queue [$];
  longint moved_at [$];
  logic [31:0] received [$];
  event tx_tick;

  // While a response is allowed, mgmt_out_valid may be 1; otherwise every
  // word at mgmt_out is a response to no request.
  bit response_allowed = 1'b0;

  // Functions

  function automatic logic [31:0] header(bit write, int target, int address, int tag);
    return {1'b1, write, 1'b0, 3'(target), 10'(address), 8'(tag), 8'h00};
  endfunction

  function automatic logic [31:0] data_word(logic [15:0] value);
    return {16'b0, value};
  endfunction

  function automatic bit in_reset(longint n);
    if (n < 3 || !sampled.exists(n - 3)) return 1'b1;
    return !sampled[n - 3];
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
  end

  // Tx domain: the management stream and the check on stray responses.
  // Inputs change a fifth of a period after an edge, so the values seen
  // here are those that edge n sampled.

  always @(posedge tx_clk) begin
    tx_edge += 1;
    sampled[tx_edge] = tx_rst_n && por_n;
    #(drive_ns);
    tx_step();
    ->tx_tick;
  end

  function automatic void tx_step();
    longint n = tx_edge;

    if (in_reset(n - 1) && !in_reset(n)) epoch = n;

    if (mgmt_in_valid && in_ready_seen && send_queue.size() > 0) begin
      void'(send_queue.pop_front());
      moved_at.push_back(n);
    end
    if (out_valid_seen && mgmt_out_ready) received.push_back(out_data_seen);

    // Outputs are judged once the power-on reset has acted
    if (n >= JUDGE_FROM && !finished && mgmt_out_valid !== 1'b0 && !response_allowed) begin
      errors += 1;
      stray_errors += 1;
      if (stray_errors <= 5) begin
        $display("ERROR response with no request: mgmt_out_valid %b data %h after tx edge %0d (%0d edges after the tx domain left reset)",
                 mgmt_out_valid, mgmt_out_data, n, n - epoch);
      end
    end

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

  // tx_rst_n low from the next edge for RESET_CYCLES edges
  task automatic tx_reset_pulse();
    tx_rst_n = 1'b0;
    tx_wait(RESET_CYCLES);
    tx_rst_n = 1'b1;
  endtask

  // Waits for the tx domain to leave the reset that began after edge after
  task automatic wait_epoch_after(longint after);
    for (int k = 0; k < 200; k++) begin
      if (epoch > after && tx_edge >= epoch) return;
      @(tx_tick);
    end
    errors += 1;
    $display("ERROR the tx domain did not leave reset by tx edge %0d", tx_edge);
    finish_run();
  endtask

  // The response to the bench's read of a top register: a status word and a data word
  task automatic expect_read(input string name, input int address, input int tag, input logic [15:0] value);
    logic [31:0] status_word;
    logic [31:0] data;
    while (received.size() > 0) begin
      errors += 1;
      $display("ERROR %s: word %h at mgmt_out before the request", name, received.pop_front());
    end
    response_allowed = 1'b1;
    for (int k = 0; k < RESPONSE_TIMEOUT && received.size() < 2; k++) @(tx_tick);
    if (received.size() < 2) begin
      errors += 1;
      $display("ERROR %s: no response to the read of address %h tag %0d", name, 10'(address), tag);
      response_allowed = 1'b0;
      return;
    end
    // The data word moved at this edge; from the next edge on, mgmt_out is
    // judged again, so a response that follows this one is an error
    response_allowed = 1'b0;
    status_word = received.pop_front();
    data = received.pop_front();
    if (status_word !== {1'b1, 2'd0, 3'(TARGET_TOP), 10'(address), 8'(tag), 8'h00} || data !== data_word(value)) begin
      errors += 1;
      $display("ERROR %s: response %h %h, expected the read of address %h tag %0d with status 0 and data %h", name,
               status_word, data, 10'(address), tag, value);
    end
  endtask

  // One case. Its words wait at the port through the quiet time, so the
  // first moves at tx edge 65. tx_rst_n is sampled low at edge 63, which
  // puts the domain in reset from edge 66: edge 65 is the last before the
  // reset takes effect. The words left behind wait through the reset and
  // move at edge 65 of the next epoch, and a read then shows what the
  // request that moved at the last edge left behind.
  task automatic stray_case(input string name, input logic [31:0] words [$],
                            input int check_address, input logic [15:0] check_value, input int tag);
    longint old_epoch;
    longint low_edge;
    longint first_move;
    int moved_before;

    // A case starts in the quiet time, so an earlier case ends with a tx
    // reset of its own, with no word waiting
    if (tx_edge >= epoch + 8) begin
      longint mark = tx_edge;
      tx_reset_pulse();
      wait_epoch_after(mark);
    end
    old_epoch = epoch;
    low_edge = old_epoch + WAITING_MOVE - 2;
    if (tx_edge >= old_epoch + WAITING_MOVE - 4) begin
      errors += 1;
      $display("ERROR %s: the case starts at tx edge %0d, too late in epoch %0d", name, tx_edge, old_epoch);
      return;
    end
    moved_before = moved_at.size();
    foreach (words[k]) send_queue.push_back(words[k]);

    // The drive point after edge low_edge - 1 sets what edge low_edge samples
    wait_tx_edge(low_edge - 1);
    tx_reset_pulse();
    wait_epoch_after(old_epoch);

    // The stimulus must have reached the case that it is written for
    first_move = moved_at.size() > moved_before ? moved_at[moved_before] : -1;
    if (first_move != old_epoch + WAITING_MOVE || in_reset(first_move) || !in_reset(first_move + 1)) begin
      errors += 1;
      $display("ERROR %s: the first word moved at tx edge %0d (epoch %0d + %0d), not at the last edge before the reset took effect",
               name, first_move, old_epoch, first_move - old_epoch);
      return;
    end

    // The read that shows the state after the reset, which waits at the port
    // and must be the first request that gets a response
    wait_tx_edge(epoch + 2);
    send_queue.push_back(header(1'b0, TARGET_TOP, check_address, tag));
    wait (send_queue.size() == 0);
    expect_read(name, check_address, tag, check_value);
    tx_wait(SETTLE_CYCLES);
    cases_checked += 1;
    $display("note: %s: first word moved at tx edge %0d, the last before the reset took effect at %0d; %0d word(s) in all",
             name, first_move - old_epoch, first_move - old_epoch + 1, words.size());
  endtask

  // Start-up: por_n and every other reset stay low for 18 scan_clk periods,
  // which covers at least 16 cycles of every clock

  task automatic power_up();
    clocks_on = 1'b1;
    repeat (18) @(posedge scan_clk);
    @(tx_tick);
    por_n = 1'b1;
    rx_rst_n = 4'hf;
    tx_rst_n = 1'b1;
    wait_epoch_after(0);
  endtask

  // Run control

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (received.size() > 0) begin
      errors += 1;
      $display("ERROR %0d word(s) at mgmt_out after the last response, the first %h", received.size(), received[0]);
    end
    $display("checked %0d cases, %0d errors", cases_checked, errors);
    if (cases_checked != 3) errors += 1;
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
    logic [31:0] words [$];
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns = period_ns / 2.0;
    drive_ns = period_ns / 5.0;
    for (int lane = 0; lane < LANES; lane++) begin
      phase_ns[lane] = period_ns * real'(15 + 23 * lane) / 100.0;
      afe_data[lane] = 30'b0;
    end

    power_up();

    // A whole read: it must get no response, and the ident read after the
    // reset must be the first response
    words = '{header(1'b0, TARGET_TOP, IDENT, 11)};
    stray_case("read moved at the last edge before a tx reset", words, IDENT, IDENT_VALUE, 12);

    // A write header whose data word waits through the reset: the packet is
    // cut, and the data word alone is dropped, so tail_ctrl keeps its reset value
    words = '{header(1'b1, TARGET_TOP, TAIL_CTRL, 21), data_word(16'h0002)};
    stray_case("write header moved at the last edge before a tx reset", words, TAIL_CTRL, TAIL_CTRL_RESET, 22);

    // A write header alone: the next word after the reset is the read's
    // header, which must start a new packet with no status 3 for the cut write
    words = '{header(1'b1, TARGET_TOP, TAIL_CTRL, 31)};
    stray_case("write header alone at the last edge before a tx reset", words, TAIL_CTRL, TAIL_CTRL_RESET, 32);

    finish_run();
  end

endmodule
