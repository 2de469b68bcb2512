// Review bench of the late architecture changes, one run per +test= value
`timescale 1ns/1fs

module enc_review_tb;

  localparam int LANES = 4;
  localparam int HISTORY = 65536;
  localparam real PERIOD = 0.9375;
  localparam real DRIVE = 0.1875;
  localparam real START = 10.0;
  localparam int LATENCY_LOW = 8;
  localparam int LATENCY_HIGH = 13;
  localparam int TARGET_TOP = 4;
  localparam int TAIL_CTRL = 'h100;
  localparam int LANE_CTRL = 'h20;
  localparam int LANE_STATUS = 'h21;
  localparam logic [15:0] LANE_CTRL_RESET = 16'h0005;
  localparam int POR_CYCLES = 180;

  // Ports
  logic tx_clk = 1'b0;
  logic [3:0] rx_clk = 4'b0;
  logic scan_clk = 1'b0;
  logic por_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic [3:0] rx_rst_n = 4'b0;
  logic [47:0] tx_ref_data = 48'b0;
  logic [31:0] mgmt_in_data = 32'b0;
  logic mgmt_in_valid = 1'b0;
  logic mgmt_in_ready;
  logic [31:0] mgmt_out_data;
  logic mgmt_out_valid;
  logic [29:0] afe_data [LANES];
  logic [3:0] afe_valid = 4'b0;
  logic [35:0] cancel_data [LANES];
  logic [3:0] cancel_valid;
  logic [19:0] scan_out;

  initial for (int l = 0; l < LANES; l++) afe_data[l] = 30'b0;

  enc_top dut (
    .tx_clk(tx_clk),
    .rx_clk0(rx_clk[0]),
    .rx_clk1(rx_clk[1]),
    .rx_clk2(rx_clk[2]),
    .rx_clk3(rx_clk[3]),
    .scan_clk(scan_clk),
    .por_n(por_n),
    .tx_rst_n(tx_rst_n),
    .rx_rst_n0(rx_rst_n[0]),
    .rx_rst_n1(rx_rst_n[1]),
    .rx_rst_n2(rx_rst_n[2]),
    .rx_rst_n3(rx_rst_n[3]),
    .tx_ref_data(tx_ref_data),
    .mgmt_in_data(mgmt_in_data),
    .mgmt_in_valid(mgmt_in_valid),
    .mgmt_in_ready(mgmt_in_ready),
    .mgmt_out_data(mgmt_out_data),
    .mgmt_out_valid(mgmt_out_valid),
    .mgmt_out_ready(1'b1),
    .afe0_data(afe_data[0]),
    .afe0_valid(afe_valid[0]),
    .afe1_data(afe_data[1]),
    .afe1_valid(afe_valid[1]),
    .afe2_data(afe_data[2]),
    .afe2_valid(afe_valid[2]),
    .afe3_data(afe_data[3]),
    .afe3_valid(afe_valid[3]),
    .cancel0_data(cancel_data[0]),
    .cancel0_valid(cancel_valid[0]),
    .cancel1_data(cancel_data[1]),
    .cancel1_valid(cancel_valid[1]),
    .cancel2_data(cancel_data[2]),
    .cancel2_valid(cancel_valid[2]),
    .cancel3_data(cancel_data[3]),
    .cancel3_valid(cancel_valid[3]),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'b0),
    .scan_out(scan_out)
  );

  // Settings
  string test_name = "";
  string dump_path = "";
  real phase [LANES] = '{0.10, 0.55, 0.90, 0.03};
  int checks = 0;
  int misses = 0;
  int miss_count [string];

  // Tx history, indexed by tx edge
  longint tx_edge = -1;
  bit tx_sample [HISTORY];
  logic [47:0] tx_hist [HISTORY];
  longint epoch = -1;

  // Rx history, indexed by rx edge of each lane
  longint rx_edge [LANES] = '{-1, -1, -1, -1};
  bit rx_sample [LANES][HISTORY];
  logic [30:0] afe_hist [LANES][HISTORY];
  bit out_valid [LANES][HISTORY];
  logic [35:0] out_word [LANES][HISTORY];
  int afe_mode [LANES] = '{0, 0, 0, 0};
  bit afe_on [LANES] = '{0, 0, 0, 0};
  longint rx_release [LANES] = '{-1, -1, -1, -1};

  // Management stream
  logic [31:0] send_queue [$];
  bit driven_valid = 1'b0;
  bit ready_seen = 1'b0;
  bit out_seen = 1'b0;
  logic [31:0] out_word_seen = 32'b0;
  logic [31:0] received [$];
  longint last_move = -1;
  longint first_ready_edge = -1;
  int next_tag = 1;

  // Latency measurement
  bit measuring [LANES];
  int hits [LANES][LATENCY_HIGH + 1];
  int wrong [LANES][LATENCY_HIGH + 1];
  int measured [LANES];

  // Replay dump
  int dump_file = 0;

  function automatic int ring(longint n);
    return int'(n & longint'(HISTORY - 1));
  endfunction

  function automatic int level(logic [3:0] code);
    return 2 * int'(code) - 15;
  endfunction

  function automatic int pair_of(int lane, int q);
    if (q == 0) return lane;
    return (q - 1 < lane) ? q - 1 : q;
  endfunction

  function automatic void verdict(string name, bit ok, string text);
    checks += 1;
    if (!miss_count.exists(name)) miss_count[name] = 0;
    if (!ok) begin
      misses += 1;
      miss_count[name] += 1;
      if (miss_count[name] <= 8) $display("MISS %s: %s", name, text);
    end
  endfunction

  // Clocks

  initial forever begin
    #5.0 scan_clk = 1'b1;
    #5.0 scan_clk = 1'b0;
  end

  bit settings_done = 1'b0;

  initial begin
    wait (settings_done);
    #(START);
    forever begin
      tx_clk = 1'b1;
      #(PERIOD / 2.0);
      tx_clk = 1'b0;
      #(PERIOD / 2.0);
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_rx_clock
    initial begin
      wait (settings_done);
      #(START + phase[l] * PERIOD);
      forever begin
        rx_clk[l] = 1'b1;
        #(PERIOD / 2.0);
        rx_clk[l] = 1'b0;
        #(PERIOD / 2.0);
      end
    end
  end

  // Tx domain: edges, stimulus and the management stream

  function automatic bit tx_in_reset(longint n);
    if (n < 3) return 1'b1;
    return !tx_sample[ring(n - 3)];
  endfunction

  initial begin : tx_domain
    forever begin
      @(posedge tx_clk);
      tx_edge += 1;
      tx_sample[ring(tx_edge)] = tx_rst_n && por_n;
      tx_hist[ring(tx_edge)] = tx_ref_data;
      #(DRIVE);
      tx_step(tx_edge);
    end
  end

  function automatic void tx_step(longint n);
    if (tx_in_reset(n) && !tx_in_reset(n + 1)) begin
      epoch = n + 1;
      first_ready_edge = -1;
    end

    // Transfers at edge n
    if (driven_valid && ready_seen) begin
      if (send_queue[0][31]) last_move = n;
      void'(send_queue.pop_front());
    end
    if (out_seen) begin
      received.push_back(out_word_seen);
    end
    if (tx_in_reset(n)) begin
      received.delete();
    end
    if (epoch >= 0 && n >= epoch && mgmt_in_ready && first_ready_edge < 0) first_ready_edge = n;

    ready_seen = mgmt_in_ready;
    out_seen = mgmt_out_valid;
    out_word_seen = mgmt_out_data;
    driven_valid = send_queue.size() > 0;
    mgmt_in_valid = driven_valid;
    mgmt_in_data = driven_valid ? send_queue[0] : 32'h0;
    tx_ref_data = {16'($urandom), $urandom};
  endfunction

  // Rx domains: AFE stimulus and cancelled words

  for (genvar l = 0; l < LANES; l++) begin : g_rx_domain
    initial begin
      forever begin
        @(posedge rx_clk[l]);
        rx_edge[l] += 1;
        rx_sample[l][ring(rx_edge[l])] = rx_rst_n[l] && por_n;
        if (rx_edge[l] > 0 && rx_sample[l][ring(rx_edge[l])] && !rx_sample[l][ring(rx_edge[l] - 1)]) rx_release[l] = rx_edge[l];
        #(DRIVE);
        rx_step(l, rx_edge[l]);
      end
    end
  end

  // Synthetic echo and NEXT in AFE LSB. The AFE word of rx edge m holds lag
  // 0 of TX word m - 4, as at a TX latency of six cycles.
  localparam int ECHO_LENGTH = 6;
  localparam int ECHO_RESPONSE [ECHO_LENGTH] = '{0, 4, 9, -3, 2, 1};
  localparam int NEXT_RESPONSE [4] = '{1, 3, -1, 1};

  function automatic int symbol_at(int pair, longint u);
    longint n = u / 3;
    if (u < 0) return -15;
    return level(tx_hist[ring(n)][12 * pair + 4 * int'(u % 3) +: 4]);
  endfunction

  function automatic logic [29:0] channel_word(int lane, longint m);
    logic [29:0] word;
    longint t = m - 4;
    for (int i = 0; i < 3; i++) begin
      longint u = 3 * t + i;
      int sample = int'($urandom_range(2)) - 1;
      for (int k = 0; k < ECHO_LENGTH; k++) sample += ECHO_RESPONSE[k] * symbol_at(lane, u - k);
      for (int q = 1; q < 4; q++)
        for (int k = 0; k < 4; k++) sample += (q == 2 ? 2 : 1) * NEXT_RESPONSE[k] * symbol_at(pair_of(lane, q), u - k - 2);
      if (sample > 511) sample = 511;
      if (sample < -512) sample = -512;
      word[10 * i +: 10] = 10'(sample);
    end
    return word;
  endfunction

  function automatic void rx_step(int lane, longint m);
    logic [29:0] word;
    out_valid[lane][ring(m)] = cancel_valid[lane];
    out_word[lane][ring(m)] = cancel_data[lane];
    if (measuring[lane]) measure_step(lane, m);

    // AFE word of edge m + 1, small random samples or the synthetic channel
    if (afe_mode[lane] == 1) begin
      word = channel_word(lane, m + 1);
    end else begin
      for (int i = 0; i < 3; i++) word[10 * i +: 10] = 10'(int'($urandom_range(400)) - 200);
    end
    afe_data[lane] = word;
    afe_valid[lane] = afe_on[lane];
    afe_hist[lane][ring(m + 1)] = {afe_on[lane], word};
    if (dump_file != 0) begin
      $fdisplay(dump_file, "rx %0d %0d %h %0d %h", lane, m, afe_hist[lane][ring(m + 1)], cancel_valid[lane], cancel_data[lane]);
    end
  endfunction

  // With adaptation off, echo tap 0 at 0x0100 and no replica, sample i of
  // the cancelled word is 4 a - 16 L, exactly.
  function automatic bit probe_match(int lane, longint m, int offset);
    logic [30:0] afe = afe_hist[lane][ring(m - 6)];
    logic [47:0] tx = tx_hist[ring(m - offset)];
    for (int i = 0; i < 3; i++) begin
      int a = int'($signed(afe[10 * i +: 10]));
      int expected = 4 * a - 16 * level(tx[12 * lane + 4 * i +: 4]);
      if (int'($signed(out_word[lane][ring(m)][12 * i +: 12])) != expected) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void measure_step(int lane, longint m);
    int total = 0;
    if (!out_valid[lane][ring(m)] || !afe_hist[lane][ring(m - 6)][30]) return;
    for (int k = LATENCY_LOW; k <= LATENCY_HIGH; k++) begin
      if (probe_match(lane, m, k)) hits[lane][k] += 1;
      else wrong[lane][k] += 1;
      total = hits[lane][k] + wrong[lane][k];
    end
    if (total < 48) return;
    measuring[lane] = 1'b0;
    measured[lane] = -1;
    for (int k = LATENCY_LOW; k <= LATENCY_HIGH; k++) begin
      if (wrong[lane][k] == 0) measured[lane] = (measured[lane] == -1) ? k : -2;
    end
  endfunction

  // Waiting

  // Every wait returns between the drive point after a tx edge and the next
  // edge, where the bench changes its inputs.
  task automatic tick();
    @(posedge tx_clk);
    #(0.4);
  endtask

  task automatic tx_wait(int cycles);
    longint target = tx_edge + cycles;
    while (tx_edge < target) tick();
  endtask

  task automatic until_edge(longint n);
    while (tx_edge < n) tick();
  endtask

  task automatic wait_quiet();
    while (epoch < 0 || tx_edge < epoch + 66) tick();
  endtask

  // Management requests

  function automatic logic [31:0] header(bit write, int target, int address, int tag);
    return {1'b1, write, 1'b0, 3'(target), 10'(address), 8'(tag), 8'h00};
  endfunction

  // Sends one request and waits for its two response words. Returns status
  // -1 when no response came within the time-out.
  task automatic request(input bit write, input int target, input int address, input logic [15:0] value,
                         output int status, output logic [15:0] data, output longint moved_at,
                         input int timeout = 600);
    int tag = next_tag;
    longint limit;
    next_tag = (next_tag % 255) + 1;
    received.delete();
    send_queue.push_back(header(write, target, address, tag));
    if (write) send_queue.push_back({16'h0, value});
    status = -1;
    data = 16'h0;
    limit = tx_edge + timeout;
    while (received.size() < 2 && tx_edge < limit) tick();
    moved_at = last_move;
    if (received.size() >= 2) begin
      if (received[0][31] && received[0][15:8] == 8'(tag)) begin
        status = int'(received[0][30:29]);
        data = received[1][15:0];
      end else begin
        status = -2;
      end
    end
    send_queue.delete();
  endtask

  task automatic call(bit write, int target, int address, logic [15:0] value, output int status, output logic [15:0] data);
    longint moved_at;
    request(write, target, address, value, status, data, moved_at);
    if (moved_at < 0) status = -3;
  endtask

  task automatic must(bit write, int target, int address, logic [15:0] value, string name);
    int status;
    logic [15:0] data;
    call(write, target, address, value, status, data);
    verdict(name, status == 0, $sformatf("%s target %0d address %h: status %0d", write ? "write" : "read", target, address, status));
  endtask

  // Reset sequences

  // por_n for every clock's 16 cycles, then rx and tx released rx_hold and
  // tx_hold cycles after it
  task automatic power_up(int rx_hold = 12, int tx_hold = 20, bit quiet = 1'b1);
    for (int l = 0; l < LANES; l++) afe_on[l] = 1'b0;
    por_n = 1'b0;
    tx_rst_n = 1'b0;
    rx_rst_n = 4'h0;
    epoch = -1;
    tx_wait(POR_CYCLES);
    por_n = 1'b1;
    for (int k = 0; ; k++) begin
      if (k == rx_hold) rx_rst_n = 4'hf;
      if (k == tx_hold) tx_rst_n = 1'b1;
      if (k >= rx_hold && k >= tx_hold) break;
      tick();
    end
    if (quiet) wait_quiet();
  endtask

  // Adaptation off, echo tap 0 at 0x0100, replica off
  task automatic probe_setup(bit top, logic [3:0] lanes);
    if (top) must(1'b1, TARGET_TOP, TAIL_CTRL, 16'h0000, "probe set-up");
    for (int l = 0; l < LANES; l++) begin
      if (lanes[l]) begin
        must(1'b1, l, LANE_CTRL, 16'h0000, "probe set-up");
        must(1'b1, l, 0, 16'h0100, "probe set-up");
      end
    end
    for (int l = 0; l < LANES; l++) afe_on[l] = 1'b1;
  endtask

  task automatic measure_all();
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k <= LATENCY_HIGH; k++) begin
        hits[l][k] = 0;
        wrong[l][k] = 0;
      end
      measured[l] = -3;
    end
    tx_wait(16);
    for (int l = 0; l < LANES; l++) measuring[l] = 1'b1;
    while (measuring[0] || measuring[1] || measuring[2] || measuring[3]) tick();
  endtask

  // Latency after every reset order, each released at every slot of a block

  task automatic run_latency();
    int reference [LANES];
    int order_count = 5;
    string order_name [5] = '{"tx alone", "rx alone", "tx then rx", "rx then tx", "tx and rx together"};

    power_up();
    probe_setup(1'b1, 4'hf);
    measure_all();
    for (int l = 0; l < LANES; l++) begin
      reference[l] = measured[l];
      $display("lane %0d phase %0.2f: cancelled word at rx edge t+%0d after power-on", l, phase[l], measured[l]);
      verdict("latency measured after power-on", measured[l] > 0, $sformatf("lane %0d: %0d", l, measured[l]));
      if (phase[l] >= 0.1 && phase[l] <= 0.9)
        verdict("six cycles and the phase", measured[l] == 10, $sformatf("lane %0d phase %0.2f: t+%0d", l, phase[l], measured[l]));
    end

    for (int order = 0; order < order_count; order++) begin
      for (int slot = 0; slot < 16; slot++) begin
        longint release_edge;
        // Release at the tx edge whose word sits in the given slot
        release_edge = tx_edge + 40;
        release_edge += (16 + slot - int'((release_edge - epoch) % 16)) % 16;
        for (int l = 0; l < LANES; l++) afe_on[l] = 1'b0;
        case (order)
          0: begin
            until_edge(release_edge - 7);
            tx_rst_n = 1'b0;
            until_edge(release_edge - 1);
            tx_rst_n = 1'b1;
          end
          1: begin
            until_edge(release_edge - 7);
            rx_rst_n = 4'h0;
            until_edge(release_edge - 1);
            rx_rst_n = 4'hf;
          end
          2: begin
            until_edge(release_edge - 10);
            tx_rst_n = 1'b0;
            until_edge(release_edge - 7);
            rx_rst_n = 4'h0;
            until_edge(release_edge - 4);
            tx_rst_n = 1'b1;
            until_edge(release_edge - 1);
            rx_rst_n = 4'hf;
          end
          3: begin
            until_edge(release_edge - 10);
            rx_rst_n = 4'h0;
            until_edge(release_edge - 7);
            tx_rst_n = 1'b0;
            until_edge(release_edge - 4);
            rx_rst_n = 4'hf;
            until_edge(release_edge - 1);
            tx_rst_n = 1'b1;
          end
          default: begin
            until_edge(release_edge - 7);
            tx_rst_n = 1'b0;
            rx_rst_n = 4'h0;
            until_edge(release_edge - 1);
            tx_rst_n = 1'b1;
            rx_rst_n = 4'hf;
          end
        endcase
        if (order != 1) wait_quiet();
        else tx_wait(12);
        probe_setup(order != 1, (order == 0) ? 4'h0 : 4'hf);
        measure_all();
        for (int l = 0; l < LANES; l++) begin
          verdict("latency equal to the power-on latency", measured[l] == reference[l],
                  $sformatf("%s, release in slot %0d: lane %0d t+%0d, after power-on t+%0d", order_name[order], slot, l, measured[l], reference[l]));
        end
      end
      $display("order '%s' released in each of 16 slots: done", order_name[order]);
    end

    // por_n again, with tx and rx released together, rx long after tx, tx
    // long after rx, and tx first
    for (int variant = 0; variant < 4; variant++) begin
      int rx_holds [4] = '{0, 40, 12, 30};
      int tx_holds [4] = '{0, 20, 60, 0};
      int rx_hold = rx_holds[variant];
      int tx_hold = tx_holds[variant];
      power_up(rx_hold, tx_hold);
      probe_setup(1'b1, 4'hf);
      measure_all();
      for (int l = 0; l < LANES; l++) begin
        $display("power-on %0d (rx %0d, tx %0d cycles after por_n): lane %0d t+%0d", variant, rx_hold, tx_hold, l, measured[l]);
        if (phase[l] >= 0.1 && phase[l] <= 0.9)
          verdict("latency equal to the power-on latency", measured[l] == reference[l],
                  $sformatf("power-on variant %0d: lane %0d t+%0d, first power-on t+%0d", variant, l, measured[l], reference[l]));
        else
          verdict("power-on latency within one count", measured[l] >= reference[l] - 1 && measured[l] <= reference[l] + 1,
                  $sformatf("power-on variant %0d: lane %0d t+%0d", variant, l, measured[l]));
      end
    end
  endtask

  // Status of a lane read made d cycles after the lane's rx domain leaves reset

  task automatic run_rx_window();
    power_up();
    for (int l = 0; l < LANES; l++) begin
      int first_done = -1;
      for (int d = 0; d <= 12; d++) begin
        longint released;
        longint target;
        int status;
        logic [15:0] data;
        longint moved_at;
        rx_rst_n[l] = 1'b0;
        tx_wait(12);
        rx_release[l] = -1;
        rx_rst_n[l] = 1'b1;
        // The domain leaves reset at the third rx edge after the one that
        // sampled the input high, and rx edge k follows tx edge k.
        while (rx_release[l] < 0) tick();
        released = rx_release[l] + 3;
        target = released + d;
        until_edge(target - 2);
        request(1'b0, l, LANE_CTRL, 16'h0, status, data, moved_at);
        verdict("header moved at the planned edge", moved_at == target,
                $sformatf("lane %0d d %0d: moved at %0d, planned %0d", l, d, moved_at, target));
        $display("lane %0d phase %0.2f: read moved %0d tx cycles after the rx domain left reset: status %0d data %h",
                 l, phase[l], moved_at - released, status, data);
        if (moved_at - released >= 1) begin
          verdict("status 2 only for a lane in reset when the request was made",
                  status == 0 && data == LANE_CTRL_RESET,
                  $sformatf("lane %0d: read moved %0d cycles after its rx domain left reset, status %0d", l, moved_at - released, status));
          if (status == 0 && first_done < 0) first_done = int'(moved_at - released);
        end
        tx_wait(20);
      end
      $display("lane %0d: first read answered with status 0 moved %0d cycles after the rx domain left reset", l, first_done);
    end
  endtask

  // Lane writes cut by a short rx reset or by a tx reset

  task automatic run_write_cut();
    int made_down = 0;
    int made_dropped = 0;
    power_up();
    for (int delta = 0; delta < 24; delta++) begin
      int lane = delta % LANES;
      int status;
      int read_status;
      logic [15:0] data;
      logic [15:0] written = 16'h0030 | 16'((delta % 7) << 1) | 16'h1;
      longint moved_at;
      longint target;

      // Short rx reset of the lane during the write's flight
      target = tx_edge + 10;
      until_edge(target - 2);
      fork
        request(1'b1, lane, LANE_CTRL, written, status, data, moved_at);
        begin
          while (last_move < target - 1) tick();
          until_edge(last_move + delta);
          rx_rst_n[lane] = 1'b0;
          tx_wait(1);
          rx_rst_n[lane] = 1'b1;
        end
      join
      tx_wait(40);
      call(1'b0, lane, LANE_CTRL, 16'h0, read_status, data);
      $display("rx pulse %0d cycles after the write header moved (lane %0d): status %0d, lane_ctrl reads %h (status %0d)",
               delta, lane, status, data, read_status);
      if (status == 2 && data == written) made_down += 1;
      verdict("status 2 means the write was not made", !(status == 2 && read_status == 0 && data == written),
              $sformatf("lane %0d, rx reset pulse %0d cycles after the header moved: status 2, lane_ctrl reads the written %h", lane, delta, data));
      tx_wait(10);
    end

    for (int delta = 0; delta < 24; delta++) begin
      int lane = delta % LANES;
      int status;
      int read_status;
      logic [15:0] data;
      logic [15:0] written = 16'h0030 | 16'((delta % 7) << 1) | 16'h1;
      longint moved_at;
      longint target;
      longint reset_edge;
      longint previous_epoch;
      bit answered;

      // Lane back at its reset value first
      rx_rst_n[lane] = 1'b0;
      tx_wait(8);
      rx_rst_n[lane] = 1'b1;
      tx_wait(20);

      previous_epoch = epoch;
      target = tx_edge + 10;
      until_edge(target - 2);
      fork
        request(1'b1, lane, LANE_CTRL, written, status, data, moved_at, 120);
        begin
          while (last_move < target - 1) tick();
          reset_edge = last_move + delta;
          until_edge(reset_edge);
          tx_rst_n = 1'b0;
          tx_wait(2);
          tx_rst_n = 1'b1;
        end
      join
      answered = status >= 0;
      while (epoch == previous_epoch) tick();
      wait_quiet();
      call(1'b0, lane, LANE_CTRL, 16'h0, read_status, data);
      $display("tx reset %0d cycles after the write header moved (lane %0d): %s, lane_ctrl reads %h (status %0d)",
               delta, lane, answered ? $sformatf("status %0d", status) : "no response", data, read_status);
      if (!answered && data == written) made_dropped += 1;
      verdict("a dropped request is not carried out", answered || !(read_status == 0 && data == written),
              $sformatf("lane %0d, tx reset %0d cycles after the header moved: no response, lane_ctrl reads the written %h", lane, delta, data));
    end
    $display("writes made but answered with status 2: %0d; writes made with no response: %0d", made_down, made_dropped);
  endtask

  // Quiet time and the first access after each reset

  task automatic run_quiet();
    int status;
    logic [15:0] data;
    longint moved_at;
    int pulses [3] = '{1, 5, 20};

    power_up(12, 20, 1'b0);
    for (int round = 0; round < 4; round++) begin
      longint previous = epoch;
      if (round > 0) begin
        tx_rst_n = 1'b0;
        tx_wait(pulses[round - 1]);
        tx_rst_n = 1'b1;
        while (epoch == previous) tick();
      end

      // A read held at the port from cycle 10 must move at the first ready cycle
      while (epoch < 0 || tx_edge < epoch + 10) tick();
      request(1'b0, 0, LANE_CTRL, 16'h0, status, data, moved_at);
      $display("round %0d: mgmt_in_ready first high after edge epoch+%0d, held read moved at edge epoch+%0d, status %0d",
               round, first_ready_edge - epoch, moved_at - epoch, status);
      verdict("mgmt_in_ready low in cycles 0 to 63 and high in cycle 64", first_ready_edge == epoch + 64,
              $sformatf("round %0d: first high after edge epoch+%0d", round, first_ready_edge - epoch));
      verdict("request held in the quiet time moves in the first cycle after it", moved_at == epoch + 65,
              $sformatf("round %0d: moved at epoch+%0d", round, moved_at - epoch));
      verdict("first lane access after the quiet time answered", status == 0, $sformatf("round %0d: status %0d", round, status));
      must(1'b0, TARGET_TOP, 'h102, 16'h0, "top read after the quiet time");
      tx_wait(30);
    end
  endtask

  // Register changes while the lanes adapt, dumped for model/review_replay.py

  task automatic event_write(int lane, int address, logic [15:0] value);
    int status;
    logic [15:0] data;
    longint moved_at;
    request(1'b1, lane, address, value, status, data, moved_at);
    verdict("scenario write answered", status == 0, $sformatf("lane %0d address %h: status %0d", lane, address, status));
    $fdisplay(dump_file, "event %0d %0d %0d %0d", lane, moved_at, address, value);
  endtask

  task automatic run_changes();
    int status;
    logic [15:0] data;
    if (dump_path == "") $fatal(1, "+dump=FILE is needed");
    power_up();
    probe_setup(1'b1, 4'hf);
    measure_all();
    for (int l = 0; l < LANES; l++) afe_mode[l] = 1;
    for (int l = 0; l < LANES; l++) must(1'b1, l, 0, 16'h0000, "scenario set-up");
    call(1'b0, 0, LANE_STATUS, 16'h0, status, data);
    tx_wait(20);

    dump_file = $fopen(dump_path, "w");
    $fdisplay(dump_file, "echo_taps %0d", int'(data[7:4]) + 8);
    $fdisplay(dump_file, "epoch %0d", epoch);
    for (int l = 0; l < LANES; l++) $fdisplay(dump_file, "latency %0d %0d", l, measured[l]);
    $fdisplay(dump_file, "start %0d", tx_edge + 2);
    tx_wait(4);

    // Adaptation on in every lane, each with its own mu
    for (int l = 0; l < LANES; l++) event_write(l, LANE_CTRL, 16'(1 | ((4 + l % 3) << 1)));
    tx_wait(150);

    // next_offset steps while lane 0 adapts
    event_write(0, LANE_CTRL, 16'h003b);
    tx_wait(97);
    event_write(0, LANE_CTRL, 16'h0019);
    tx_wait(61);
    event_write(0, LANE_CTRL, 16'h002b);
    tx_wait(80);

    // Adapt enable off and on again in lane 1
    event_write(1, LANE_CTRL, 16'h000a);
    tx_wait(43);
    event_write(1, LANE_CTRL, 16'h000b);
    tx_wait(70);

    // Coefficient writes while lane 2 adapts
    event_write(2, 2, 16'h0c00);
    tx_wait(33);
    event_write(2, 'h15, 16'hf400);
    tx_wait(51);
    event_write(2, LANE_CTRL, 16'h001f);
    tx_wait(40);
    event_write(2, 'h1b, 16'h7fff);
    tx_wait(70);

    // Everything at once in lane 3
    event_write(3, LANE_CTRL, 16'h0037);
    event_write(3, 'h11, 16'h0300);
    event_write(3, LANE_CTRL, 16'h0004);
    tx_wait(25);
    event_write(3, LANE_CTRL, 16'h0023);
    tx_wait(90);
    $fdisplay(dump_file, "stop %0d", tx_edge);
    $fclose(dump_file);
    dump_file = 0;
  endtask

  // Tx history for the replay
  task automatic dump_tx(longint first, longint last);
    int file = $fopen({dump_path, ".tx"}, "w");
    for (longint n = first; n <= last; n++) $fdisplay(file, "%0d %h", n, tx_hist[ring(n)]);
    $fclose(file);
  endtask

  // Run control

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("dump=%s", dump_path));
    for (int l = 0; l < LANES; l++) begin
      int percent;
      if ($value$plusargs($sformatf("phase%0d=%%d", l), percent)) phase[l] = real'(percent) / 100.0;
    end
    for (int l = 0; l < LANES; l++) measuring[l] = 1'b0;
    settings_done = 1'b1;
    case (test_name)
      "latency": run_latency();
      "rx_window": run_rx_window();
      "write_cut": run_write_cut();
      "quiet": run_quiet();
      "changes": begin
        run_changes();
        dump_tx(0, tx_edge);
      end
      default: $fatal(1, "unknown +test=%s", test_name);
    endcase
    foreach (miss_count[name]) $display("check %-60s misses %0d", name, miss_count[name]);
    $display("%0d checks, %0d misses", checks, misses);
    if (misses == 0 && checks > 0) $display("REVIEW PASS %s", test_name);
    else $display("REVIEW FAIL %s", test_name);
    $finish;
  end

  // Watchdog
  initial begin
    #(400000.0);
    $display("REVIEW FAIL %s: watchdog", test_name);
    $finish;
  end

endmodule
