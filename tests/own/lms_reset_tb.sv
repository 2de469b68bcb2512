// Short-FIR coefficients across a one-cycle rx reset of each lane, read at the ports of enc_top
`timescale 1ns/1fs

module lms_reset_tb;

  localparam int LANES = 4;
  localparam int ECHO_TAPS = 8;
  localparam int NEXT_TAPS = 12;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int RESPONSE_TIMEOUT = 400;
  localparam int ADAPT_CYCLES = 200;
  localparam int READ_DELAY = 20;

  localparam int ECHO_COEF = 'h00;
  localparam int NEXT_COEF = 'h10;
  localparam int LANE_CTRL = 'h20;

  // Adapt enable 1 and mu 2
  localparam logic [15:0] LANE_CTRL_RESET = 16'h0005;

  `include "enc_top_ports.svh"

  // Run settings
  real period_ns = 0.9375;
  real half_ns;
  real drive_ns;
  real start_ns = 10.0;
  real phase_ns [LANES];
  int reset_cycles = 1;
  bit clocks_on = 1'b0;

  // Bookkeeping
  int errors = 0;
  int valid_errors [LANES];
  int reads_checked = 0;
  int requests_made = 0;
  bit finished = 1'b0;
  logic [31:0] symbol_state = 32'h6a09_e667;
  logic [31:0] noise_state = 32'h3c6e_f372;

  // Tx domain
  longint tx_edge = -1;
  bit in_ready_seen = 1'b0;
  bit out_valid_seen = 1'b0;
  logic [31:0] out_data_seen = 32'b0;
  logic [31:0] send_queue [$];
  logic [31:0] received [$];
  event tx_tick;

  // Rx domains, with edge numbers that follow the tx edge of the same number
  longint rx_edge [LANES];
  longint reset_low_edge [LANES];
  longint release_edge [LANES];
  bit afe_stopped [LANES];

  // Functions

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [31:0] header(bit write, int target, int address, int tag);
    return {1'b1, write, 1'b0, 3'(target), 10'(address), 8'(tag), 8'h00};
  endfunction

  function automatic string coefficient_name(int address);
    if (address < NEXT_COEF) return $sformatf("echo_coef %0d", address - ECHO_COEF);
    return $sformatf("next_coef %0d", address - NEXT_COEF);
  endfunction

  function automatic int coefficient_address(int index);
    if (index < ECHO_TAPS) return ECHO_COEF + index;
    return NEXT_COEF + index - ECHO_TAPS;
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

  // Tx domain: random symbols and the management stream

  always @(posedge tx_clk) begin
    tx_edge += 1;
    #(drive_ns);
    tx_step();
    ->tx_tick;
  end

  function automatic void tx_step();
    if (mgmt_in_valid && in_ready_seen) void'(send_queue.pop_front());
    if (out_valid_seen) received.push_back(out_data_seen);
    in_ready_seen = mgmt_in_ready;
    out_valid_seen = mgmt_out_valid;
    out_data_seen = mgmt_out_data;
    mgmt_in_valid = send_queue.size() > 0;
    mgmt_in_data = mgmt_in_valid ? send_queue[0] : 32'b0;

    symbol_state = xorshift(symbol_state);
    tx_ref_data[31:0] = symbol_state;
    symbol_state = xorshift(symbol_state);
    tx_ref_data[47:32] = symbol_state[15:0];
  endfunction

  task automatic tx_wait(int cycles);
    repeat (cycles) @(tx_tick);
  endtask

  task automatic wait_tx_edge(longint target);
    while (tx_edge < target) @(tx_tick);
  endtask

  // One request at a time, answered by a status word and a data word
  task automatic read_register(input int lane, input int address, output int status, output logic [15:0] data);
    int tag = 1 + requests_made % 255;
    logic [31:0] status_word;
    logic [31:0] data_word;
    send_queue.push_back(header(1'b0, lane, address, tag));
    for (int k = 0; k < RESPONSE_TIMEOUT && received.size() < 2; k++) @(tx_tick);
    requests_made += 1;
    status = -1;
    data = 16'b0;
    if (received.size() < 2) begin
      errors += 1;
      $display("ERROR lane %0d: no response to the read of address %h", lane, address);
      return;
    end
    status_word = received.pop_front();
    data_word = received.pop_front();
    if (status_word[31] != 1'b1 || status_word[28:26] != 3'(lane) || status_word[25:16] != 10'(address)
        || status_word[15:8] != 8'(tag) || status_word[7] != 1'b0 || data_word[31] != 1'b0) begin
      errors += 1;
      $display("ERROR lane %0d: response %h %h does not answer the read of address %h tag %0d", lane,
               status_word, data_word, address, tag);
      return;
    end
    status = int'(status_word[30:29]);
    data = data_word[15:0];
  endtask

  // Rx domains: random AFE words until the lane's reset, then none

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

  // Inputs as sampled at edge m + 1. The reset input changes a fifth of a
  // period after an edge, so exactly reset_cycles edges sample it low.
  function automatic void rx_step(int lane);
    longint m = rx_edge[lane];

    // The domain is in reset from the third edge after the low sample, and
    // afe_valid is low from that sample on, so no valid word may follow
    if (reset_low_edge[lane] >= 0 && m >= reset_low_edge[lane] + 3 && cancel_valid[lane] !== 1'b0) begin
      errors += 1;
      valid_errors[lane] += 1;
      if (valid_errors[lane] <= 4) begin
        $display("ERROR lane %0d cancel_valid after the rx reset: %b at rx edge %0d, %0d edges after the low sample",
                 lane, cancel_valid[lane], m, m - reset_low_edge[lane]);
      end
    end

    if (m + 1 == reset_low_edge[lane]) begin
      rx_rst_n[lane] = 1'b0;
      afe_stopped[lane] = 1'b1;
    end
    if (m + 1 == release_edge[lane]) rx_rst_n[lane] = 1'b1;

    if (afe_stopped[lane] || !por_n) begin
      afe_valid[lane] = 1'b0;
      afe_data[lane] = 30'b0;
      return;
    end
    noise_state = xorshift(noise_state);
    afe_data[lane] = noise_state[29:0];
    afe_valid[lane] = 1'b1;
  endfunction

  // Start-up

  // por_n and every other reset stay low for 18 scan_clk periods, which
  // covers at least 16 cycles of every clock
  task automatic power_up();
    clocks_on = 1'b1;
    repeat (18) @(posedge scan_clk);
    @(tx_tick);
    por_n = 1'b1;
    rx_rst_n = 4'hf;
    tx_rst_n = 1'b1;
  endtask

  // Reset of one lane

  task automatic reset_lane(int lane);
    int status;
    logic [15:0] data;
    int moved = 0;

    // Adaptation before the reset
    read_register(lane, LANE_CTRL, status, data);
    if (status != 0 || data != LANE_CTRL_RESET) begin
      errors += 1;
      $display("ERROR lane %0d lane_ctrl before the rx reset: status %0d data %h, expected status 0 data %h",
               lane, status, data, LANE_CTRL_RESET);
    end
    for (int index = 0; index < ECHO_TAPS + NEXT_TAPS; index++) begin
      read_register(lane, coefficient_address(index), status, data);
      if (status == 0 && data != 16'b0) moved += 1;
    end
    if (moved == 0) begin
      errors += 1;
      $display("ERROR lane %0d: every coefficient reads 0 before the rx reset, so the lane has not adapted", lane);
    end

    // Reset with no request outstanding, AFE valid low from the same edge
    reset_low_edge[lane] = tx_edge + 8;
    release_edge[lane] = reset_low_edge[lane] + reset_cycles;
    wait_tx_edge(release_edge[lane] + READ_DELAY);

    // Every coefficient must have stayed cleared
    for (int index = 0; index < ECHO_TAPS + NEXT_TAPS; index++) begin
      int address = coefficient_address(index);
      read_register(lane, address, status, data);
      reads_checked += 1;
      if (status != 0 || data != 16'b0) begin
        errors += 1;
        $display("ERROR lane %0d %s (address %h) after the rx reset: status %0d data %h, expected status 0 data 0000",
                 lane, coefficient_name(address), 8'(address), status, data);
      end
    end
    $display("note: lane %0d reset low at rx edge %0d for %0d cycle(s), %0d of %0d coefficients nonzero before it",
             lane, reset_low_edge[lane], reset_cycles, moved, ECHO_TAPS + NEXT_TAPS);
  endtask

  // Run control

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("checked %0d coefficient reads in %0d requests, %0d errors", reads_checked, requests_made, errors);
    if (reads_checked != LANES * (ECHO_TAPS + NEXT_TAPS)) errors += 1;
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
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    half_ns = period_ns / 2.0;
    drive_ns = period_ns / 5.0;
    for (int lane = 0; lane < LANES; lane++) begin
      phase_ns[lane] = period_ns * real'(15 + 23 * lane) / 100.0;
      rx_edge[lane] = -1;
      reset_low_edge[lane] = -1;
      release_edge[lane] = -1;
      afe_stopped[lane] = 1'b0;
      afe_data[lane] = 30'b0;
      valid_errors[lane] = 0;
    end

    power_up();
    tx_wait(ADAPT_CYCLES);
    for (int lane = 0; lane < LANES; lane++) reset_lane(lane);
    finish_run();
  end

endmodule
