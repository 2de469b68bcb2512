// Self-checking top-level testbench of enc_top, one run per +test= value
`timescale 1ns/1fs

module enc_tb;

  localparam int LANES = 4;
  localparam int RING = 8192;
  localparam int BLOCK_RING = 256;
  localparam int MAX_WORDS = 16384;
  localparam int LAT_MIN = 8;
  localparam int LAT_MAX = 13;
  localparam int RESPONSE_TIMEOUT = 800;

  // Rx edges from TX word t to its cancelled word at a mid-period phase, and from an AFE word
  // to its cancelled word
  localparam int TX_TO_CANCEL = 11;
  localparam int AFE_TO_CANCEL = 7;

  localparam int TX_ZERO = 0;
  localparam int TX_RANDOM = 1;
  localparam int TX_VECTOR = 2;
  localparam int TX_CONST = 3;

  localparam int AFE_IDLE = 0;
  localparam int AFE_RANDOM = 1;
  localparam int AFE_VECTOR = 2;
  localparam int AFE_CONST = 3;
  localparam int AFE_TRACK = 4;
  localparam int AFE_BALANCED = 5;

  localparam int CHECK_NONE = 0;
  localparam int CHECK_VECTOR = 1;
  localparam int CHECK_VECTOR_VALID = 2;
  localparam int CHECK_STATIC = 3;
  localparam int CHECK_LOOP = 4;
  localparam int CHECK_LMS = 5;

  // Loop bounds kept in variables so that the simulator does not unroll the prediction loops
  int echo_span = 16;
  int next_span = 4;
  int tail_span = 24;
  int lat_low = LAT_MIN;
  int lat_high = LAT_MAX;
  int sample_span = 3;

  localparam int WORD_VALID = 0;
  localparam int WORD_INVALID = 1;
  localparam int WORD_UNSURE = 2;

  localparam int TARGET_TOP = 4;
  localparam int TAIL_CTRL = 'h100;
  localparam int TOP_STATUS = 'h101;
  localparam int IDENT = 'h102;
  localparam int LANE_CTRL = 'h20;
  localparam int LANE_STATUS = 'h21;

  // Reset values from the register maps
  localparam logic [15:0] TAIL_CTRL_RESET = 16'h0075;
  localparam logic [15:0] LANE_CTRL_RESET = 16'h0005;
  localparam logic [15:0] IDENT_VALUE = 16'hec01;

  // Ports
  logic tx_clk = 1'b0;
  logic rx_clk0 = 1'b0;
  logic rx_clk1 = 1'b0;
  logic rx_clk2 = 1'b0;
  logic rx_clk3 = 1'b0;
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
  logic mgmt_out_ready = 1'b1;
  logic [29:0] afe_data [LANES];
  logic [3:0] afe_valid = 4'b0;
  logic [35:0] cancel_data [LANES];
  logic [3:0] cancel_valid;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = 20'b0;
  logic [19:0] scan_out;

  enc_top dut (
    .tx_clk(tx_clk),
    .rx_clk0(rx_clk0),
    .rx_clk1(rx_clk1),
    .rx_clk2(rx_clk2),
    .rx_clk3(rx_clk3),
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
    .mgmt_out_ready(mgmt_out_ready),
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
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "";
  string cases_root = "tests/cases";
  string cases_dir = "";
  real period_ns = 0.9375;
  longint period_fs = 937500;
  longint half_fs = 468750;
  longint start_fs = 10000000;
  real drive_ns = 0.1875;
  longint drive_fs = 187500;
  longint phase_fs [LANES];
  longint jitter_fs [LANES];
  bit clocks_on = 1'b0;
  longint watchdog_cycles = 20000;

  // Check bookkeeping
  int check_count [string];
  int check_fail [string];
  int errors = 0;
  bit finished = 1'b0;
  bit checking_on = 1'b0;

  // Tx domain history
  longint tx_edge = -1;
  bit tx_sample [RING];
  logic [47:0] tx_hist [RING];
  longint epoch = -1;
  longint epoch_count = 0;
  longint first_epoch = -1;
  int tx_source = TX_ZERO;
  logic [47:0] tx_const = 48'b0;
  int block_sum [2][LANES][BLOCK_RING];
  event tx_tick;

  // Rx domain history
  longint rx_edge [LANES];
  bit rx_sample [LANES][RING];
  logic [30:0] afe_hist [LANES][RING];
  longint rx_last_reset [LANES];
  longint rx_release_edge [LANES];
  longint rx_reset_sampled [LANES];
  longint rx_first_valid [LANES];
  longint check_from_edge [LANES];
  int afe_source [LANES];
  logic [29:0] afe_const [LANES];
  int afe_invalid_rate = 0;
  int afe_extreme_rate = 8;
  int check_mode [LANES];

  // Mirrors of the registers that the predictions use
  int echo_mirror [LANES][16];
  int next_mirror [LANES][3][4];
  int offset_mirror [LANES];
  bit adapt_mirror [LANES];
  int mu_mirror [LANES];
  int lane_hold [LANES];
  longint lane_resume [LANES];

  // Window shift of the line entries loaded for each FIR cycle, as a list of changes
  localparam int SHIFT_CHANGES = 64;
  longint shift_from [LANES][SHIFT_CHANGES];
  int shift_value [LANES][SHIFT_CHANGES];
  int shift_changes [LANES];

  // Register values before a timed write, used for TX words (or replicas) ahead of its switch
  int echo_previous [LANES][16];
  int next_previous [LANES][3][4];
  int offset_previous [LANES];
  longint lane_switch [LANES];
  int tail_previous [2][LANES][24];
  longint tail_switch [2][LANES][24];
  bit tail_apply_previous [2];
  longint tail_apply_from [2];
  int tail_mirror [2][LANES][24];
  bit tail_apply [2];
  bit tail_adapt [2];
  longint tail_known_from [2][LANES];
  longint tail_fresh_until [2];
  longint epoch_of_slot [2];
  int tail_hold = 0;

  // Latency measurement
  int latency [LANES];
  int latency_ref [LANES];
  bit measuring [LANES];
  int measure_hits [LANES][LAT_MAX + 1];
  int measure_misses [LANES][LAT_MAX + 1];
  int measure_samples [LANES];
  int measure_done [LANES];
  int latency_low [LANES];
  int latency_high [LANES];
  int tail_words_checked = 0;
  bit with_tail = 1'b0;

  // Adaptation loop state
  bit loop_started [LANES];
  longint loop_accum [LANES];
  longint loop_update [LANES][3];
  longint loop_start [LANES];
  int loop_mu [LANES];
  int loop_cycles [LANES];
  int coef_count = 24;

  // Short LMS followed tap by tap, from the first valid word after an rx reset
  bit lms_started [LANES];
  longint lms_floor [LANES];
  longint lms_accum [LANES][28];
  longint lms_gradient [LANES][4][28];
  bit lms_take [LANES][4];
  int lms_watch [LANES];
  longint lms_used [LANES][RING];
  int lms_rows [LANES];

  // Cancelled words by TX word, for residuals formed at the ports
  bit seen_valid [LANES][RING];
  logic [35:0] seen_word [LANES][RING];
  longint seen_at [LANES][RING];

  // Throughput
  bit line_valid [LANES * MAX_WORDS];
  real line_ns [LANES * MAX_WORDS];

  // Vectors
  logic [51:0] vec_tx [MAX_WORDS];
  logic [31:0] vec_afe [LANES * MAX_WORDS];
  logic [39:0] vec_cancel [LANES * MAX_WORDS];
  logic [31:0] vec_meta [4];
  int vec_words = 0;
  int vec_limit = 0;
  int vec_echo_taps = 0;

  // Management stream
  logic [31:0] send_queue [$];
  bit in_ready_seen = 1'b0;
  bit out_valid_seen = 1'b0;
  logic [31:0] out_data_seen = 32'b0;
  bit have_status = 1'b0;
  logic [31:0] status_word = 32'b0;
  longint last_header_accept = -1;
  longint words_accepted = 0;
  longint ready_high_after_epoch = -1;
  longint last_word_accept = -1;
  longint word_shown_at = -1;
  longint status_shown_at = -1;
  longint last_response_shown = -1;
  longint header_moved [int];
  int next_tag = 1;
  int echo_taps = 12;

  typedef struct {
    logic [31:0] head;
    logic [31:0] data;
    longint taken_at;
    longint shown_at;
  } response_t;

  response_t responses [$];

  // Helpers

  function automatic int ring(longint n);
    return int'(n & longint'(RING - 1));
  endfunction

  function automatic real fs_ns(longint fs);
    return real'(fs) / 1.0e6;
  endfunction

  function automatic bit check(string name, bit ok);
    if (finished) return 1'b1;
    if (!check_count.exists(name)) begin
      check_count[name] = 0;
      check_fail[name] = 0;
    end
    check_count[name] += 1;
    if (!ok) begin
      check_fail[name] += 1;
      errors += 1;
    end
    return ok;
  endfunction

  function automatic void detail(string name, string text);
    if (finished) return;
    if (check_fail.exists(name) && check_fail[name] > 5) return;
    $display("ERROR %s at %0.3f ns: %s", name, $realtime, text);
  endfunction

  function automatic void fail(string name, string text);
    void'(check(name, 1'b0));
    detail(name, text);
  endfunction

  function automatic int level(logic [3:0] code);
    return 2 * int'(code) - 15;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int sign_of(longint value);
    if (value > 0) return 1;
    if (value < 0) return -1;
    return 0;
  endfunction

  // Pair heard on tx_sym position q of a lane (0 own, then the others in rising order)
  function automatic int pair_of(int lane, int q);
    if (q == 0) return lane;
    return (q - 1 < lane) ? q - 1 : q;
  endfunction

  function automatic logic [31:0] header(bit write, int target, int address, int tag);
    return {1'b1, write, 1'b0, 3'(target), 10'(address), 8'(tag), 8'h00};
  endfunction

  function automatic logic [31:0] data_word(logic [15:0] value);
    return {16'h0000, value};
  endfunction

  function automatic logic [47:0] random48();
    return {16'($urandom), $urandom};
  endfunction

  // Reset state as seen by each domain

  // A domain is in reset at edge n when its reset was sampled low at edge n-3.
  function automatic bit tx_in_reset(longint n);
    if (n < 3) return 1'b1;
    if (n - 3 > tx_edge) return !(tx_rst_n && por_n);
    return !tx_sample[ring(n - 3)];
  endfunction

  function automatic bit rx_in_reset(int lane, longint n);
    if (n < 3) return 1'b1;
    if (n - 3 > rx_edge[lane]) return !(rx_rst_n[lane] && por_n);
    return !rx_sample[lane][ring(n - 3)];
  endfunction

  // A word taken in reset is invalid. One taken just before the reset may still be in the top
  // or the FIFO write when the reset arrives, so it can come out either way.
  function automatic int tx_word_state(longint n);
    if (tx_in_reset(n)) return WORD_INVALID;
    for (int k = 1; k <= next_span; k++) begin
      if (tx_in_reset(n + k)) return WORD_UNSURE;
    end
    if (first_epoch < 0 || n < first_epoch) return WORD_INVALID;
    return WORD_VALID;
  endfunction

  function automatic longint epoch_for(longint n, output int slot);
    slot = int'(epoch_count % 2);
    if (epoch >= 0 && n >= epoch) return epoch;
    slot = int'((epoch_count + 1) % 2);
    return epoch_of_slot[slot];
  endfunction

  // Shift of a lane_ctrl value. The unused code 3'b100 acts as -3.
  function automatic int window_of(logic [15:0] value);
    if (value[8:6] == 3'b100) return -3;
    return int'($signed(value[8:6]));
  endfunction

  function automatic int window_at(int lane, longint row);
    for (int k = shift_changes[lane] - 1; k >= 0; k--) begin
      if (row >= shift_from[lane][k]) return shift_value[lane][k];
    end
    return 0;
  endfunction

  function automatic void window_change(int lane, longint row, int value);
    if (shift_changes[lane] == SHIFT_CHANGES) begin
      for (int k = 1; k < SHIFT_CHANGES; k++) begin
        shift_from[lane][k - 1] = shift_from[lane][k];
        shift_value[lane][k - 1] = shift_value[lane][k];
      end
      shift_changes[lane] -= 1;
    end
    shift_from[lane][shift_changes[lane]] = row;
    shift_value[lane][shift_changes[lane]] = value;
    shift_changes[lane] += 1;
  endfunction

  // Symbol level of pair p at global symbol index u, with code 0 before the first word after power-on
  function automatic bit symbol_level(int pair, longint u, output int value);
    longint n = u / 3;
    int i = int'(u % 3);
    value = 0;
    if (first_epoch >= 0 && n < first_epoch) begin
      value = -15;
      return 1'b1;
    end
    if (tx_word_state(n) != WORD_VALID) return 1'b0;
    value = level(tx_hist[ring(n)][12 * pair + 4 * i +: 4]);
    return 1'b1;
  endfunction

  // Level at position v of a lane's line for a pair, three positions per FIR cycle. An entry
  // keeps the window shift of the cycle that loaded it, so a change repeats or skips symbols.
  function automatic bit line_level(int lane, int pair, longint v, output int value);
    longint row = (v >= 0) ? v / 3 : -((2 - v) / 3);
    return symbol_level(pair, v - window_at(lane, row), value);
  endfunction

  // Tail replica R(k) of a pair, from the mirror of the epoch in the given slot
  function automatic bit tail_replica(int slot, int pair, longint k, output longint value);
    longint total = 0;
    value = 0;
    if (k <= tail_fresh_until[slot]) return 1'b1;
    if (tail_hold > 0) return 1'b0;
    if (k < tail_known_from[slot][pair]) return 1'b0;
    if (k >= tail_apply_from[slot] ? !tail_apply[slot] : !tail_apply_previous[slot]) return 1'b1;
    if (tail_adapt[slot]) return 1'b0;
    for (int t = 0; t < tail_span; t++) begin
      longint m = k - 2 - t;
      int weight = (k >= tail_switch[slot][pair][t]) ? tail_mirror[slot][pair][t] : tail_previous[slot][pair][t];
      if (weight != 0 && m >= 0) begin
        total += longint'(weight) * longint'(block_sum[slot][pair][int'(m % BLOCK_RING)]);
      end
    end
    value = clamp(total >>> 8, -524288, 524287);
    return 1'b1;
  endfunction

  function automatic bit tail_term(int pair, longint n, int i, output longint value);
    int slot;
    longint start = epoch_for(n, slot);
    longint t;
    longint k;
    longint j;
    longint previous;
    longint current;
    value = 0;
    if (start < 0 || n < start) return 1'b0;
    t = n - start;
    k = t / 16;
    j = 3 * (t % 16) + i;
    if (!tail_replica(slot, pair, k - 1, previous)) return 1'b0;
    if (!tail_replica(slot, pair, k, current)) return 1'b0;
    value = ((48 - j) * previous + j * current) >>> 6;
    return 1'b1;
  endfunction

  // Sum that sample i of TX word n subtracts from 64a (tail replica, echo and NEXT)
  function automatic bit replica_sum(int lane, longint n, int i, output longint value);
    longint tail;
    int level_value;
    bit written = n >= lane_switch[lane];
    int offset = written ? offset_mirror[lane] : offset_previous[lane];
    value = 0;
    if (!tail_term(lane, n, i, tail)) return 1'b0;
    if (tail != 0) with_tail = 1'b1;
    value = tail;
    for (int t = 0; t < echo_span; t++) begin
      int coefficient = written ? echo_mirror[lane][t] : echo_previous[lane][t];
      if (coefficient != 0) begin
        if (!line_level(lane, lane, 3 * n + i - t, level_value)) return 1'b0;
        value += longint'(coefficient) * level_value;
      end
    end
    for (int q = 1; q < next_span; q++) begin
      for (int t = 0; t < next_span; t++) begin
        int coefficient = written ? next_mirror[lane][q - 1][t] : next_previous[lane][q - 1][t];
        if (coefficient != 0) begin
          if (!line_level(lane, pair_of(lane, q), 3 * n + i - t - offset, level_value)) return 1'b0;
          value += longint'(coefficient) * level_value;
        end
      end
    end
    return 1'b1;
  endfunction

  // Cancelled word predicted from the register mirrors, for tx latency lat
  function automatic bit predict(int lane, longint m, int lat, output logic [35:0] word);
    logic [30:0] afe = afe_hist[lane][ring(m - AFE_TO_CANCEL)];
    longint n = m - lat;
    word = 36'b0;
    with_tail = 1'b0;
    if (adapt_mirror[lane]) return 1'b0;
    for (int i = 0; i < sample_span; i++) begin
      longint s = 64 * longint'($signed(afe[10 * i +: 10]));
      longint subtracted;
      if (!replica_sum(lane, n, i, subtracted)) return 1'b0;
      s -= subtracted;
      word[12 * i +: 12] = 12'(clamp(s >>> 4, -2048, 2047));
    end
    return 1'b1;
  endfunction

  // Clocks

  initial begin : scan_clock
    forever begin
      #5.0 scan_clk = 1'b1;
      #5.0 scan_clk = 1'b0;
    end
  end

  initial begin : tx_clock
    longint now_fs = 0;
    longint target;
    wait (clocks_on);
    now_fs = longint'($realtime * 1.0e6);
    forever begin
      target = start_fs + (tx_edge + 1) * period_fs;
      #(fs_ns(target - now_fs));
      now_fs = target;
      tx_edge = tx_edge + 1;
      tx_sample[ring(tx_edge)] = tx_rst_n && por_n;
      tx_hist[ring(tx_edge)] = tx_ref_data;
      tx_clk = 1'b1;
      #(fs_ns(half_fs));
      now_fs += half_fs;
      tx_clk = 1'b0;
    end
  end

  // One process runs all four rx clocks and their drive points. Each rx edge follows its
  // tx edge by the lane's phase, plus jitter where a run asks for it.
  longint rx_steps [LANES];
  bit rx_stopped [LANES];
  longint rx_skipped [LANES];

  function automatic longint rx_rise_time(int lane, longint n);
    longint offset = phase_fs[lane];
    if (jitter_fs[lane] > 0) offset += longint'($urandom_range(2 * int'(jitter_fs[lane]))) - jitter_fs[lane];
    if (offset == 0 || offset == period_fs) offset += 1;
    return start_fs + n * period_fs + offset;
  endfunction

  function automatic void set_rx_clock(int lane, logic level);
    case (lane)
      0: rx_clk0 = level;
      1: rx_clk1 = level;
      2: rx_clk2 = level;
      default: rx_clk3 = level;
    endcase
  endfunction

  initial begin : rx_clocks
    longint now_fs;
    longint rise [LANES];
    longint fall [LANES];
    longint drive [LANES];
    longint next;
    longint never = 64'h7fff_ffff_ffff_ffff;
    int lane;
    int kind;
    wait (clocks_on);
    now_fs = longint'($realtime * 1.0e6);
    for (int l = 0; l < LANES; l++) begin
      rise[l] = rx_rise_time(l, 0);
      fall[l] = never;
      drive[l] = never;
    end
    forever begin
      next = never;
      lane = 0;
      kind = 0;
      for (int l = 0; l < LANES; l++) begin
        if (fall[l] < next) begin
          next = fall[l];
          lane = l;
          kind = 1;
        end
        if (rise[l] < next) begin
          next = rise[l];
          lane = l;
          kind = 0;
        end
        if (drive[l] < next) begin
          next = drive[l];
          lane = l;
          kind = 2;
        end
      end
      #(fs_ns(next - now_fs));
      now_fs = next;
      case (kind)
        0: begin
          rx_edge[lane] = rx_edge[lane] + 1;
          rx_sample[lane][ring(rx_edge[lane])] = rx_rst_n[lane] && por_n;
          rise[lane] = rx_rise_time(lane, rx_edge[lane] + 1);
          // A stopped clock keeps its edge count, so that the lane stays in step when it runs again.
          if (rx_stopped[lane]) begin
            rx_skipped[lane] += 1;
            afe_hist[lane][ring(rx_edge[lane] + 1)] = 31'b0;
          end else begin
            set_rx_clock(lane, 1'b1);
            fall[lane] = now_fs + half_fs;
            drive[lane] = now_fs + drive_fs;
          end
        end
        1: begin
          set_rx_clock(lane, 1'b0);
          fall[lane] = never;
        end
        default: begin
          drive[lane] = never;
          rx_steps[lane] += 1;
          rx_step(lane);
        end
      endcase
    end
  end

  // Tx domain: stimulus, management stream and port checks

  initial begin : tx_domain
    wait (clocks_on);
    forever begin
      @(posedge tx_clk);
      #(drive_ns);
      tx_step();
      ->tx_tick;
    end
  end

  function automatic void tx_step();
    longint n = tx_edge;
    bit moved_out;

    // A response cut by a tx reset is dropped with the queue.
    if (tx_in_reset(n) && !tx_in_reset(n - 1)) have_status = 1'b0;

    // New epoch: the next edge captures t = 0
    if (tx_in_reset(n) && !tx_in_reset(n + 1)) begin
      epoch_count += 1;
      epoch = n + 1;
      if (first_epoch < 0) first_epoch = epoch;
      start_tail_epoch();
      ready_high_after_epoch = -1;
    end

    // Decimated TX of the current epoch
    if (epoch >= 0 && n >= epoch && !tx_in_reset(n)) begin
      int slot = int'(epoch_count % 2);
      longint t = n - epoch;
      int k = int'((t / 16) % BLOCK_RING);
      for (int p = 0; p < LANES; p++) begin
        int total = (t % 16 == 0) ? 0 : block_sum[slot][p][k];
        for (int i = 0; i < 3; i++) total += level(tx_hist[ring(n)][12 * p + 4 * i +: 4]);
        block_sum[slot][p][k] = total;
      end
    end

    // Transfers at edge n
    if (mgmt_in_valid && in_ready_seen) begin
      words_accepted += 1;
      last_word_accept = n;
      if (send_queue.size() > 0) begin
        if (send_queue[0][31]) begin
          last_header_accept = n;
          header_moved[int'(send_queue[0][15:8])] = n;
        end
        void'(send_queue.pop_front());
      end
    end
    // Words from before the reset has acted are not judged.
    moved_out = out_valid_seen && mgmt_out_ready;
    if (moved_out && checking_on) receive_word(out_data_seen, n);
    if (mgmt_out_valid && (!out_valid_seen || moved_out)) word_shown_at = n;

    if (checking_on && !finished) begin
      if (tx_in_reset(n)) begin
        if (!check("ports idle in tx reset", !mgmt_in_ready && !mgmt_out_valid))
          detail("ports idle in tx reset", $sformatf("edge %0d: mgmt_in_ready %b mgmt_out_valid %b", n, mgmt_in_ready, mgmt_out_valid));
      end else if (out_valid_seen && !moved_out) begin
        if (!check("mgmt_out holds word until it moves", mgmt_out_valid && mgmt_out_data == out_data_seen))
          detail("mgmt_out holds word until it moves", $sformatf("held %h, now valid %b data %h", out_data_seen, mgmt_out_valid, mgmt_out_data));
      end
      if (epoch >= 0 && n >= epoch && n <= epoch + 62) begin
        if (!check("quiet time after tx reset", !mgmt_in_ready))
          detail("quiet time after tx reset", $sformatf("mgmt_in_ready high %0d cycles after the tx domain left reset", n - epoch));
      end
      if (epoch >= 0 && n >= epoch && mgmt_in_ready && ready_high_after_epoch < 0) begin
        ready_high_after_epoch = n;
        $display("note: mgmt_in_ready first high after edge epoch+%0d", n - epoch);
      end
      if (epoch >= 0 && n == epoch + 66 && ready_high_after_epoch < 0)
        fail("quiet time after tx reset", "mgmt_in_ready still low 66 cycles after the tx domain left reset");

      // Port rules that hold in every cycle
      if (last_word_accept >= 0 && last_word_accept >= n - 1) begin
        if (!check("mgmt_in_ready low for two cycles after a move", !mgmt_in_ready))
          detail("mgmt_in_ready low for two cycles after a move", $sformatf("word moved at edge %0d, mgmt_in_ready high after edge %0d", last_word_accept, n));
      end
      if (!mgmt_out_valid) begin
        if (!check("mgmt_out_data 0 while mgmt_out_valid is 0", mgmt_out_data == 32'b0))
          detail("mgmt_out_data 0 while mgmt_out_valid is 0", $sformatf("edge %0d: mgmt_out_data %h", n, mgmt_out_data));
      end
    end

    in_ready_seen = mgmt_in_ready;
    out_valid_seen = mgmt_out_valid;
    out_data_seen = mgmt_out_data;

    // Drive the next edge
    mgmt_in_valid = send_queue.size() > 0;
    mgmt_in_data = mgmt_in_valid ? send_queue[0] : $urandom;
    case (tx_source)
      TX_RANDOM: tx_ref_data = random48();
      TX_CONST: tx_ref_data = tx_const;
      TX_VECTOR: begin
        longint t = n + 1 - epoch;
        if (epoch >= 0 && t >= 0 && t < vec_limit) tx_ref_data = vec_tx[t][47:0];
        else tx_ref_data = 48'b0;
      end
      default: tx_ref_data = 48'b0;
    endcase
  endfunction

  function automatic void receive_word(logic [31:0] word, longint n);
    if (word[31]) begin
      if (have_status) fail("response framing", $sformatf("status word %h follows status word %h", word, status_word));
      status_word = word;
      status_shown_at = word_shown_at;
      have_status = 1'b1;
    end else if (!have_status) begin
      fail("response framing", $sformatf("data word %h without a status word", word));
    end else begin
      response_t r;
      r.head = status_word;
      r.data = word;
      r.taken_at = n;
      r.shown_at = status_shown_at;
      responses.push_back(r);
      have_status = 1'b0;
    end
  endfunction

  function automatic void start_tail_epoch();
    int slot = int'(epoch_count % 2);
    epoch_of_slot[slot] = epoch;
    tail_apply[slot] = 1'b1;
    tail_adapt[slot] = 1'b1;
    tail_fresh_until[slot] = 6;
    tail_apply_from[slot] = -1;
    for (int p = 0; p < LANES; p++) begin
      tail_known_from[slot][p] = 0;
      for (int t = 0; t < 24; t++) begin
        tail_mirror[slot][p][t] = 0;
        tail_switch[slot][p][t] = -1;
      end
      for (int k = 0; k < BLOCK_RING; k++) block_sum[slot][p][k] = 0;
    end
  endfunction

  // Rx domains: AFE stimulus and cancelled-sample checks

  function automatic void rx_step(int lane);
    longint m = rx_edge[lane];
    bit valid = cancel_valid[lane];
    logic [35:0] word = cancel_data[lane];

    if (rx_in_reset(lane, m)) begin
      if (!rx_in_reset(lane, m - 1)) begin
        lane_reset_mirror(lane);
        rx_reset_sampled[lane] = m - 3;
      end
      rx_last_reset[lane] = m;
    end else if (rx_in_reset(lane, m - 1)) begin
      rx_release_edge[lane] = m;
      rx_first_valid[lane] = -1;
    end
    if (valid && rx_first_valid[lane] < 0) rx_first_valid[lane] = m;
    if (latency_ref[lane] >= 0) begin
      seen_valid[lane][ring(m - latency_ref[lane])] = valid;
      seen_word[lane][ring(m - latency_ref[lane])] = word;
      seen_at[lane][ring(m - latency_ref[lane])] = m - latency_ref[lane];
    end

    if (checking_on && !finished) rx_check(lane, m, valid, word);
    drive_afe(lane, m + 1);
  endfunction

  function automatic void lane_reset_mirror(int lane);
    for (int t = 0; t < 16; t++) echo_mirror[lane][t] = 0;
    for (int q = 0; q < 3; q++)
      for (int t = 0; t < 4; t++) next_mirror[lane][q][t] = 0;
    offset_mirror[lane] = 0;
    adapt_mirror[lane] = 1'b1;
    mu_mirror[lane] = int'(LANE_CTRL_RESET[3:1]);
    loop_started[lane] = 1'b0;
    lane_switch[lane] = -1;
    shift_changes[lane] = 0;
    lms_started[lane] = 1'b0;
  endfunction

  function automatic void drive_afe(int lane, longint m);
    logic [30:0] word;
    case (afe_source[lane])
      AFE_RANDOM: begin
        word[29:0] = 30'($urandom);
        for (int i = 0; i < 3; i++) begin
          if ($urandom_range(afe_extreme_rate) != 0) word[10 * i +: 10] = 10'($signed(9'($urandom)));
        end
        word[30] = (afe_invalid_rate == 0) || ($urandom_range(afe_invalid_rate - 1) != 0);
      end
      AFE_CONST: word = {1'b1, afe_const[lane]};
      AFE_TRACK: begin
        // Samples near the predicted replica keep the output out of saturation, so that
        // large replicas are checked bit for bit.
        int lat = (latency_ref[lane] >= 0) ? latency_ref[lane] : TX_TO_CANCEL;
        word = {1'b1, 30'($urandom)};
        for (int i = 0; i < 3; i++) begin
          longint subtracted;
          if (replica_sum(lane, m + AFE_TO_CANCEL - lat, i, subtracted))
            word[10 * i +: 10] = 10'(clamp(((subtracted + 32) >>> 6) + longint'($urandom_range(16)) - 8, -512, 511));
        end
      end
      AFE_BALANCED: begin
        // Blocks alternate between two sample patterns whose E(k) is exactly 0, while the
        // partial sums reach 2^21
        longint t = m - 4 - epoch;
        int level = 250;
        word = {1'b1, 30'b0};
        for (int i = 0; i < 3; i++) begin
          int j = 3 * int'(t % 16) + i;
          int a = level;
          if ((t / 16) % 2 == 1) begin
            a = -level;
            if (j == 0 || j == 23) a = 0;
            if (j == 24 || j == 47) a = -2 * level;
          end
          word[10 * i +: 10] = 10'(a);
        end
      end
      AFE_VECTOR: begin
        longint t = m - 4 - epoch;
        if (epoch >= 0 && t >= 0 && t < vec_limit) word = vec_afe[lane * MAX_WORDS + int'(t)][30:0];
        else word = {1'b0, 30'($urandom)};
      end
      default: word = {1'b0, 30'($urandom)};
    endcase
    afe_hist[lane][ring(m)] = word;
    afe_data[lane] = word[29:0];
    afe_valid[lane] = word[30];
  endfunction

  function automatic void rx_check(int lane, longint m, bit valid, logic [35:0] word);
    string name;
    logic [30:0] afe = afe_hist[lane][ring(m - AFE_TO_CANCEL)];
    bit reset_soon = rx_in_reset(lane, m + 1) || rx_in_reset(lane, m + 2);

    if (m < check_from_edge[lane]) return;

    // The top's output register clears only its valid at an rx reset, so the first two edges
    // of the reset may still show the lane's last words.
    if (!valid && (!rx_in_reset(lane, m) || rx_in_reset(lane, m - 2))) begin
      name = "cancel_data 0 while cancel_valid is 0";
      if (!check(name, word == 36'b0))
        detail(name, $sformatf("lane %0d rx edge %0d: cancel_data %h", lane, m, word));
    end

    // Nothing leaves a lane whose rx domain is in reset or refilling
    if (rx_in_reset(lane, m) || m - rx_last_reset[lane] <= AFE_TO_CANCEL) begin
      name = "cancel_valid low in rx reset";
      if (!check(name, !valid))
        detail(name, $sformatf("lane %0d rx edge %0d, reset sampled low at %0d, latest edge in reset %0d",
               lane, m, rx_reset_sampled[lane], rx_last_reset[lane]));
      return;
    end

    if (!afe[30] && check_mode[lane] != CHECK_VECTOR && check_mode[lane] != CHECK_VECTOR_VALID) begin
      name = "cancel_valid follows afe_valid";
      if (!check(name, !valid)) detail(name, $sformatf("lane %0d rx edge %0d: valid output for an invalid AFE word", lane, m));
    end

    case (check_mode[lane])
      CHECK_VECTOR, CHECK_VECTOR_VALID: vector_check(lane, m, valid, word, reset_soon);
      CHECK_STATIC: static_check(lane, m, valid, word, reset_soon);
      CHECK_LOOP: loop_check(lane, m, valid, word);
      CHECK_LMS: lms_check(lane, m, valid, word);
      default: ;
    endcase
  endfunction

  function automatic void vector_check(int lane, longint m, bit valid, logic [35:0] word, bit reset_soon);
    string name = (check_mode[lane] == CHECK_VECTOR) ? "vectors bit for bit" : "cancel_valid after rx reset";
    longint t = m - TX_TO_CANCEL - epoch;
    bit expect_valid = 1'b0;
    logic [35:0] expect_data = 36'b0;

    if (epoch >= 0 && t >= 0 && t < vec_limit) begin
      logic [39:0] line = vec_cancel[lane * MAX_WORDS + int'(t)];
      expect_valid = line[36];
      expect_data = line[35:0];
    end

    if (epoch >= 0 && t >= 0 && t < vec_limit) begin
      line_valid[lane * MAX_WORDS + int'(t)] = valid;
      line_ns[lane * MAX_WORDS + int'(t)] = $realtime;
    end

    if (!reset_soon) begin
      if (!check(name, valid == expect_valid))
        detail(name, $sformatf("lane %0d t=%0d: expected valid %b, seen valid %b data %h", lane, t, expect_valid, valid, word));
    end
    if (check_mode[lane] == CHECK_VECTOR && valid && expect_valid) begin
      if (!check(name, word == expect_data))
        detail(name, $sformatf("lane %0d t=%0d: expected %h, seen %h", lane, t, expect_data, word));
    end
  endfunction

  function automatic void static_check(int lane, longint m, bit valid, logic [35:0] word, bit reset_soon);
    string name;
    logic [30:0] afe = afe_hist[lane][ring(m - AFE_TO_CANCEL)];
    int lat = latency_ref[lane];
    logic [35:0] expect_data;
    bit settled = lane_hold[lane] == 0 && m >= lane_resume[lane];

    if (measuring[lane] && valid && afe[30] && settled) measure_step(lane, m, word);
    if (!afe[30] || lat < 0) return;

    case (tx_word_state(m - lat))
      WORD_INVALID: begin
        name = "cancel_valid low for an invalid TX word";
        if (!check(name, !valid)) detail(name, $sformatf("lane %0d rx edge %0d, tx word %0d", lane, m, m - lat));
      end
      WORD_VALID: begin
        if (!reset_soon) begin
          name = "cancel_valid for a valid cycle";
          if (!check(name, valid)) detail(name, $sformatf("lane %0d rx edge %0d, tx word %0d, AFE word at rx edge %0d", lane, m, m - lat, m - AFE_TO_CANCEL));
        end
      end
      default: ;
    endcase

    if (valid && settled && predict(lane, m, lat, expect_data)) begin
      name = "cancelled samples from register settings";
      if (with_tail) tail_words_checked += 1;
      if (!check(name, word == expect_data))
        detail(name, $sformatf("lane %0d rx edge %0d: expected %h, seen %h", lane, m, expect_data, word));
    end
  endfunction

  function automatic void measure_step(int lane, longint m, logic [35:0] word);
    logic [35:0] expect_data;
    bit any = 1'b0;
    for (int lat = lat_low; lat <= lat_high; lat++) begin
      if (predict(lane, m, lat, expect_data)) begin
        any = 1'b1;
        if (word == expect_data) measure_hits[lane][lat] += 1;
        else measure_misses[lane][lat] += 1;
      end
    end
    if (any) measure_samples[lane] += 1;
    if (measure_samples[lane] < 24) return;

    measuring[lane] = 1'b0;
    measure_done[lane] += 1;
    latency[lane] = -1;
    for (int lat = LAT_MIN; lat <= LAT_MAX; lat++) begin
      if (measure_misses[lane][lat] == 0 && measure_hits[lane][lat] >= 16) begin
        if (latency[lane] >= 0) latency[lane] = -2;
        else latency[lane] = lat;
      end
    end
    if (latency[lane] < 0) begin
      fail("tx latency measured at the ports", $sformatf("lane %0d: no single rx-edge offset matches the TX words", lane));
      return;
    end
    $display("lane %0d: cancelled word at rx edge t+%0d for the TX word of tx edge t (measurement %0d)", lane, latency[lane], measure_done[lane]);
    if (latency_ref[lane] < 0) begin
      latency_ref[lane] = latency[lane];
      if (latency_low[lane] >= 0) begin
        if (!check("tx latency of six cycles and the phase", latency[lane] >= latency_low[lane] && latency[lane] <= latency_high[lane]))
          detail("tx latency of six cycles and the phase", $sformatf("lane %0d: output at t+%0d, specified t+%0d to t+%0d",
                 lane, latency[lane], latency_low[lane], latency_high[lane]));
      end
    end else begin
      if (!check("DR-03 DR-19 DR-21 tx latency equal after reset", latency[lane] == latency_ref[lane]))
        detail("DR-03 DR-19 DR-21 tx latency equal after reset", $sformatf("lane %0d: t+%0d after power-on, t+%0d now", lane, latency_ref[lane], latency[lane]));
    end
  endfunction

  // Sign-error LMS with every symbol at level 15: all coefficients move together, so one
  // accumulator predicts every output of the loop.
  function automatic void loop_check(int lane, longint m, bit valid, logic [35:0] word);
    string name = "DR-09 short LMS loop from a step";
    logic [30:0] afe = afe_hist[lane][ring(m - AFE_TO_CANCEL)];
    longint coef;
    longint update = 0;
    logic [35:0] expect_data;

    if (lane_hold[lane] != 0) return;
    if (!valid) begin
      if (loop_started[lane] && afe[30]) fail(name, $sformatf("lane %0d: valid output missing at rx edge %0d", lane, m));
      return;
    end
    if (!loop_started[lane]) begin
      loop_started[lane] = 1'b1;
      loop_accum[lane] = loop_start[lane];
      loop_cycles[lane] = 0;
      for (int k = 0; k < 3; k++) loop_update[lane][k] = 0;
    end

    coef = loop_accum[lane] >>> 8;
    for (int i = 0; i < sample_span; i++) begin
      longint s = 64 * longint'($signed(afe[10 * i +: 10])) - 15 * longint'(coef_count) * coef;
      longint e = s >>> 4;
      expect_data[12 * i +: 12] = 12'(clamp(e, -2048, 2047));
      update += 15 * sign_of(e);
    end
    if (!check(name, word == expect_data))
      detail(name, $sformatf("lane %0d loop cycle %0d: expected %h, seen %h (coefficient %0d)", lane, loop_cycles[lane], expect_data, word, coef));

    // A(n+1) = A(n) + g(n-3) << mu, with mu as it stands at the write
    loop_accum[lane] = clamp(loop_accum[lane] + loop_update[lane][2] * (longint'(1) << loop_mu[lane]), -8388608, 8388607);
    loop_update[lane][2] = loop_update[lane][1];
    loop_update[lane][1] = loop_update[lane][0];
    loop_update[lane][0] = update;
    loop_cycles[lane] += 1;
  endfunction

  // Level that multiplies coefficient f in sample i of FIR cycle n. Line entries loaded before
  // the first valid cycle after an rx reset hold code 0.
  function automatic bit lms_level(int lane, longint n, int i, int f, output int value);
    longint v;
    int pair = lane;
    if (f < echo_taps) v = 3 * n + i - f;
    else begin
      pair = pair_of(lane, 1 + (f - echo_taps) / 4);
      v = 3 * n + i - (f - echo_taps) % 4 - offset_mirror[lane];
    end
    value = -15;
    if (v < 3 * lms_floor[lane]) return 1'b1;
    return line_level(lane, pair, v, value);
  endfunction

  // Every accumulator of the short LMS, from zero at the first valid word after an rx reset,
  // with A(n+1) = sat24(A(n) + (g(n-3) << mu)) as the model forms it
  function automatic void lms_check(int lane, longint m, bit valid, logic [35:0] word);
    string name = "short LMS followed tap by tap after an rx reset";
    logic [30:0] afe = afe_hist[lane][ring(m - AFE_TO_CANCEL)];
    longint n = m - latency_ref[lane];
    longint gradient [28];
    int old;

    if (latency_ref[lane] < 0) begin
      fail(name, $sformatf("lane %0d: TX latency not measured", lane));
      check_mode[lane] = CHECK_NONE;
      return;
    end
    if (!lms_started[lane]) begin
      if (!valid) return;
      lms_started[lane] = 1'b1;
      lms_floor[lane] = n;
      lms_rows[lane] = 0;
      for (int f = 0; f < coef_count; f++) begin
        lms_accum[lane][f] = 0;
        for (int k = 0; k < 4; k++) lms_gradient[lane][k][f] = 0;
      end
      for (int k = 0; k < 4; k++) lms_take[lane][k] = 1'b0;
      $display("note: lane %0d adapts from TX word %0d after its rx reset", lane, n);
    end
    lms_used[lane][ring(n)] = lms_accum[lane][lms_watch[lane]];
    for (int f = 0; f < coef_count; f++) gradient[f] = 0;

    if (valid) begin
      logic [35:0] expect_data;
      for (int i = 0; i < sample_span; i++) begin
        longint s = 64 * longint'($signed(afe[10 * i +: 10]));
        longint tail;
        longint e;
        int value;
        if (!tail_term(lane, n, i, tail)) begin
          fail(name, $sformatf("lane %0d: no tail replica known for TX word %0d", lane, n));
          check_mode[lane] = CHECK_NONE;
          return;
        end
        s -= tail;
        for (int f = 0; f < coef_count; f++) begin
          if (!lms_level(lane, n, i, f, value)) begin
            fail(name, $sformatf("lane %0d: symbol of TX word %0d unknown", lane, n));
            check_mode[lane] = CHECK_NONE;
            return;
          end
          s -= (lms_accum[lane][f] >>> 8) * value;
        end
        e = s >>> 4;
        expect_data[12 * i +: 12] = 12'(clamp(e, -2048, 2047));
        for (int f = 0; f < coef_count; f++) begin
          void'(lms_level(lane, n, i, f, value));
          gradient[f] += sign_of(e) * value;
        end
      end
      if (!check(name, word == expect_data))
        detail(name, $sformatf("lane %0d TX word %0d (%0d after the reset): expected %h, seen %h", lane, n, n - lms_floor[lane], expect_data, word));
      lms_rows[lane] += 1;
    end

    lms_take[lane][int'(n % 4)] = valid && adapt_mirror[lane];
    for (int f = 0; f < coef_count; f++) lms_gradient[lane][int'(n % 4)][f] = gradient[f];
    old = int'((n + 1) % 4);
    if (n - 3 >= lms_floor[lane] && lms_take[lane][old]) begin
      for (int f = 0; f < coef_count; f++)
        lms_accum[lane][f] = clamp(lms_accum[lane][f] + (lms_gradient[lane][old][f] <<< mu_mirror[lane]), -8388608, 8388607);
    end
  endfunction

  // Management requests

  task automatic tx_wait(int cycles);
    repeat (cycles) @(tx_tick);
  endtask

  // Stimulus changes only at drive points, never at a clock edge.
  task automatic wait_epoch_cycle(longint t);
    while (epoch < 0 || tx_edge < epoch + t) @(tx_tick);
  endtask

  // Every request goes through one server process, which keeps the code of the runs small.
  typedef struct {
    bit take_only;
    bit write;
    int target;
    int address;
    int tag;
    logic [15:0] value;
    int expect_status;
    bit check_value;
    logic [15:0] expect_value;
    string name;
  } job_t;

  job_t jobs [$];
  int jobs_posted = 0;
  int jobs_done = 0;
  int job_status [64];
  logic [15:0] job_value [64];

  task automatic request(input job_t job, output int status, output logic [15:0] value);
    int id;
    jobs_posted += 1;
    id = jobs_posted;
    jobs.push_back(job);
    wait (jobs_done >= id);
    status = job_status[id % 64];
    value = job_value[id % 64];
  endtask

  initial begin : request_server
    job_t job;
    response_t r;
    int status;
    logic [15:0] value;
    bit got;
    forever begin
      wait (jobs.size() > 0);
      job = jobs.pop_front();
      if (!job.take_only) begin
        job.tag = next_tag;
        next_tag = (next_tag % 255) + 1;
        send_queue.push_back(header(job.write, job.target, job.address, job.tag));
        if (job.write) send_queue.push_back(data_word(job.value));
      end

      got = 1'b0;
      for (int k = 0; k <= RESPONSE_TIMEOUT && !got; k++) begin
        if (responses.size() > 0) begin
          r = responses.pop_front();
          got = 1'b1;
        end else begin
          @(tx_tick);
        end
      end

      status = -1;
      value = 16'b0;
      if (!check("every request answered", got)) begin
        detail("every request answered", $sformatf("%s: no response to target %0d address %h tag %0d",
               job.name, job.target, job.address, job.tag));
      end else begin
        if (!check("response echoes the request", r.head[28:26] == 3'(job.target) && r.head[25:16] == 10'(job.address)
                    && r.head[15:8] == 8'(job.tag) && r.head[7] == job.write && r.head[6:0] == 7'b0))
          detail("response echoes the request", $sformatf("%s: request %s target %0d address %h tag %0d, response %h %h",
                 job.name, job.write ? "write" : "read", job.target, job.address, job.tag, r.head, r.data));
        status = int'(r.head[30:29]);
        value = r.data[15:0];
        if (!check("response data word format", r.data[30:16] == 15'b0 && (value == 16'b0 || (!job.write && status == 0))))
          detail("response data word format", $sformatf("%s: status %0d data word %h", job.name, status, r.data));
        if (job.expect_status >= 0) begin
          if (!check(job.name, status == job.expect_status && (!job.check_value || value == job.expect_value)))
            detail(job.name, $sformatf("%s target %0d address %h: status %0d data %h, expected status %0d%s",
                   job.write ? "write" : "read", job.target, job.address, status, value, job.expect_status,
                   job.check_value ? $sformatf(" data %h", job.expect_value) : ""));
        end
      end
      job_status[(jobs_done + 1) % 64] = status;
      job_value[(jobs_done + 1) % 64] = value;
      last_response_shown = got ? r.shown_at : -1;
      jobs_done += 1;
    end
  end

  // Takes the next response, of a request that the run sent itself
  task automatic take_response(input bit write, input int target, input int address, input int tag,
                               input string name, output int status, output logic [15:0] value);
    job_t job;
    job.take_only = 1'b1;
    job.write = write;
    job.target = target;
    job.address = address;
    job.tag = tag;
    job.value = 16'b0;
    job.expect_status = -1;
    job.check_value = 1'b0;
    job.expect_value = 16'b0;
    job.name = name;
    request(job, status, value);
  endtask

  task automatic call(input bit write, input int target, input int address, input logic [15:0] value,
                      input string name, output int status, output logic [15:0] read_value);
    job_t job;
    job.take_only = 1'b0;
    job.write = write;
    job.target = target;
    job.address = address;
    job.tag = 0;
    job.value = value;
    job.expect_status = -1;
    job.check_value = 1'b0;
    job.expect_value = 16'b0;
    job.name = name;
    request(job, status, read_value);
  endtask

  task automatic expect_call(input bit write, input int target, input int address, input logic [15:0] value,
                             input int expect_status, input bit check_value, input logic [15:0] expect_value,
                             input string name);
    job_t job;
    int status;
    logic [15:0] read_value;
    job.take_only = 1'b0;
    job.write = write;
    job.target = target;
    job.address = address;
    job.tag = 0;
    job.value = value;
    job.expect_status = expect_status;
    job.check_value = check_value;
    job.expect_value = expect_value;
    job.name = name;
    request(job, status, read_value);
  endtask

  task automatic lane_write(int lane, int address, logic [15:0] value);
    int status;
    logic [15:0] unused;
    lane_hold[lane] += 1;
    call(1'b1, lane, address, value, "lane register write", status, unused);
    lane_hold[lane] -= 1;
    lane_resume[lane] = rx_edge[lane] + 14;
    if (!check("lane register write", status == 0))
      detail("lane register write", $sformatf("lane %0d address %h: status %0d", lane, address, status));
    if (status != 0) return;
    lane_switch[lane] = -1;
    if (address < 16) echo_mirror[lane][address] = int'($signed(value));
    else if (address >= 'h10 && address < 'h1c) next_mirror[lane][(address - 'h10) / 4][(address - 'h10) % 4] = int'($signed(value));
    else if (address == LANE_CTRL) begin
      adapt_mirror[lane] = value[0];
      mu_mirror[lane] = int'(value[3:1]);
      offset_mirror[lane] = int'(value[5:4]);
      window_change(lane, carrier_of(last_word_accept) + 1, window_of(value));
    end
  endtask

  // TX word that a lane request rides with, from the edge at which its last word moved
  function automatic longint carrier_of(longint moved);
    longint carrier = moved + 3;
    if ((carrier - epoch) % 16 == 0 || (carrier - epoch) % 16 == 8) carrier += 1;
    return carrier;
  endfunction

  task automatic lane_read(input int lane, input int address, output logic [15:0] value, output int status);
    call(1'b0, lane, address, 16'b0, "lane register read", status, value);
  endtask

  task automatic top_write(int address, logic [15:0] value);
    int status;
    logic [15:0] unused;
    int slot = int'(epoch_count % 2);
    longint taken_block;
    tail_hold += 1;
    call(1'b1, TARGET_TOP, address, value, "top register write", status, unused);
    tail_hold -= 1;

    // A write can change the replica from two blocks after the block that took it.
    taken_block = (last_header_accept - epoch) / 16;
    if (taken_block + 1 < tail_fresh_until[slot]) tail_fresh_until[slot] = taken_block + 1;
    if (!check("top register write", status == 0))
      detail("top register write", $sformatf("address %h: status %0d", address, status));
    if (status != 0) return;
    for (int p = 0; p < LANES; p++) begin
      if (address == TAIL_CTRL || address / 24 == p)
        tail_known_from[slot][p] = (tx_edge - epoch) / 16 + 3;
    end
    if (address < 96) begin
      tail_mirror[slot][address / 24][address % 24] = int'($signed(value));
      tail_switch[slot][address / 24][address % 24] = -1;
    end
    if (address == TAIL_CTRL) begin
      tail_adapt[slot] = value[0];
      tail_apply[slot] = value[6];
      tail_apply_from[slot] = -1;
    end
  endtask

  task automatic start_measure(int lane);
    for (int lat = 0; lat <= LAT_MAX; lat++) begin
      measure_hits[lane][lat] = 0;
      measure_misses[lane][lat] = 0;
    end
    measure_samples[lane] = 0;
    measuring[lane] = 1'b1;
  endtask

  task automatic wait_measured();
    for (int k = 0; k < 2000; k++) begin
      bit busy = 1'b0;
      for (int l = 0; l < LANES; l++) busy |= measuring[l];
      if (!busy) return;
      @(tx_tick);
    end
    fail("tx latency measured at the ports", "measurement did not finish");
  endtask

  // Start-up

  // por_n and every other reset stay low for 16 scan_clk periods, which covers
  // at least 16 cycles of every clock. The rx domains leave reset before the tx domain,
  // so that every lane sees the first block start.
  task automatic power_up();
    por_n = 1'b0;
    tx_rst_n = 1'b0;
    rx_rst_n = 4'b0;
    clocks_on = 1'b1;
    tx_wait(6);
    checking_on = 1'b1;
    while ($realtime < 172.0) @(tx_tick);
    por_n = 1'b1;
    tx_wait(12);
    rx_rst_n = 4'hf;
    tx_wait(8);
    tx_rst_n = 1'b1;
    wait_epoch_cycle(0);
    $display("note: t = 0 at tx edge %0d", epoch);
  endtask

  // The model writes the ECHO_TAPS of its vectors into meta.hex, and every lane must report the same.
  task automatic read_echo_taps();
    logic [15:0] value;
    int status;
    logic [31:0] meta [4];
    int expected;
    for (int k = 0; k < 4; k++) meta[k] = '1;
    $readmemh({cases_dir, "/meta.hex"}, meta);
    expected = int'(meta[1]);
    for (int l = 0; l < LANES; l++) begin
      lane_read(l, LANE_STATUS, value, status);
      if (l == 0 && status == 0 && value[7:4] <= 8) echo_taps = 8 + int'(value[7:4]);
      if (!check("ECHO_TAPS in lane_status matches the vectors", status == 0 && 8 + int'(value[7:4]) == expected))
        detail("ECHO_TAPS in lane_status matches the vectors", $sformatf("lane %0d: status %0d, lane_status %h, vectors made for ECHO_TAPS %0d",
               l, status, value, expected));
    end
    coef_count = echo_taps + 12;
    $display("note: ECHO_TAPS %0d from lane_status", echo_taps);
  endtask

  task automatic tx_reset_pulse(int cycles);
    tx_rst_n = 1'b0;
    tx_wait(cycles);
    tx_rst_n = 1'b1;
  endtask

  task automatic wait_epoch_after(longint after);
    for (int k = 0; k < 400; k++) begin
      if (epoch > after && tx_edge >= epoch) return;
      @(tx_tick);
    end
    fail("tx reset sequence", "the tx domain did not leave reset");
  endtask

  // Vectors

  task automatic load_vectors(int limit);
    int fd;
    string file;
    string names [10];
    names[0] = "meta.hex";
    names[1] = "tx.hex";
    for (int l = 0; l < LANES; l++) begin
      names[2 + l] = $sformatf("afe%0d.hex", l);
      names[6 + l] = $sformatf("cancel%0d.hex", l);
    end
    for (int k = 0; k < 10; k++) begin
      file = {cases_dir, "/", names[k]};
      fd = $fopen(file, "r");
      if (!check("vector files present", fd != 0)) begin
        detail("vector files present", {"cannot open ", file});
        return;
      end
      $fclose(fd);
    end

    for (int k = 0; k < 4; k++) vec_meta[k] = '1;
    for (int k = 0; k < MAX_WORDS; k++) vec_tx[k] = '1;
    for (int k = 0; k < LANES * MAX_WORDS; k++) begin
      vec_afe[k] = '1;
      vec_cancel[k] = '1;
      line_valid[k] = 1'b0;
      line_ns[k] = 0.0;
    end
    $readmemh({cases_dir, "/meta.hex"}, vec_meta);
    vec_words = int'(vec_meta[0]);
    vec_echo_taps = int'(vec_meta[1]);
    if (!check("vector files well formed", vec_words > 0 && vec_words <= MAX_WORDS)) begin
      detail("vector files well formed", $sformatf("meta.hex gives %0d words", vec_words));
      vec_words = 0;
      return;
    end
    $readmemh({cases_dir, "/tx.hex"}, vec_tx, 0, vec_words - 1);
    for (int l = 0; l < LANES; l++) begin
      $readmemh({cases_dir, "/", names[2 + l]}, vec_afe, l * MAX_WORDS, l * MAX_WORDS + vec_words - 1);
      $readmemh({cases_dir, "/", names[6 + l]}, vec_cancel, l * MAX_WORDS, l * MAX_WORDS + vec_words - 1);
    end
    for (int t = 0; t < vec_words; t++) begin
      bit ok = vec_tx[t][51:48] == 4'b0;
      for (int l = 0; l < LANES; l++) begin
        ok &= vec_afe[l * MAX_WORDS + t][31] == 1'b0;
        ok &= vec_cancel[l * MAX_WORDS + t][39:37] == 3'b0;
      end
      if (!check("vector files well formed", ok)) begin
        detail("vector files well formed", $sformatf("line %0d is missing or too wide", t));
        break;
      end
    end
    vec_limit = (limit > 0 && limit < vec_words) ? limit : vec_words;
    $display("note: %0d vector words in %s, %0d replayed", vec_words, cases_dir, vec_limit);
  endtask

  task automatic start_vectors();
    tx_source = TX_VECTOR;
    for (int l = 0; l < LANES; l++) begin
      afe_source[l] = AFE_VECTOR;
      check_mode[l] = CHECK_VECTOR;
    end
  endtask

  task automatic wait_vectors_done();
    wait_epoch_cycle(vec_limit + 16);
  endtask

  // Static set-up: adaptation off, tail replica off, a few short-FIR coefficients per lane

  // A lane answers status 2 until the top has seen it up again after a reset.
  task automatic wait_lane_up(int lane);
    int status;
    logic [15:0] value;
    for (int k = 0; k < 20; k++) begin
      call(1'b0, TARGET_TOP, TOP_STATUS, 16'b0, "register read", status, value);
      if (status == 0 && value[lane]) return;
      tx_wait(4);
    end
    fail("lane up after rx reset", $sformatf("lane %0d: rx_up still 0 in the status register", lane));
  endtask

  task automatic static_lane(int lane, int offset);
    wait_lane_up(lane);
    lane_write(lane, LANE_CTRL, 16'(offset << 4));
    lane_write(lane, 0, 16'(40 + 23 * lane));
    lane_write(lane, 2 + lane % 2, 16'(-(31 + 7 * lane)));
    lane_write(lane, 'h10 + 4 * (lane % 3) + 1, 16'(57 - 9 * lane));
  endtask

  task automatic static_start(int lane);
    afe_source[lane] = AFE_RANDOM;
    check_mode[lane] = CHECK_STATIC;
  endtask

  // Timed requests

  // Sends one request so that its last word moves at an edge of the given block slot, and
  // returns that edge. The decoder waits for a write's data word with mgmt_in_ready high, and
  // an idle decoder waits for a header, so the word moves two edges after it is queued.
  task automatic send_timed(logic [31:0] head, bit write, logic [15:0] value, int slot, output longint moved);
    wait (send_queue.size() == 0);
    if (write) begin
      send_queue.push_back(head);
      wait (send_queue.size() == 0);
      tx_wait(1);
    end
    while ((tx_edge + 2 - epoch) % 16 != slot) @(tx_tick);
    send_queue.push_back(write ? data_word(value) : head);
    wait (send_queue.size() == 0);
    moved = last_word_accept;
    if (!check("timed request moves at its slot", (moved - epoch) % 16 == slot))
      detail("timed request moves at its slot", $sformatf("slot %0d wanted, last word moved at edge %0d (slot %0d)", slot, moved, (moved - epoch) % 16));
  endtask

  function automatic int take_tag();
    int tag = next_tag;
    next_tag = (next_tag % 255) + 1;
    return tag;
  endfunction

  // Lane write judged from the TX word that it first acts on, with no pause in the checks.
  // The request rides with the TX word captured three edges after its data word moves, or
  // with the next one when that word is in slot 0 or 8. That word already sees the write,
  // and the window takes a new shift from the word after it.
  task automatic lane_write_timed(int lane, int address, logic [15:0] value, int slot);
    int tag = take_tag();
    int status;
    logic [15:0] unused;
    longint moved;
    longint carrier;
    send_timed(header(1'b1, lane, address, tag), 1'b1, value, slot, moved);
    carrier = carrier_of(moved);
    for (int t = 0; t < 16; t++) echo_previous[lane][t] = echo_mirror[lane][t];
    for (int q = 0; q < 3; q++)
      for (int t = 0; t < 4; t++) next_previous[lane][q][t] = next_mirror[lane][q][t];
    offset_previous[lane] = offset_mirror[lane];
    if (address < 16) echo_mirror[lane][address] = int'($signed(value));
    else if (address >= 'h10 && address < 'h1c) next_mirror[lane][(address - 'h10) / 4][(address - 'h10) % 4] = int'($signed(value));
    else if (address == LANE_CTRL) begin
      offset_mirror[lane] = int'(value[5:4]);
      window_change(lane, carrier + 1, window_of(value));
    end
    lane_switch[lane] = carrier;
    take_response(1'b1, lane, address, tag, "timed lane write", status, unused);
    if (!check("timed lane write", status == 0))
      detail("timed lane write", $sformatf("lane %0d address %h: status %0d", lane, address, status));
  endtask

  // Tail write judged from the first replica that uses it. The engine makes the write in the
  // slot of that word at the fourth edge after the data word moves or later, in block m, so
  // block m + 1 reads it and R(m + 3) is the first replica with the new word.
  task automatic tail_write_timed(int pair, int tap, logic [15:0] value, int slot);
    int tag = take_tag();
    int status;
    logic [15:0] unused;
    longint moved;
    longint first;
    longint made;
    int epoch_slot = int'(epoch_count % 2);
    int word_slot = 4 * pair + tap % 4;
    send_timed(header(1'b1, TARGET_TOP, 24 * pair + tap, tag), 1'b1, value, slot, moved);
    first = moved + 4 - epoch;
    made = first + (word_slot - first % 16 + 16) % 16;
    tail_previous[epoch_slot][pair][tap] = tail_mirror[epoch_slot][pair][tap];
    tail_mirror[epoch_slot][pair][tap] = int'($signed(value));
    tail_switch[epoch_slot][pair][tap] = made / 16 + 3;
    take_response(1'b1, TARGET_TOP, 24 * pair + tap, tag, "timed tail write", status, unused);
    if (!check("timed tail write", status == 0))
      detail("timed tail write", $sformatf("pair %0d tap %0d: status %0d", pair, tap, status));
  endtask

  // tail_ctrl write judged from the first replica that follows its apply bit. The new value
  // holds from the edge that queues the response, two edges after the data word moves, and
  // governs the replica of every slot-8 word captured from that edge on.
  task automatic tail_apply_timed(bit apply, int slot);
    int tag = take_tag();
    int status;
    logic [15:0] unused;
    longint moved;
    longint first;
    int epoch_slot = int'(epoch_count % 2);
    send_timed(header(1'b1, TARGET_TOP, TAIL_CTRL, tag), 1'b1, 16'(apply) << 6, slot, moved);
    first = moved + 2 - epoch;
    tail_apply_previous[epoch_slot] = tail_apply[epoch_slot];
    tail_apply[epoch_slot] = apply;
    tail_apply_from[epoch_slot] = (first - 8 + 15) / 16 + 1;
    take_response(1'b1, TARGET_TOP, TAIL_CTRL, tag, "timed tail_ctrl write", status, unused);
    if (!check("timed tail_ctrl write", status == 0)) detail("timed tail_ctrl write", $sformatf("status %0d", status));
  endtask

  // Outcome of a lane request whose last word moved at tx edge h, from the lane's latest rx
  // reset: 2 before the top can have seen rx_up 1, 0 after, and -1 where a phase near 0
  // allows either.
  function automatic int lane_up_outcome(int lane, longint h);
    longint high = rx_release_edge[lane] - 3;
    longint phase_percent = phase_fs[lane] * 100 / period_fs;
    if (rx_release_edge[lane] < 0 || rx_release_edge[lane] <= rx_last_reset[lane]) return 2;
    if (h <= high + 7) return 2;
    if (h >= high + 10) return 0;
    if (phase_percent < 10 || phase_percent >= 90 || jitter_fs[lane] > 0) return -1;
    return (h <= high + 8) ? 2 : 0;
  endfunction

  function automatic void check_lane_up_outcome(int lane, longint h, int status);
    string name = "lane request status from rx_up after an rx reset";
    int expected = lane_up_outcome(lane, h);
    if (!check(name, expected < 0 ? (status == 0 || status == 2) : status == expected))
      detail(name, $sformatf("lane %0d: last word at tx edge %0d, rx reset input sampled high at rx edge %0d: status %0d, expected %0d",
             lane, h, rx_release_edge[lane] - 3, status, expected));
  endfunction

  // Runs

  task automatic run_workload();
    load_vectors(0);
    start_vectors();
    power_up();
    read_meta_echo_taps();
    read_echo_taps();
    wait_vectors_done();
    report_throughput();
  endtask

  task automatic read_meta_echo_taps();
    if (vec_words == 0) return;
    if (!check("vector ECHO_TAPS matches the design", vec_echo_taps >= 8 && vec_echo_taps <= 16))
      detail("vector ECHO_TAPS matches the design", $sformatf("meta.hex gives ECHO_TAPS %0d", vec_echo_taps));
  endtask

  // The vectors leave a few AFE words invalid on purpose, so each lane is measured over its
  // longest stretch of valid AFE words: every one of them must come out as a cancelled word.
  task automatic report_throughput();
    real lowest = 1.0e9;
    for (int l = 0; l < LANES; l++) begin
      int best_first = 0;
      int best_length = 0;
      int first = 0;
      int words = 0;
      real rate = 0.0;
      for (int t = 0; t <= vec_limit; t++) begin
        if (t < vec_limit && vec_afe[l * MAX_WORDS + t][30]) continue;
        if (t - first > best_length) begin
          best_first = first;
          best_length = t - first;
        end
        first = t + 1;
      end
      for (int t = best_first; t < best_first + best_length; t++) words += int'(line_valid[l * MAX_WORDS + t]);
      if (best_length > 1)
        rate = 3.0 * real'(words) / (line_ns[l * MAX_WORDS + best_first + best_length - 1] - line_ns[l * MAX_WORDS + best_first] + period_ns);
      $display("lane %0d: %0d cancelled words for the %0d valid AFE words of t = %0d to %0d, %0.4f GS/s",
               l, words, best_length, best_first, best_first + best_length - 1, rate);
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE lane_gsps %0.4f", lowest);
  endtask

  task automatic run_tx_reset();
    int status;
    logic [15:0] value;
    longint mark;
    longint accepted;

    tx_source = TX_RANDOM;
    power_up();
    top_write(TAIL_CTRL, 16'h0000);

    // Tail words that a missing first-block clear would leave in the replica
    top_write(0 * 24 + 0, 16'h4000);
    top_write(1 * 24 + 5, 16'hc123);
    top_write(2 * 24 + 11, 16'h2b00);
    top_write(3 * 24 + 23, 16'h8001);
    for (int l = 0; l < LANES; l++) static_lane(l, l);
    for (int l = 0; l < LANES; l++) begin
      static_start(l);
      start_measure(l);
    end
    wait_measured();
    tx_wait(100);

    // A write cut by the reset after its header
    send_queue.push_back(header(1'b1, 3, 0, 200));
    wait (send_queue.size() == 0);
    mark = tx_edge;
    tx_wait(2);
    tx_rst_n = 1'b0;
    tx_wait(10);

    // A tail_ctrl write waits at the port through the reset and the quiet time. It must land
    // before block 6, the first whose update can use a decimated word of the new epoch.
    send_queue.push_back(header(1'b1, TARGET_TOP, TAIL_CTRL, 201));
    send_queue.push_back(data_word(16'h0000));
    tx_rst_n = 1'b1;
    wait_epoch_after(mark);
    wait (send_queue.size() == 1);
    accepted = last_header_accept;
    if (!check("request taken when mgmt_in_ready returns", ready_high_after_epoch >= 0 && accepted == ready_high_after_epoch + 1))
      detail("request taken when mgmt_in_ready returns", $sformatf("ready after edge %0d, request taken at edge %0d", ready_high_after_epoch, accepted));
    $display("note: first request after the tx reset taken %0d cycles after the domain left reset", accepted - epoch);
    tail_hold += 1;
    take_response(1'b1, TARGET_TOP, TAIL_CTRL, 201, "first request after tx reset", status, value);
    tail_hold -= 1;
    void'(check("first request after tx reset", status == 0));
    for (int p = 0; p < LANES; p++) tail_known_from[epoch_count % 2][p] = (tx_edge - epoch) / 16 + 3;
    tail_apply[epoch_count % 2] = 1'b0;
    tail_adapt[epoch_count % 2] = 1'b0;
    expect_call(1'b0, 1, 0, 16'b0, 0, 1'b1, 16'(40 + 23), "lane read after tx reset");

    // The cut write left nothing behind and the stray data word is dropped
    send_queue.push_back(data_word(16'h7777));
    expect_call(1'b0, 3, 0, 16'b0, 0, 1'b1, 16'(40 + 23 * 3), "DR-07 packet cut by a tx reset dropped");

    // DR-04: the engine has cleared the tail words in block 0
    expect_call(1'b0, TARGET_TOP, 0, 16'b0, 0, 1'b1, 16'h0000, "DR-04 tail words cleared after tx reset");
    expect_call(1'b0, TARGET_TOP, 3 * 24 + 23, 16'b0, 0, 1'b1, 16'h0000, "DR-04 tail words cleared after tx reset");
    expect_call(1'b0, TARGET_TOP, TAIL_CTRL, 16'b0, 0, 1'b1, 16'h0000, "register write and read back");
    for (int l = 0; l < LANES; l++) start_measure(l);
    wait_measured();
    tx_wait(60);

    // A reset sampled low at one edge only
    mark = tx_edge;
    tx_reset_pulse(1);
    wait_epoch_after(mark);
    expect_call(1'b0, TARGET_TOP, TAIL_CTRL, 16'b0, 0, 1'b1, TAIL_CTRL_RESET, "top registers reset by tx reset");
    top_write(TAIL_CTRL, 16'h0000);
    for (int l = 0; l < LANES; l++) start_measure(l);
    wait_measured();
    tx_wait(40);
  endtask

  task automatic run_rx_reset();
    int status;
    logic [15:0] value;
    int start;

    load_vectors(1600);
    start_vectors();
    power_up();
    for (int l = 0; l < LANES; l++) begin
      start = 200 + 330 * l;
      wait_epoch_cycle(start);
      expect_call(1'b0, l, LANE_CTRL, 16'b0, 0, 1'b1, LANE_CTRL_RESET, "lane register read before rx reset");

      // Reset lane l alone for 40 cycles
      rx_rst_n[l] = 1'b0;
      check_mode[l] = CHECK_VECTOR_VALID;
      tx_wait(10);
      call(1'b0, l, LANE_CTRL, 16'b0, "request to a lane in reset", status, value);
      if (!check("request to a lane in reset gets status 2", status == 2))
        detail("request to a lane in reset gets status 2", $sformatf("lane %0d: status %0d", l, status));
      expect_call(1'b0, TARGET_TOP, TOP_STATUS, 16'b0, 0, 1'b1, 16'(4'hf & ~(4'b1 << l)), "status register shows rx_up");

      // An address outside the lane map is refused before the lane's state is looked at
      expect_call(1'b0, l, 'h100 + LANE_CTRL, 16'b0, 1, 1'b1, 16'h0000, "bad lane address refused while the lane is down");
      expect_call(1'b1, l, 'h300, 16'h1234, 1, 1'b0, 16'b0, "bad lane address refused while the lane is down");
      wait_epoch_cycle(start + 40);
      rx_rst_n[l] = 1'b1;

      // First tx cycle after the lane's rx domain leaves reset
      wait (rx_release_edge[l] > rx_last_reset[l] - 1 && rx_release_edge[l] > epoch + start);
      @(tx_tick);
      call(1'b0, l, LANE_CTRL, 16'b0, "lane access in the first cycle after rx reset", status, value);
      if (!check("lane access in the first cycle after rx reset", status == 2 || (status == 0 && value == LANE_CTRL_RESET)))
        detail("lane access in the first cycle after rx reset", $sformatf("lane %0d: status %0d data %h", l, status, value));
      check_lane_up_outcome(l, last_header_accept, status);
      $display("note: lane %0d read in the first cycle after its rx reset: status %0d", l, status);
      tx_wait(30);
      $display("note: lane %0d reset sampled low at rx edge %0d, high at %0d, first valid word at %0d",
               l, rx_reset_sampled[l], rx_release_edge[l] - 3, rx_first_valid[l]);
      expect_call(1'b0, l, LANE_CTRL, 16'b0, 0, 1'b1, LANE_CTRL_RESET, "lane registers reset by rx reset");
      expect_call(1'b0, TARGET_TOP, TOP_STATUS, 16'b0, 0, 1'b1, 16'h000f, "status register shows rx_up");
      expect_call(1'b1, l, 'h200 + 1, 16'h1234, 1, 1'b0, 16'b0, "bad lane address refused while the lane is up");
    end
    wait_vectors_done();

    // Writes around the end of an rx reset. Status 2 comes at once and the request is not
    // forwarded, so the lane must still hold its reset value; status 0 means the write was made.
    begin
      int answered = 0;
      int refused = 0;
      int read_status;
      logic [15:0] written;
      for (int delay = 0; delay < 16; delay++) begin
        int lane = delay % LANES;
        written = 16'h2100 + 16'(delay);
        rx_rst_n[lane] = 1'b0;
        tx_wait(8);
        rx_rst_n[lane] = 1'b1;
        tx_wait(delay);
        call(1'b1, lane, 1, written, "write around the end of an rx reset", status, value);
        check_lane_up_outcome(lane, last_word_accept, status);
        wait_lane_up(lane);
        lane_read(lane, 1, value, read_status);
        if (!check("status 2 request not forwarded", read_status == 0 && ((status == 2 && value == 16'h0000) || (status == 0 && value == written))))
          detail("status 2 request not forwarded", $sformatf("lane %0d, write %0d cycles after the reset input rose: status %0d, read back %h (status %0d)",
                 lane, delay, status, value, read_status));
        if (status == 2) refused += 1;
        if (status == 0) answered += 1;
      end
      $display("note: writes around the end of an rx reset: %0d made, %0d status 2", answered, refused);
      if (!check("rx reset end sweep covers both outcomes", answered > 0 && refused > 0))
        detail("rx reset end sweep covers both outcomes", "every write gave the same status");
    end

    // Reads whose header moves from about 5 to 12 cycles after the reset input is sampled high,
    // across the cycle in which the top first sees rx_up 1
    for (int lane = 0; lane < LANES; lane++) begin
      for (int delay = 3; delay < 11; delay++) begin
        rx_rst_n[lane] = 1'b0;
        tx_wait(8);
        rx_rst_n[lane] = 1'b1;
        tx_wait(delay);
        call(1'b0, lane, LANE_CTRL, 16'b0, "read around the end of an rx reset", status, value);
        check_lane_up_outcome(lane, last_header_accept, status);
        if (!check("read around the end of an rx reset", status == 2 || (status == 0 && value == LANE_CTRL_RESET)))
          detail("read around the end of an rx reset", $sformatf("lane %0d: status %0d data %h", lane, status, value));
        tx_wait(20);
      end
    end
  endtask

  task automatic run_phase();
    longint mark;
    int status;

    // Lanes 0 and 2 sit within a few ps of a tx edge, with jitter on every edge.
    phase_fs[0] = 2000;
    jitter_fs[0] = 3000;
    phase_fs[1] = period_fs / 2;
    phase_fs[2] = period_fs - 2000;
    jitter_fs[2] = 3000;
    phase_fs[3] = longint'($urandom_range(90, 10)) * period_fs / 100;
    jitter_fs[3] = 3000;

    // Near a phase of 0 the power-on alignment may take one cycle more. Lane 2 sits just
    // before the next tx edge, so the same choice shows one rx edge earlier in its count.
    latency_high[0] = TX_TO_CANCEL + 1;
    latency_low[2] = TX_TO_CANCEL - 1;
    for (int l = 0; l < LANES; l++) $display("note: lane %0d rx phase %0d fs, jitter up to %0d fs", l, phase_fs[l], jitter_fs[l]);

    tx_source = TX_RANDOM;
    power_up();
    top_write(TAIL_CTRL, 16'h0000);
    for (int l = 0; l < LANES; l++) static_lane(l, 3 - l);
    for (int l = 0; l < LANES; l++) begin
      static_start(l);
      start_measure(l);
    end
    wait_measured();

    for (int round = 0; round < 6; round++) begin
      logic [3:0] lanes_reset = (round == 0) ? 4'b0000 : (round == 5) ? 4'b0101 : 4'b1111;

      // Lanes whose coefficients the reset clears see no AFE word until they are set again.
      for (int l = 0; l < LANES; l++) if (lanes_reset[l]) afe_source[l] = AFE_IDLE;
      tx_wait(8);
      mark = tx_edge;
      case (round)
        0: tx_reset_pulse(12);
        1: begin
          rx_rst_n = 4'h0;
          tx_wait(12);
          rx_rst_n = 4'hf;
        end
        2: begin
          tx_rst_n = 1'b0;
          rx_rst_n = 4'h0;
          tx_wait(14);
          tx_rst_n = 1'b1;
          rx_rst_n = 4'hf;
        end
        3: begin
          // Short overlap: rx resets rise after tx has left reset
          tx_rst_n = 1'b0;
          tx_wait(8);
          rx_rst_n = 4'h0;
          tx_wait(3);
          tx_rst_n = 1'b1;
          tx_wait(4);
          rx_rst_n = 4'hf;
        end
        4: begin
          rx_rst_n = 4'h0;
          tx_wait(3);
          tx_rst_n = 1'b0;
          tx_wait(2);
          rx_rst_n = 4'hf;
          tx_wait(2);
          tx_rst_n = 1'b1;
        end
        default: begin
          rx_rst_n = ~lanes_reset;
          tx_rst_n = 1'b0;
          tx_wait(1);
          tx_rst_n = 1'b1;
          tx_wait(5);
          rx_rst_n = 4'hf;
        end
      endcase

      if (round != 1) begin
        wait_epoch_after(mark);
        top_write(TAIL_CTRL, 16'h0000);
      end
      for (int l = 0; l < LANES; l++) begin
        if (lanes_reset[l]) begin
          if (!check("rx reset applied", rx_last_reset[l] > mark))
            detail("rx reset applied", $sformatf("lane %0d saw no rx reset", l));
          static_lane(l, 3 - l);
        end
      end
      for (int l = 0; l < LANES; l++) afe_source[l] = AFE_RANDOM;
      for (int l = 0; l < LANES; l++) start_measure(l);
      wait_measured();
      $display("note: reset round %0d done", round);
    end
    tx_wait(20);
  endtask

  task automatic run_mgmt();
    int status;
    logic [15:0] value;
    logic [15:0] written;
    int tag;
    int taps [16];

    tx_source = TX_RANDOM;
    power_up();

    // Identity and reset values
    expect_call(1'b0, TARGET_TOP, IDENT, 16'b0, 0, 1'b1, IDENT_VALUE, "register reset values");
    expect_call(1'b0, TARGET_TOP, TAIL_CTRL, 16'b0, 0, 1'b1, TAIL_CTRL_RESET, "register reset values");
    expect_call(1'b0, TARGET_TOP, TOP_STATUS, 16'b0, 0, 1'b1, 16'h000f, "register reset values");
    read_echo_taps();
    for (int l = 0; l < LANES; l++) begin
      expect_call(1'b0, l, LANE_CTRL, 16'b0, 0, 1'b1, LANE_CTRL_RESET, "register reset values");
      expect_call(1'b0, l, LANE_STATUS, 16'b0, 0, 1'b1, 16'((echo_taps - 8) << 4) | 16'h0003, "register reset values");
    end
    for (int t = 0; t < echo_taps; t++) expect_call(1'b0, 0, t, 16'b0, 0, 1'b1, 16'h0000, "register reset values");
    for (int k = 0; k < 12; k++) expect_call(1'b0, 1, 'h10 + k, 16'b0, 0, 1'b1, 16'h0000, "register reset values");

    // One tap in each slot, spread over the six columns
    for (int s = 0; s < 16; s++) taps[s] = 24 * (s / 4) + 4 * (s % 6) + (s % 4);
    for (int s = 0; s < 16; s++) expect_call(1'b0, TARGET_TOP, taps[s], 16'b0, 0, 1'b1, 16'h0000, "DR-04 tail words cleared at power-on");

    // Write and read back
    for (int l = 0; l < LANES; l++) begin
      written = 16'h8001 + 16'(l * 'h1111);
      expect_call(1'b1, l, echo_taps - 1, written, 0, 1'b0, 16'b0, "register write and read back");
      expect_call(1'b0, l, echo_taps - 1, 16'b0, 0, 1'b1, written, "register write and read back");
      written = 16'h7ffe - 16'(l * 'h0101);
      expect_call(1'b1, l, 'h1b - l, written, 0, 1'b0, 16'b0, "register write and read back");
      expect_call(1'b0, l, 'h1b - l, 16'b0, 0, 1'b1, written, "register write and read back");
      expect_call(1'b1, l, LANE_CTRL, 16'hffff, 0, 1'b0, 16'b0, "register write and read back");
      expect_call(1'b0, l, LANE_CTRL, 16'b0, 0, 1'b1, 16'h01ff, "unused register bits read 0");
      expect_call(1'b1, l, LANE_CTRL, LANE_CTRL_RESET, 0, 1'b0, 16'b0, "register write and read back");
    end
    expect_call(1'b1, TARGET_TOP, TAIL_CTRL, 16'hffff, 0, 1'b0, 16'b0, "register write and read back");
    expect_call(1'b0, TARGET_TOP, TAIL_CTRL, 16'b0, 0, 1'b1, 16'h007f, "unused register bits read 0");
    expect_call(1'b1, TARGET_TOP, TAIL_CTRL, 16'h0041, 0, 1'b0, 16'b0, "register write and read back");

    // DR-12: a tail read sent right behind a write of the same word returns the written value
    for (int s = 0; s < 16; s++) begin
      written = 16'(16'h1357 * (s + 1));
      tag = next_tag;
      next_tag = (next_tag % 255) + 2;
      send_queue.push_back(header(1'b1, TARGET_TOP, taps[s], tag));
      send_queue.push_back(data_word(written));
      send_queue.push_back(header(1'b0, TARGET_TOP, taps[s], (tag % 255) + 1));
      take_response(1'b1, TARGET_TOP, taps[s], tag, "DR-12 tail write then read", status, value);
      void'(check("DR-12 tail write then read", status == 0));
      take_response(1'b0, TARGET_TOP, taps[s], (tag % 255) + 1, "DR-12 tail write then read", status, value);
      if (!check("DR-12 tail write then read", status == 0 && value == written))
        detail("DR-12 tail write then read", $sformatf("tap address %h: status %0d data %h, written %h", taps[s], status, value, written));
    end

    // Refused requests change nothing
    for (int target = 5; target < 8; target++) begin
      expect_call(1'b0, target, LANE_CTRL, 16'b0, 1, 1'b1, 16'h0000, "status 1 for a bad target or address");
      expect_call(1'b1, target, LANE_CTRL, 16'h0000, 1, 1'b0, 16'b0, "status 1 for a bad target or address");
    end
    begin
      int bad_top [5] = '{'h060, 'h0ff, 'h103, 'h200, 'h3ff};
      int bad_lane [7] = '{'h0f, 'h1c, 'h1f, 'h22, 'h80, 'hff, 'h120};
      foreach (bad_top[k]) expect_call(1'b0, TARGET_TOP, bad_top[k], 16'b0, 1, 1'b1, 16'h0000, "status 1 for a bad target or address");
      expect_call(1'b1, TARGET_TOP, 'h140, 16'h0000, 1, 1'b0, 16'b0, "status 1 for a bad target or address");
      foreach (bad_lane[k]) expect_call(1'b0, k % 4, bad_lane[k], 16'b0, 1, 1'b1, 16'h0000, "status 1 for a bad target or address");
      for (int t = echo_taps; t < 16; t++) begin
        expect_call(1'b1, t % 4, t, 16'h5a5a, 1, 1'b0, 16'b0, "echo_coef at or above ECHO_TAPS refused");
        expect_call(1'b0, (t + 1) % 4, t, 16'b0, 1, 1'b1, 16'h0000, "echo_coef at or above ECHO_TAPS refused");
      end
      for (int t = echo_taps; t < 16; t++)
        expect_call(1'b0, t % 4, t % echo_taps, 16'b0, 0, 1'b1, (t % echo_taps == echo_taps - 1) ? 16'h8001 + 16'((t % 4) * 'h1111) : 16'h0000,
                    "refused request changes nothing");
      expect_call(1'b1, 0, 'h120, 16'h0000, 1, 1'b0, 16'b0, "status 1 for a bad target or address");
    end
    send_queue.push_back(header(1'b1, TARGET_TOP, TAIL_CTRL, 77) | 32'h2000_0000);
    send_queue.push_back(data_word(16'h0000));
    take_response(1'b1, TARGET_TOP, TAIL_CTRL, 77, "status 1 for a bad target or address", status, value);
    void'(check("status 1 for a bad target or address", status == 1));
    send_queue.push_back(header(1'b0, 2, LANE_CTRL, 78) | 32'h2000_0000);
    take_response(1'b0, 2, LANE_CTRL, 78, "status 1 for a bad target or address", status, value);
    void'(check("status 1 for a bad target or address", status == 1));
    expect_call(1'b0, 0, LANE_CTRL, 16'b0, 0, 1'b1, LANE_CTRL_RESET, "refused request changes nothing");
    expect_call(1'b0, TARGET_TOP, TAIL_CTRL, 16'b0, 0, 1'b1, 16'h0041, "refused request changes nothing");

    // Read-only registers keep their value, and a write to one is answered with status 0
    expect_call(1'b1, TARGET_TOP, IDENT, 16'h1234, 0, 1'b0, 16'b0, "read-only registers");
    expect_call(1'b0, TARGET_TOP, IDENT, 16'b0, 0, 1'b1, IDENT_VALUE, "read-only registers");
    expect_call(1'b1, TARGET_TOP, TOP_STATUS, 16'h0000, 0, 1'b0, 16'b0, "read-only registers");
    expect_call(1'b0, TARGET_TOP, TOP_STATUS, 16'b0, 0, 1'b1, 16'h000f, "read-only registers");
    expect_call(1'b1, 1, LANE_STATUS, 16'h0000, 0, 1'b0, 16'b0, "read-only registers");
    expect_call(1'b0, 1, LANE_STATUS, 16'b0, 0, 1'b1, 16'((echo_taps - 8) << 4) | 16'h0003, "read-only registers");

    // DR-07: stray data words, and a header that cuts a write
    send_queue.push_back(data_word(16'h0bad));
    send_queue.push_back(data_word(16'h0bad));
    expect_call(1'b0, TARGET_TOP, IDENT, 16'b0, 0, 1'b1, IDENT_VALUE, "DR-07 stray data word dropped");
    send_queue.push_back(header(1'b1, 0, LANE_CTRL, 90));
    send_queue.push_back(header(1'b0, TARGET_TOP, IDENT, 91));
    take_response(1'b1, 0, LANE_CTRL, 90, "DR-07 header aborts a write", status, value);
    void'(check("DR-07 header aborts a write", status == 3));
    take_response(1'b0, TARGET_TOP, IDENT, 91, "DR-07 header aborts a write", status, value);
    void'(check("DR-07 header aborts a write", status == 0 && value == IDENT_VALUE));
    send_queue.push_back(header(1'b1, TARGET_TOP, TAIL_CTRL, 92));
    send_queue.push_back(header(1'b1, TARGET_TOP, 5, 93));
    send_queue.push_back(data_word(16'h0abc));
    take_response(1'b1, TARGET_TOP, TAIL_CTRL, 92, "DR-07 header aborts a write", status, value);
    void'(check("DR-07 header aborts a write", status == 3));
    take_response(1'b1, TARGET_TOP, 5, 93, "DR-07 header aborts a write", status, value);
    void'(check("DR-07 header aborts a write", status == 0));
    send_queue.push_back(header(1'b1, TARGET_TOP, 6, 94));
    send_queue.push_back(header(1'b1, 3, 4, 95));
    send_queue.push_back(header(1'b0, TARGET_TOP, 5, 96));
    take_response(1'b1, TARGET_TOP, 6, 94, "DR-07 header aborts a write", status, value);
    void'(check("DR-07 header aborts a write", status == 3));
    take_response(1'b1, 3, 4, 95, "DR-07 header aborts a write", status, value);
    void'(check("DR-07 header aborts a write", status == 3));
    take_response(1'b0, TARGET_TOP, 5, 96, "DR-07 header aborts a write", status, value);
    void'(check("DR-07 header aborts a write", status == 0 && value == 16'h0abc));
    expect_call(1'b0, 0, LANE_CTRL, 16'b0, 0, 1'b1, LANE_CTRL_RESET, "DR-07 aborted write not made");
    expect_call(1'b0, TARGET_TOP, TAIL_CTRL, 16'b0, 0, 1'b1, 16'h0041, "DR-07 aborted write not made");
    expect_call(1'b0, TARGET_TOP, 6, 16'b0, 0, 1'b1, 16'h0000, "DR-07 aborted write not made");
    expect_call(1'b0, 3, 4, 16'b0, 0, 1'b1, 16'h0000, "DR-07 aborted write not made");

    // Pipelined requests come back in order
    begin
      int targets [10] = '{0, 4, 1, 2, 4, 3, 0, 4, 2, 1};
      int addresses [10] = '{'h20, 'h102, 'h21, 'h20, 5, 'h20, 3, 'h101, 'h19, 'h20};
      logic [15:0] values [10];
      int first = next_tag;
      values = '{LANE_CTRL_RESET, IDENT_VALUE, 16'((echo_taps - 8) << 4) | 16'h0003, LANE_CTRL_RESET, 16'h0abc, LANE_CTRL_RESET, 16'h0000, 16'h000f,
                 16'h7ffe - 16'h0202, 16'h0005};
      for (int k = 0; k < 10; k++) send_queue.push_back(header(1'b0, targets[k], addresses[k], first + k));
      next_tag = first + 10;
      for (int k = 0; k < 10; k++) begin
        take_response(1'b0, targets[k], addresses[k], first + k, "responses in request order", status, value);
        if (!check("responses in request order", status == 0 && value == values[k]))
          detail("responses in request order", $sformatf("request %0d: status %0d data %h, expected %h", k, status, value, values[k]));
      end
    end
    tx_wait(300);
  endtask

  task automatic run_outstanding();
    int status;
    logic [15:0] value;
    logic [15:0] written;
    int lane;
    int tag;
    int answered = 0;
    int refused = 0;
    longint mark;

    tx_source = TX_RANDOM;
    power_up();

    // DR-06: rx reset at each cycle of a lane read's flight
    for (int delay = 0; delay < 28; delay++) begin
      lane = delay % LANES;
      written = 16'h1000 + 16'(delay * 'h0123);
      expect_call(1'b1, lane, 5, written, 0, 1'b0, 16'b0, "lane register write");
      tag = next_tag;
      next_tag = (next_tag % 255) + 1;
      send_queue.push_back(header(1'b0, lane, 5, tag));
      wait (send_queue.size() == 0);
      tx_wait(delay);
      rx_rst_n[lane] = 1'b0;
      tx_wait(6);
      rx_rst_n[lane] = 1'b1;
      take_response(1'b0, lane, 5, tag, "DR-06 rx reset during a lane read", status, value);
      if (!check("DR-06 rx reset during a lane read", status == 2 || (status == 0 && value == written)))
        detail("DR-06 rx reset during a lane read", $sformatf("reset %0d cycles after the request: status %0d data %h, written %h", delay, status, value, written));
      if (status == 2) refused += 1;
      if (status == 0) answered += 1;
      tx_wait(30);
    end
    $display("note: lane reads cut by an rx reset: %0d answered, %0d status 2", answered, refused);
    if (!check("DR-06 sweep covers the flight", answered > 0 && refused > 0))
      detail("DR-06 sweep covers the flight", "every case gave the same status");

    // DR-22: a tx reset with a lane read outstanding, then a new read that must get its own answer
    for (int k = 0; k < 4; k++) begin
      int delay = 1 + 4 * k;
      lane = k;
      expect_call(1'b1, lane, 6, 16'h6000 + 16'(k), 0, 1'b0, 16'b0, "lane register write");
      expect_call(1'b1, lane, 7, 16'h7000 + 16'(k), 0, 1'b0, 16'b0, "lane register write");
      mark = tx_edge;
      tx_reset_pulse(4);
      wait_epoch_after(mark);

      // The first request to this lane after a reset carries the reset sequence bit.
      tag = next_tag;
      next_tag = (next_tag % 255) + 1;
      send_queue.push_back(header(1'b0, lane, 6, tag));
      wait (send_queue.size() == 0);
      mark = tx_edge;
      tx_wait(delay);
      tx_rst_n = 1'b0;
      tx_wait(4);
      send_queue.push_back(header(1'b0, lane, 7, tag + 1));
      tx_rst_n = 1'b1;
      wait_epoch_after(mark);
      take_response(1'b0, lane, 7, tag + 1, "DR-22 read after tx reset gets its own answer", status, value);
      if (!check("DR-22 read after tx reset gets its own answer", status == 0 && value == 16'h7000 + 16'(k)))
        detail("DR-22 read after tx reset gets its own answer", $sformatf("lane %0d: status %0d data %h, expected %h", lane, status, value, 16'h7000 + 16'(k)));
      next_tag = (tag + 1) % 255 + 1;
      tx_wait(10);
    end
    tx_wait(300);
  endtask

  task automatic run_backpressure();
    int status;
    logic [15:0] value;
    int first;
    longint taken;
    int expected [8];
    int targets [8] = '{0, 4, 1, 2, 4, 3, 0, 4};
    int addresses [8] = '{'h20, 'h102, 'h20, 'h20, 'h100, 'h20, 'h21, 'h102};

    load_vectors(1400);
    start_vectors();
    power_up();
    read_echo_taps();
    expected = '{LANE_CTRL_RESET, IDENT_VALUE, LANE_CTRL_RESET, LANE_CTRL_RESET, TAIL_CTRL_RESET, LANE_CTRL_RESET,
                 ((echo_taps - 8) << 4) | 3, IDENT_VALUE};
    wait_epoch_cycle(200);

    // DR-11: mgmt_out_ready held low while the lanes keep adapting
    mgmt_out_ready = 1'b0;
    first = next_tag;
    taken = words_accepted;
    for (int k = 0; k < 8; k++) send_queue.push_back(header(1'b0, targets[k], addresses[k], first + k));
    next_tag = first + 8;
    tx_wait(500);
    $display("note: %0d requests taken while mgmt_out_ready was low", words_accepted - taken);
    if (!check("mgmt_in_ready falls when the queue fills", send_queue.size() > 0 && words_accepted - taken >= 2 && words_accepted - taken <= 6))
      detail("mgmt_in_ready falls when the queue fills", $sformatf("%0d requests taken with mgmt_out_ready low", words_accepted - taken));
    mgmt_out_ready = 1'b1;
    for (int k = 0; k < 8; k++) begin
      take_response(1'b0, targets[k], addresses[k], first + k, "DR-11 responses kept through backpressure", status, value);
      if (!check("DR-11 responses kept through backpressure", status == 0 && value == 16'(expected[k])))
        detail("DR-11 responses kept through backpressure", $sformatf("request %0d: status %0d data %h, expected %h", k, status, value, 16'(expected[k])));
    end

    // Random backpressure
    fork
      begin
        for (int k = 0; k < 300; k++) begin
          mgmt_out_ready = $urandom_range(2) != 0;
          @(tx_tick);
        end
        mgmt_out_ready = 1'b1;
      end
      begin
        for (int k = 0; k < 12; k++) begin
          expect_call(1'b0, k % 4, LANE_CTRL, 16'b0, 0, 1'b1, LANE_CTRL_RESET, "DR-11 responses kept through backpressure");
          expect_call(1'b0, TARGET_TOP, IDENT, 16'b0, 0, 1'b1, IDENT_VALUE, "DR-11 responses kept through backpressure");
        end
      end
    join
    wait_vectors_done();
  endtask

  task automatic run_datapath();
    tx_source = TX_RANDOM;
    power_up();
    read_echo_taps();

    // DR-01: fixed tail words, replica applied, no adaptation anywhere
    top_write(TAIL_CTRL, 16'h0040);
    for (int p = 0; p < LANES; p++) begin
      top_write(24 * p + 0, 16'(1500 - 700 * p));
      top_write(24 * p + 1, 16'(-900 + 350 * p));
      top_write(24 * p + 6 + p, 16'(2500));
      top_write(24 * p + 23, 16'(-1800 + 400 * p));
    end
    for (int l = 0; l < LANES; l++) begin
      lane_write(l, LANE_CTRL, 16'(l << 4));
      for (int t = 0; t < 8; t++) lane_write(l, t, 16'(int'($urandom_range(400)) - 200));
      for (int k = 0; k < 12; k += 1 + l % 2) lane_write(l, 'h10 + k, 16'(int'($urandom_range(300)) - 150));
    end
    afe_invalid_rate = 11;
    for (int l = 0; l < LANES; l++) begin
      static_start(l);
      start_measure(l);
    end
    wait_measured();
    tx_wait(400);

    // next_offset steps with the NEXT coefficients unchanged
    for (int step = 1; step < 4; step++) begin
      for (int l = 0; l < LANES; l++) lane_write(l, LANE_CTRL, 16'(((l + step) % 4) << 4));
      tx_wait(120);
    end

    // Saturation at both ends
    afe_extreme_rate = 1;
    for (int l = 0; l < LANES; l++) lane_write(l, 0, 16'(l % 2 == 0 ? 3000 : -3000));
    tx_wait(200);
    $display("note: %0d cancelled words checked with a tail replica", tail_words_checked);
    if (!check("DR-01 tail replica applied to its block", tail_words_checked > 1000))
      detail("DR-01 tail replica applied to its block", $sformatf("only %0d words checked with a replica", tail_words_checked));
    large_tail();
    tail_adaptation();
    tail_reads_while_adapting();
    zero_residuals();
  endtask

  // Large tail words on random TX. The AFE samples follow the predicted replica, so the
  // outputs stay in range and the sums, products and interpolation are seen bit for bit.
  task automatic large_tail();
    int words_before = tail_words_checked;
    int magnitude;
    int sum [LANES];
    afe_extreme_rate = 8;
    for (int l = 0; l < LANES; l++) begin
      lane_write(l, 0, 16'(60 + 10 * l));
      afe_source[l] = AFE_TRACK;
    end
    for (int p = 0; p < LANES; p++) begin
      sum[p] = 0;
      for (int t = 0; t < 24; t++) begin
        magnitude = 8000 + int'($urandom_range(16000));
        if (p == 1 || (p >= 2 && $urandom_range(1) == 0)) magnitude = -magnitude;
        sum[p] += magnitude;
        top_write(24 * p + t, 16'(magnitude));
      end
    end
    tx_wait(600);
    $display("note: %0d words checked with large tail words", tail_words_checked - words_before);
    if (!check("large tail replica checked", tail_words_checked - words_before > 1000))
      detail("large tail replica checked", $sformatf("only %0d words", tail_words_checked - words_before));

    // Constant symbols: pairs 0 and 1 drive R past both limits of sat20, pairs 2 and 3 stay
    // just inside. An echo word takes out most of the steady replica.
    begin
      logic [47:0] codes = '1;
      longint replica;
      longint best;
      int strong_codes [4] = '{0, 1, 14, 15};
      for (int p = 2; p < LANES; p++) begin
        best = -1;
        foreach (strong_codes[c]) begin
          int code = strong_codes[c];
          replica = (longint'(48 * (2 * code - 15)) * longint'(sum[p])) >>> 8;
          if (replica <= 524287 && replica >= -524288 && (replica < 0 ? -replica : replica) > best) begin
            best = replica < 0 ? -replica : replica;
            for (int i = 0; i < 3; i++) codes[12 * p + 4 * i +: 4] = 4'(code);
          end
        end
      end
      tx_const = codes;
      tx_source = TX_CONST;
      for (int l = 0; l < LANES; l++) begin
        int d = 48 * level(codes[12 * l +: 4]);
        replica = clamp((longint'(d) * longint'(sum[l])) >>> 8, -524288, 524287);
        $display("note: lane %0d steady replica %0d", l, replica);
        lane_write(l, 0, 16'(clamp(-((48 * replica) >>> 6) / longint'(level(codes[12 * l +: 4])), -32768, 32767)));
      end
    end
    words_before = tail_words_checked;
    tx_wait(16 * 30);
    if (!check("tail replica saturation checked", tail_words_checked - words_before > 1000))
      detail("tail replica saturation checked", $sformatf("only %0d words", tail_words_checked - words_before));
  endtask

  // Tail LMS with a small step. The bench forms each E(k) from the cancelled samples seen at
  // the ports and predicts every accumulator; afterwards the residuals stop for longer than
  // the eight-block tag cycle, so a reused old residual would show in the words read back.
  task automatic tail_adaptation();
    int mu = 20;
    longint accumulator [LANES][24];
    longint first_n;
    longint last_n;
    longint first_block;
    longint last_block;
    int slot = int'(epoch_count % 2);
    int residuals = 0;
    int start_words [4] = '{16'hffff, 16'h4000, 16'h00ff, 16'h8000};

    tx_source = TX_RANDOM;
    for (int l = 0; l < LANES; l++) begin
      afe_source[l] = AFE_IDLE;
      lane_write(l, 0, 16'(60 + 10 * l));
    end
    tx_wait(16 * 6);

    // Words that start long carry chains in the accumulator add
    for (int p = 0; p < LANES; p++) top_write(24 * p + 20 + p, start_words[p]);
    top_write(TAIL_CTRL, 16'(1 | (mu << 1)));
    for (int p = 0; p < LANES; p++)
      for (int t = 0; t < 24; t++) accumulator[p][t] = longint'(tail_mirror[slot][p][t]) <<< 30;

    first_n = tx_edge;
    afe_invalid_rate = 0;
    for (int l = 0; l < LANES; l++) afe_source[l] = AFE_RANDOM;
    tx_wait(16 * 40);
    for (int l = 0; l < LANES; l++) afe_source[l] = AFE_IDLE;
    tx_wait(16 * 14);
    last_n = tx_edge - 24;

    // W' = sat46(W + sgn(E(k)) (D(k-2-t) << tail_mu)) in block k+4
    first_block = (first_n - epoch) / 16 + 1;
    last_block = (last_n - epoch) / 16 - 2;
    for (longint k = first_block; k <= last_block; k++) begin
      for (int p = 0; p < LANES; p++) begin
        longint residual;
        if (!block_residual(p, k, residual)) continue;
        residuals += 1;
        for (int t = 0; t < 24; t++) begin
          longint m = k - 2 - t;
          longint d = (m >= 0) ? longint'(block_sum[slot][p][int'(m % BLOCK_RING)]) : 0;
          accumulator[p][t] = clamp(accumulator[p][t] + sign_of(residual) * (d <<< mu), -(longint'(1) <<< 45), (longint'(1) <<< 45) - 1);
        end
      end
    end
    $display("note: %0d block residuals formed from the outputs", residuals);
    if (!check("tail LMS predicted from the residuals", residuals >= 100))
      detail("tail LMS predicted from the residuals", $sformatf("only %0d residuals", residuals));
    for (int p = 0; p < LANES; p++)
      for (int t = 0; t < 24; t++)
        expect_call(1'b0, TARGET_TOP, 24 * p + t, 16'b0, 0, 1'b1, 16'(accumulator[p][t] >>> 30), "tail LMS predicted from the residuals");
  endtask

  // Tail reads while the words adapt, with the header 0 to 15 slots ahead of the word's slot.
  // A read is made in the word's slot at the fourth edge after the header or later, in block
  // m, and returns the word with the updates of blocks up to m - 1. tail_mu 28 moves every
  // coefficient by about D / 4 in each block, so a read one block off shows.
  task automatic tail_reads_while_adapting();
    int mu = 28;
    int slot = int'(epoch_count % 2);
    int read_pair [16];
    int read_tap [16];
    longint read_block [16];
    logic [15:0] read_value [16];
    longint accumulator [16];
    longint first_n;
    longint last_block;

    for (int l = 0; l < LANES; l++) afe_source[l] = AFE_IDLE;
    top_write(TAIL_CTRL, 16'h0000);
    for (int r = 0; r < 16; r++) begin
      read_pair[r] = (r + 1) % 4;
      read_tap[r] = (5 * r + 2) % 24;
      top_write(24 * read_pair[r] + read_tap[r], 16'(int'($urandom_range(2000)) - 1000));
      accumulator[r] = longint'(tail_mirror[slot][read_pair[r]][read_tap[r]]) <<< 30;
    end
    top_write(TAIL_CTRL, 16'(1 | (mu << 1)));
    first_n = tx_edge;
    for (int l = 0; l < LANES; l++) afe_source[l] = AFE_RANDOM;
    tx_wait(16 * 6);

    for (int r = 0; r < 16; r++) begin
      int tag = take_tag();
      int status;
      longint moved;
      longint first;
      int word_slot = 4 * read_pair[r] + read_tap[r] % 4;
      send_timed(header(1'b0, TARGET_TOP, 24 * read_pair[r] + read_tap[r], tag), 1'b0, 16'b0, (word_slot - r + 16) % 16, moved);
      first = moved + 4 - epoch;
      read_block[r] = (first + (word_slot - first % 16 + 16) % 16) / 16;
      take_response(1'b0, TARGET_TOP, 24 * read_pair[r] + read_tap[r], tag, "tail read timed to its block", status, read_value[r]);
      void'(check("tail read timed to its block", status == 0));
    end
    for (int l = 0; l < LANES; l++) afe_source[l] = AFE_IDLE;
    top_write(TAIL_CTRL, 16'h0000);

    // The same sums as above, for the words read
    last_block = 0;
    for (int r = 0; r < 16; r++) if (read_block[r] - 5 > last_block) last_block = read_block[r] - 5;
    for (longint k = (first_n - epoch) / 16 + 1; k <= last_block; k++) begin
      for (int r = 0; r < 16; r++) begin
        longint residual;
        longint m = k - 2 - read_tap[r];
        longint d = (m >= 0) ? longint'(block_sum[slot][read_pair[r]][int'(m % BLOCK_RING)]) : 0;
        if (read_block[r] - 5 < k) continue;
        if (block_residual(read_pair[r], k, residual))
          accumulator[r] = clamp(accumulator[r] + sign_of(residual) * (d <<< mu), -(longint'(1) <<< 45), (longint'(1) <<< 45) - 1);
      end
    end
    for (int r = 0; r < 16; r++) begin
      if (!check("tail read timed to its block", read_value[r] == 16'(accumulator[r] >>> 30)))
        detail("tail read timed to its block", $sformatf("pair %0d tap %0d read in block %0d: %h, predicted %h",
               read_pair[r], read_tap[r], read_block[r], read_value[r], 16'(accumulator[r] >>> 30)));
    end
  endtask

  // Residuals of exactly 0 with large partial sums must leave every tail word as written, since
  // sgn(0) is 0. A tx and rx reset clear the tail words and the lanes' coefficients, and the lanes
  // do not adapt, so each output is 4a.
  task automatic zero_residuals();
    int slot;
    int zeros = 0;
    longint mark;
    longint first_block;
    longint last_block;

    for (int l = 0; l < LANES; l++) begin
      check_mode[l] = CHECK_NONE;
      afe_source[l] = AFE_IDLE;
    end
    mark = tx_edge;
    tx_rst_n = 1'b0;
    rx_rst_n = 4'h0;
    tx_wait(12);
    tx_rst_n = 1'b1;
    rx_rst_n = 4'hf;
    wait_epoch_after(mark);
    slot = int'(epoch_count % 2);
    for (int l = 0; l < LANES; l++) begin
      wait_lane_up(l);
      lane_write(l, LANE_CTRL, 16'h0000);
    end
    top_write(TAIL_CTRL, 16'(1 | (26 << 1)));
    for (int p = 0; p < LANES; p++) top_write(24 * p + 3 * p, 16'(1000 - 700 * p));
    tx_wait(16 * 3);

    first_block = (tx_edge - epoch) / 16 + 1;
    for (int l = 0; l < LANES; l++) afe_source[l] = AFE_BALANCED;
    tx_wait(16 * 20);
    for (int l = 0; l < LANES; l++) afe_source[l] = AFE_IDLE;
    tx_wait(16 * 2);
    last_block = (tx_edge - epoch) / 16 - 4;
    top_write(TAIL_CTRL, 16'h0000);

    for (longint k = first_block; k <= last_block; k++) begin
      for (int l = 0; l < LANES; l++) begin
        longint residual;
        if (!block_residual(l, k, residual)) continue;
        if (!check("zero block residuals formed at the ports", residual == 0))
          detail("zero block residuals formed at the ports", $sformatf("lane %0d block %0d: E = %0d", l, k, residual));
        zeros += 1;
      end
    end
    $display("note: %0d zero block residuals in blocks %0d to %0d", zeros, first_block, last_block);
    if (!check("zero block residuals formed at the ports", zeros >= 40))
      detail("zero block residuals formed at the ports", $sformatf("only %0d", zeros));
    for (int p = 0; p < LANES; p++)
      for (int t = 0; t < 24; t++)
        expect_call(1'b0, TARGET_TOP, 24 * p + t, 16'b0, 0, 1'b1, 16'(tail_mirror[slot][p][t]), "zero block residual leaves the tail words");
  endtask

  // E(k) of a lane from the cancelled words recorded at the ports, if blocks k and k+1 were valid
  function automatic bit block_residual(int lane, longint k, output longint value);
    longint start = epoch + 16 * k;
    value = 0;
    for (int c = 0; c < 32; c++) begin
      if (!seen_valid[lane][ring(start + c)] || seen_at[lane][ring(start + c)] != start + c) return 1'b0;
      for (int i = 0; i < 3; i++) begin
        int j = 3 * (c % 16) + i;
        longint y = longint'($signed(seen_word[lane][ring(start + c)][12 * i +: 12]));
        value += (c < 16) ? j * y : (48 - j) * y;
      end
    end
    return 1'b1;
  endfunction

  task automatic run_adapt();
    logic [15:0] value;
    logic [15:0] first_read;
    int status;
    int coef;

    tx_source = TX_CONST;
    tx_const = 48'hffff_ffff_ffff;
    power_up();
    read_echo_taps();
    top_write(TAIL_CTRL, 16'h0000);

    // DR-09: a step in the echo with every symbol at +15
    for (int l = 0; l < LANES; l++) begin
      loop_mu[l] = (l < 2) ? 7 : 5;
      lane_write(l, LANE_CTRL, 16'(1 | (loop_mu[l] << 1)));
      afe_const[l] = {10'(400 - 50 * l), 10'(400 - 50 * l), 10'(400 - 50 * l)};
    end
    for (int l = 0; l < LANES; l++) begin
      loop_started[l] = 1'b0;
      check_mode[l] = CHECK_LOOP;
      afe_source[l] = AFE_CONST;
    end
    tx_wait(60);
    for (int l = 0; l < LANES; l++) afe_const[l] = {10'(-300), 10'(-300), 10'(-300)};
    tx_wait(60);
    for (int l = 0; l < LANES; l++) begin
      afe_const[l] = {10'(250 + l), 10'(250 + l), 10'(250 + l)};
      $display("note: lane %0d followed the loop for %0d cycles", l, loop_cycles[l]);
    end
    tx_wait(40);

    // Freeze: all coefficients are equal, so one read fixes the prediction
    for (int l = 0; l < LANES; l++) begin
      lane_write(l, LANE_CTRL, 16'h0000);
      check_mode[l] = CHECK_NONE;
    end
    for (int l = 0; l < LANES; l++) begin
      lane_read(l, 0, value, status);
      coef = int'($signed(value));
      for (int t = 0; t < 16; t++) echo_mirror[l][t] = (t < echo_taps) ? coef : 0;
      for (int q = 0; q < 3; q++)
        for (int t = 0; t < 4; t++) next_mirror[l][q][t] = coef;
      expect_call(1'b0, l, 'h1b, 16'b0, 0, 1'b1, value, "adaptation freeze holds coefficients");
      lane_resume[l] = rx_edge[l] + 14;
      latency_ref[l] = TX_TO_CANCEL;
      check_mode[l] = CHECK_STATIC;
    end
    tx_wait(150);
    for (int l = 0; l < LANES; l++) expect_call(1'b0, l, echo_taps - 1, 16'b0, 0, 1'b1, 16'(echo_mirror[l][0]), "adaptation freeze holds coefficients");

    // Write while adapting: the write wins and the updates go on from it
    for (int l = 0; l < LANES; l++) begin
      check_mode[l] = CHECK_NONE;
      afe_const[l] = {10'(511), 10'(511), 10'(511)};
      lane_write(l, LANE_CTRL, 16'h0001);
    end
    tx_wait(20);
    for (int l = 0; l < LANES; l++) begin
      expect_call(1'b1, l, 1, 16'(-3000), 0, 1'b0, 16'b0, "write wins over the LMS update");
      lane_read(l, 1, first_read, status);
      if (!check("write wins over the LMS update", status == 0 && $signed(first_read) >= -3000 && $signed(first_read) <= -2985))
        detail("write wins over the LMS update", $sformatf("lane %0d: read %0d after writing -3000", l, $signed(first_read)));
      tx_wait(60);
      lane_read(l, 1, value, status);
      if (!check("updates go on from the written value", status == 0 && $signed(value) > $signed(first_read) && $signed(value) < -2900))
        detail("updates go on from the written value", $sformatf("lane %0d: %0d then %0d", l, $signed(first_read), $signed(value)));
    end
    tx_wait(20);

    // Accumulators written next to zero and to powers of two, then stepped across them
    begin
      int starts [2][LANES] = '{'{-1, 'h4000, 'h0100, -2}, '{'h7fff, -'h8000, 1, 'h0080}};
      int targets [2][LANES] = '{'{300, -300, -300, 100}, '{-511, 511, -300, -50}};
      for (int round = 0; round < 2; round++) begin
        for (int l = 0; l < LANES; l++) begin
          check_mode[l] = CHECK_NONE;
          afe_source[l] = AFE_IDLE;
        end
        tx_wait(20);
        for (int l = 0; l < LANES; l++) begin
          lane_write(l, LANE_CTRL, 16'h0000);
          for (int t = 0; t < echo_taps; t++) lane_write(l, t, 16'(starts[round][l]));
          for (int k = 0; k < 12; k++) lane_write(l, 'h10 + k, 16'(starts[round][l]));
          loop_mu[l] = 7 - 2 * round;
          loop_start[l] = longint'(starts[round][l]) <<< 8;
          lane_write(l, LANE_CTRL, 16'(1 | (loop_mu[l] << 1)));
          afe_const[l] = {3{10'(targets[round][l])}};
        end
        for (int l = 0; l < LANES; l++) begin
          loop_started[l] = 1'b0;
          check_mode[l] = CHECK_LOOP;
          afe_source[l] = AFE_CONST;
        end
        tx_wait(80);
        for (int l = 0; l < LANES; l++)
          $display("note: lane %0d stepped from coefficient %0d for %0d cycles", l, starts[round][l], loop_cycles[l]);
      end
    end
  endtask

  // Requests that meet on one register or one engine slot, and writes at every slot of a block
  task automatic run_collide();
    int words_before;
    longint checked_before;

    tx_source = TX_RANDOM;
    power_up();
    read_echo_taps();

    // Replica applied without adaptation, a few words in every pair
    top_write(TAIL_CTRL, 16'h0040);
    for (int p = 0; p < LANES; p++) begin
      top_write(24 * p + 0, 16'(1800 - 900 * p));
      top_write(24 * p + 3 + p, 16'(-1400 + 500 * p));
      top_write(24 * p + 17, 16'(2200));
    end
    for (int l = 0; l < LANES; l++) begin
      lane_write(l, LANE_CTRL, 16'(l << 4));
      for (int t = 0; t < 4; t++) lane_write(l, 2 * t, 16'(int'($urandom_range(400)) - 200));
      for (int k = 0; k < 12; k += 3) lane_write(l, 'h10 + k + l % 3, 16'(int'($urandom_range(300)) - 150));
    end
    for (int l = 0; l < LANES; l++) begin
      static_start(l);
      start_measure(l);
    end
    wait_measured();

    // Tail writes whose data word moves 0 to 15 slots ahead of the word's own slot, one word
    // of each column
    words_before = tail_words_checked;
    for (int ahead = 0; ahead < 16; ahead++) begin
      int pair = ahead % 4;
      int tap = (7 * ahead) % 24;
      int word_slot = 4 * pair + tap % 4;
      tail_write_timed(pair, tap, 16'((ahead % 2 == 0) ? 3000 + 211 * ahead : -2500 - 173 * ahead), (word_slot - ahead + 16) % 16);
    end
    tx_wait(16 * 5);
    if (!check("tail write timed to its block", tail_words_checked - words_before > 2000))
      detail("tail write timed to its block", $sformatf("only %0d words checked", tail_words_checked - words_before));

    // apply switched with the data word at each slot
    words_before = tail_words_checked;
    for (int slot = 0; slot < 16; slot++) begin
      tail_apply_timed(slot % 2, (slot * 5) % 16);
      tx_wait(16 * 3);
    end
    tail_apply_timed(1'b1, 3);
    tx_wait(16 * 4);
    if (!check("tail_ctrl write timed to its block", tail_words_checked - words_before > 2000))
      detail("tail_ctrl write timed to its block", $sformatf("only %0d words checked", tail_words_checked - words_before));

    // Lane writes with their data word at each slot, so that some requests wait out slot 0 or 8
    checked_before = check_count["cancelled samples from register settings"];
    for (int slot = 0; slot < 16; slot++) begin
      int lane = slot % 4;
      case (slot / 4)
        0: lane_write_timed(lane, slot % 8, 16'(350 - 45 * slot), slot);
        1: lane_write_timed(lane, 'h10 + (slot * 5) % 12, 16'(-300 + 37 * slot), slot);
        2: lane_write_timed(lane, LANE_CTRL, 16'(((lane + slot) % 4) << 4), slot);
        default: lane_write_timed(lane, (slot + 3) % 8, 16'(-420 + 29 * slot), slot);
      endcase
      tx_wait(16);
    end
    tx_wait(40);
    if (!check("lane write timed to its TX word", check_count["cancelled samples from register settings"] - checked_before > 1500))
      detail("lane write timed to its TX word", $sformatf("only %0d words checked", check_count["cancelled samples from register settings"] - checked_before));

    // From here on only the management outcomes are judged
    for (int l = 0; l < LANES; l++) check_mode[l] = CHECK_NONE;
    top_write(TAIL_CTRL, 16'h0000);
    collisions();
    tx_wait(100);
  endtask

  // One request reads the register while the next writes it, requests queued back to back
  // on one register, and reserved header and data bits
  task automatic collisions();
    int status;
    logic [15:0] value;
    int tags [6];
    longint shown;

    // A write queued behind a read of the same register waits until the read is answered
    begin
      int targets [2] = '{1, TARGET_TOP};
      int addresses [2] = '{3, 24 * 2 + 9};
      for (int k = 0; k < 2; k++) begin
        expect_call(1'b1, targets[k], addresses[k], 16'h1111 * (k + 1), 0, 1'b0, 16'b0, "register write and read back");
        for (int j = 0; j < 3; j++) tags[j] = take_tag();
        send_queue.push_back(header(1'b0, targets[k], addresses[k], tags[0]));
        send_queue.push_back(header(1'b1, targets[k], addresses[k], tags[1]));
        send_queue.push_back(data_word(16'h2222 * (k + 1)));
        send_queue.push_back(header(1'b0, targets[k], addresses[k], tags[2]));
        take_response(1'b0, targets[k], addresses[k], tags[0], "read ahead of a write returns the old value", status, value);
        shown = last_response_shown;
        if (!check("read ahead of a write returns the old value", status == 0 && value == 16'h1111 * (k + 1)))
          detail("read ahead of a write returns the old value", $sformatf("target %0d: status %0d data %h", targets[k], status, value));
        take_response(1'b1, targets[k], addresses[k], tags[1], "write behind a read", status, value);
        if (!check("write behind a read", status == 0)) detail("write behind a read", $sformatf("target %0d: status %0d", targets[k], status));
        if (!check("next request taken after the previous response", header_moved[tags[1]] > shown))
          detail("next request taken after the previous response", $sformatf("target %0d: write header at edge %0d, read response shown at edge %0d",
                 targets[k], header_moved[tags[1]], shown));
        take_response(1'b0, targets[k], addresses[k], tags[2], "read behind a write returns the new value", status, value);
        if (!check("read behind a write returns the new value", status == 0 && value == 16'h2222 * (k + 1)))
          detail("read behind a write returns the new value", $sformatf("target %0d: status %0d data %h", targets[k], status, value));
      end
    end

    // Writes and reads of one register back to back: each read returns the write before it
    begin
      int targets [3] = '{2, 0, TARGET_TOP};
      int addresses [3] = '{LANE_CTRL, 'h14, 24 * 3 + 22};
      for (int k = 0; k < 3; k++) begin
        logic [15:0] first_value = (targets[k] == 2) ? 16'h0023 : 16'h4321 + 16'(k);
        logic [15:0] second_value = (targets[k] == 2) ? 16'h0018 : 16'hbcde - 16'(k);
        for (int j = 0; j < 6; j++) tags[j] = take_tag();
        send_queue.push_back(header(1'b1, targets[k], addresses[k], tags[0]));
        send_queue.push_back(data_word(first_value));
        send_queue.push_back(header(1'b0, targets[k], addresses[k], tags[1]));
        send_queue.push_back(header(1'b1, targets[k], addresses[k], tags[2]));
        send_queue.push_back(data_word(16'h0bad));
        send_queue.push_back(header(1'b1, targets[k], addresses[k], tags[3]));
        send_queue.push_back(data_word(second_value));
        send_queue.push_back(header(1'b0, targets[k], addresses[k], tags[4]));
        take_response(1'b1, targets[k], addresses[k], tags[0], "requests to one register in order", status, value);
        void'(check("requests to one register in order", status == 0));
        take_response(1'b0, targets[k], addresses[k], tags[1], "requests to one register in order", status, value);
        if (!check("requests to one register in order", status == 0 && value == first_value))
          detail("requests to one register in order", $sformatf("target %0d: first read %h, written %h", targets[k], value, first_value));
        take_response(1'b1, targets[k], addresses[k], tags[2], "requests to one register in order", status, value);
        void'(check("requests to one register in order", status == 0));
        take_response(1'b1, targets[k], addresses[k], tags[3], "requests to one register in order", status, value);
        void'(check("requests to one register in order", status == 0));
        take_response(1'b0, targets[k], addresses[k], tags[4], "requests to one register in order", status, value);
        if (!check("requests to one register in order", status == 0 && value == second_value))
          detail("requests to one register in order", $sformatf("target %0d: last read %h, written %h", targets[k], value, second_value));
      end
    end

    // Reserved bits: header [7:0] and data word [30:16] are ignored
    tags[0] = take_tag();
    tags[1] = take_tag();
    send_queue.push_back(header(1'b1, 3, 6, tags[0]) | 32'h0000_00a5);
    send_queue.push_back(data_word(16'h1357) | 32'h5a5a_0000);
    send_queue.push_back(header(1'b0, 3, 6, tags[1]) | 32'h0000_005a);
    take_response(1'b1, 3, 6, tags[0], "reserved request bits ignored", status, value);
    void'(check("reserved request bits ignored", status == 0));
    take_response(1'b0, 3, 6, tags[1], "reserved request bits ignored", status, value);
    if (!check("reserved request bits ignored", status == 0 && value == 16'h1357))
      detail("reserved request bits ignored", $sformatf("status %0d data %h", status, value));
  endtask

  // por_n, tx_rst_n and the rx resets released in every order, por_n alone, a lane whose rx
  // clock stops, and a response cut between its two words by a tx reset
  task automatic run_resets();
    int orders [7][3] = '{'{0, 2, 1}, '{0, 1, 2}, '{2, 1, 0}, '{1, 0, 2}, '{2, 0, 1}, '{1, 2, 0}, '{0, 0, 0}};

    // Lanes 0 and 3 sit near the ends of the period
    phase_fs[0] = period_fs * 5 / 100;
    phase_fs[3] = period_fs * 95 / 100;
    latency_high[0] = TX_TO_CANCEL + 1;
    latency_low[3] = TX_TO_CANCEL - 1;
    tx_source = TX_RANDOM;
    power_up();
    top_write(TAIL_CTRL, 16'h0000);
    for (int l = 0; l < LANES; l++) static_lane(l, l);
    for (int l = 0; l < LANES; l++) begin
      static_start(l);
      start_measure(l);
    end
    wait_measured();

    for (int round = 0; round < 7; round++) begin
      release_round(round, orders[round]);
      if (round == 3) stopped_rx_clock(2);
    end
    cut_response();
    tx_wait(40);
  endtask

  // One power-on reset, with the other resets released in the given order of por_n (0),
  // tx_rst_n (1) and the rx resets (2). The last round pulses por_n alone. The tail word written
  // in one round must read 0 in the next.
  task automatic release_round(int round, int order [3]);
    int status;
    logic [15:0] value;
    int tags [3];
    int first_tag;
    longint mark;
    bit alone = (round == 6);
    int lane = round % LANES;
    int tail_address = 24 * (round % 4) + 5 + round;

    for (int l = 0; l < LANES; l++) afe_source[l] = AFE_IDLE;
    tx_wait(8);
    mark = tx_edge;
    por_n = 1'b0;
    if (!alone) begin
      tx_rst_n = 1'b0;
      rx_rst_n = 4'h0;
    end
    tx_wait(184);

    for (int step = 0; step < 3 && !(alone && step > 0); step++) begin
      bit tx_was_up = tx_rst_n && por_n;
      bit rx_was_up = rx_rst_n[lane] && por_n;
      case (order[step])
        0: por_n = 1'b1;
        1: tx_rst_n = 1'b1;
        default: rx_rst_n = 4'hf;
      endcase

      // Requests that wait at the port move at the first edge of mgmt_in_ready. Odd rounds
      // send a tail write first, which the engine makes long after the clear of block 0.
      if (!tx_was_up && tx_rst_n && por_n) begin
        for (int k = 0; k < 3; k++) tags[k] = take_tag();
        if (round % 2 == 1) begin
          send_queue.push_back(header(1'b1, TARGET_TOP, tail_address, tags[2]));
          send_queue.push_back(data_word(16'h3c00 + 16'(round)));
        end
        send_queue.push_back(header(1'b0, lane, LANE_CTRL, tags[0]));
        send_queue.push_back(header(1'b0, TARGET_TOP, TAIL_CTRL, tags[1]));
        wait_epoch_after(mark);
        wait (send_queue.size() <= 2);
        first_tag = (round % 2 == 1) ? tags[2] : tags[0];
        if (!check("request taken in the first cycle after the resets", header_moved[first_tag] == ready_high_after_epoch + 1))
          detail("request taken in the first cycle after the resets", $sformatf("round %0d: ready after edge %0d, header taken at edge %0d",
                 round, ready_high_after_epoch, header_moved[first_tag]));
        if (round % 2 == 1) begin
          take_response(1'b1, TARGET_TOP, tail_address, tags[2], "tail write in the first cycle after the resets", status, value);
          void'(check("tail write in the first cycle after the resets", status == 0));
        end
        take_response(1'b0, lane, LANE_CTRL, tags[0], "lane request in the first cycle after the resets", status, value);
        check_lane_up_outcome(lane, header_moved[tags[0]], status);
        $display("note: round %0d, lane %0d read as the first lane request after the tx domain left reset: status %0d", round, lane, status);
        if (!check("lane request in the first cycle after the resets", status == 2 || (status == 0 && value == LANE_CTRL_RESET)))
          detail("lane request in the first cycle after the resets", $sformatf("round %0d lane %0d: status %0d data %h", round, lane, status, value));
        take_response(1'b0, TARGET_TOP, TAIL_CTRL, tags[1], "top registers reset by por_n", status, value);
        if (!check("top registers reset by por_n", status == 0 && value == TAIL_CTRL_RESET))
          detail("top registers reset by por_n", $sformatf("round %0d: tail_ctrl %h, status %0d", round, value, status));
        top_write(TAIL_CTRL, 16'h0000);
        if (round % 2 == 1)
          expect_call(1'b0, TARGET_TOP, tail_address, 16'b0, 0, 1'b1, 16'h3c00 + 16'(round), "tail write in the first cycle after the resets");
        else if (round > 0)
          expect_call(1'b0, TARGET_TOP, 24 * ((round - 1) % 4) + 4 + round, 16'b0, 0, 1'b1, 16'h0000, "tail words cleared by por_n");
      end

      // A lane request in the first cycle after the rx resets end, with the tx domain running
      if (!rx_was_up && rx_rst_n[lane] && por_n && tx_was_up) begin
        tags[0] = take_tag();
        send_queue.push_back(header(1'b0, lane, LANE_CTRL, tags[0]));
        take_response(1'b0, lane, LANE_CTRL, tags[0], "lane request in the first cycle after the resets", status, value);
        check_lane_up_outcome(lane, header_moved[tags[0]], status);
        $display("note: round %0d, lane %0d read in the first cycle after its rx reset: status %0d", round, lane, status);
      end
      tx_wait(90);
    end
    for (int l = 0; l < LANES; l++) begin
      if (!check("rx reset applied", rx_last_reset[l] > mark))
        detail("rx reset applied", $sformatf("round %0d: lane %0d saw no reset", round, l));
    end

    // Lanes set up again and the TX latency measured. A power-on reset may choose the
    // latency anew, so it is held to its range and not to the previous value.
    for (int l = 0; l < LANES; l++) begin
      expect_call(1'b0, l, LANE_CTRL, 16'b0, 0, 1'b1, LANE_CTRL_RESET, "lane registers reset by por_n");
      static_lane(l, (l + round) % 4);
    end
    for (int l = 0; l < LANES; l++) begin
      latency_ref[l] = -1;
      afe_source[l] = AFE_RANDOM;
      start_measure(l);
    end
    wait_measured();
    $display("note: reset round %0d done", round);
  endtask

  // With its rx clock stopped a lane keeps returning its last words to the top, so a request
  // is forwarded and answered with status 2 when 256 cycles pass. por_n then realigns the lane.
  task automatic stopped_rx_clock(int lane);
    int status;
    logic [15:0] value;
    int tag = take_tag();
    longint shown;
    afe_source[lane] = AFE_IDLE;
    check_mode[lane] = CHECK_NONE;
    tx_wait(20);
    rx_stopped[lane] = 1'b1;
    tx_wait(20);
    expect_call(1'b0, TARGET_TOP, TOP_STATUS, 16'b0, 0, 1'b1, 16'h000f, "rx_up of a lane with a stopped clock");
    send_queue.push_back(header(1'b0, lane, LANE_CTRL, tag));
    take_response(1'b0, lane, LANE_CTRL, tag, "no answer within 256 cycles", status, value);
    shown = last_response_shown;
    if (!check("no answer within 256 cycles", status == 2 && shown - header_moved[tag] == 259))
      detail("no answer within 256 cycles", $sformatf("lane %0d: status %0d shown %0d cycles after the header moved", lane, status, shown - header_moved[tag]));
    $display("note: lane %0d with its clock stopped answered status %0d, %0d cycles after the header", lane, status, shown - header_moved[tag]);
    rx_stopped[lane] = 1'b0;
    check_mode[lane] = CHECK_STATIC;
  endtask

  // A tx reset after the status word of a response has moved and before its data word has
  task automatic cut_response();
    int tag = take_tag();
    longint mark;
    mgmt_out_ready = 1'b0;
    send_queue.push_back(header(1'b0, TARGET_TOP, IDENT, tag));
    wait (mgmt_out_valid === 1'b1);
    @(tx_tick);
    mgmt_out_ready = 1'b1;
    @(tx_tick);
    mgmt_out_ready = 1'b0;
    tx_wait(3);
    if (!check("response cut by a tx reset", have_status && mgmt_out_valid && !mgmt_out_data[31]))
      detail("response cut by a tx reset", $sformatf("status word moved %b, mgmt_out %b %h", have_status, mgmt_out_valid, mgmt_out_data));
    mark = tx_edge;
    tx_reset_pulse(6);
    mgmt_out_ready = 1'b1;
    wait_epoch_after(mark);
    expect_call(1'b0, TARGET_TOP, IDENT, 16'b0, 0, 1'b1, IDENT_VALUE, "response cut by a tx reset");
  endtask

  // Window shift (DR-24)

  // A window case lists the lane_ctrl of each lane at t = 0 and the writes that it makes,
  // each as lane [47:40], the TX word that the request rides with [39:16] and lane_ctrl [15:0].
  logic [15:0] window_start [LANES];
  logic [47:0] window_writes [64];
  int window_write_count = 0;

  task automatic load_window_case(string name);
    int fd;
    cases_dir = {cases_root, "/", name};
    load_vectors(0);
    window_write_count = 0;
    foreach (window_writes[k]) window_writes[k] = '1;
    foreach (window_start[l]) window_start[l] = '1;
    fd = $fopen({cases_dir, "/writes.hex"}, "r");
    if (fd != 0) begin
      $fclose(fd);
      fd = $fopen({cases_dir, "/lane_ctrl.hex"}, "r");
    end
    if (!check("vector files present", fd != 0)) begin
      detail("vector files present", {"no writes.hex or lane_ctrl.hex in ", cases_dir});
      return;
    end
    $fclose(fd);
    $readmemh({cases_dir, "/writes.hex"}, window_writes);
    $readmemh({cases_dir, "/lane_ctrl.hex"}, window_start);
    while (window_write_count < 64 && window_writes[window_write_count][47:40] < LANES) window_write_count += 1;
    for (int k = 1; k < window_write_count; k++) begin
      if (!check("vector files well formed", window_writes[k][39:16] > window_writes[k - 1][39:16]))
        detail("vector files well formed", $sformatf("write %0d of %s is out of order", k, name));
    end
    if (!check("vector files well formed", window_write_count > 0 && window_start[LANES - 1] !== '1))
      detail("vector files well formed", $sformatf("%s lists %0d writes", name, window_write_count));
    $display("note: %s makes %0d lane_ctrl writes", name, window_write_count);
  endtask

  // The first write of a case waits at the port through the reset that starts the replay, so
  // its header moves at tx edge 65 and its data word three edges later.
  task automatic queue_first_window_write(output int tag);
    tag = take_tag();
    send_queue.push_back(header(1'b1, int'(window_writes[0][47:40]), LANE_CTRL, tag));
    send_queue.push_back(data_word(window_writes[0][15:0]));
  endtask

  task automatic first_window_write_done(int tag);
    int status;
    logic [15:0] unused;
    int lane = int'(window_writes[0][47:40]);
    take_response(1'b1, lane, LANE_CTRL, tag, "window write in the first cycle after the resets", status, unused);
    if (!check("window write in the first cycle after the resets", status == 0 && header_moved[tag] == epoch + 65
               && carrier_of(last_word_accept) == epoch + longint'(window_writes[0][39:16])))
      detail("window write in the first cycle after the resets", $sformatf("lane %0d: status %0d, header at epoch+%0d, data word at epoch+%0d, the vectors ride it with word %0d",
             lane, status, header_moved[tag] - epoch, last_word_accept - epoch, window_writes[0][39:16]));
  endtask

  // lane_ctrl write that rides with TX word `word` of this epoch. Its data word must move at
  // tx edge word - 3, so it is queued two edges before.
  task automatic window_write_at(int lane, logic [15:0] value, longint word);
    int tag = take_tag();
    int status;
    logic [15:0] unused;
    longint due = epoch + word - 3;
    send_queue.push_back(header(1'b1, lane, LANE_CTRL, tag));
    wait (send_queue.size() == 0);
    while (tx_edge + 2 < due) @(tx_tick);
    send_queue.push_back(data_word(value));
    wait (send_queue.size() == 0);
    if (!check("window write rides with its TX word", last_word_accept == due && carrier_of(due) == epoch + word))
      detail("window write rides with its TX word", $sformatf("lane %0d: data word moved at epoch+%0d, due at epoch+%0d", lane, last_word_accept - epoch, due - epoch));
    take_response(1'b1, lane, LANE_CTRL, tag, "window write", status, unused);
    if (!check("lane register write", status == 0))
      detail("lane register write", $sformatf("lane %0d lane_ctrl %h: status %0d", lane, value, status));
  endtask

  // lane_ctrl write whose header moves in the first tx cycle after the lane's rx domain leaves
  // reset, the third edge after its reset input is sampled high. Its data word moves three edges
  // later, so it gets status 2 and is not made. The caller has just released the reset.
  task automatic window_write_after_rx_reset(int lane, logic [15:0] value);
    int tag = take_tag();
    int status;
    logic [15:0] unused;
    longint high;
    do @(tx_tick); while (!rx_sample[lane][ring(rx_edge[lane])]);
    high = rx_edge[lane];
    while (tx_edge < high + 1) @(tx_tick);
    send_queue.push_back(header(1'b1, lane, LANE_CTRL, tag));
    send_queue.push_back(data_word(value));
    take_response(1'b1, lane, LANE_CTRL, tag, "window write in the first cycle after an rx reset", status, unused);
    check_lane_up_outcome(lane, last_word_accept, status);
    if (!check("window write in the first cycle after an rx reset", header_moved[tag] == high + 3 && status == 2))
      detail("window write in the first cycle after an rx reset", $sformatf("lane %0d: reset input sampled high at %0d, header at %0d, status %0d",
             lane, high, header_moved[tag], status));
    wait_lane_up(lane);
    expect_call(1'b0, lane, LANE_CTRL, 16'b0, 0, 1'b1, LANE_CTRL_RESET, "refused window write not made");
  endtask

  task automatic replay_window_writes();
    for (int k = 1; k < window_write_count; k++)
      window_write_at(int'(window_writes[k][47:40]), window_writes[k][15:0], longint'(window_writes[k][39:16]));
    wait_vectors_done();
  endtask

  task automatic run_window();
    window_moves();
    window_held();
    window_static();
    window_rx_reset();
  endtask

  // The model's vectors from power-on, with the shift moved up and down while the lanes adapt.
  // The first write waits at the port through the power-on reset.
  task automatic window_moves();
    int tag;
    load_window_case("window_moves");
    for (int l = 0; l < LANES; l++) begin
      if (!check("vector files well formed", window_start[l] == LANE_CTRL_RESET))
        detail("vector files well formed", $sformatf("window_moves starts lane %0d at lane_ctrl %h", l, window_start[l]));
    end
    start_vectors();
    fork
      power_up();
      begin
        // Hold the write back until the reset has acted, because a port that starts at random
        // can show mgmt_in_ready high at the first edges
        wait (checking_on);
        queue_first_window_write(tag);
      end
    join
    first_window_write_done(tag);
    replay_window_writes();
  endtask

  // The model's vectors after a tx reset, with the shift held at -3, +3 and code -4 from
  // before it. Lane 3 moves with the first request after the tx reset.
  task automatic window_held();
    int tag;
    longint mark;

    // Quiet lanes, and slot-8 words that carry a zero replica into the rx resets
    for (int l = 0; l < LANES; l++) begin
      check_mode[l] = CHECK_NONE;
      afe_source[l] = AFE_IDLE;
    end
    tx_source = TX_ZERO;
    top_write(TAIL_CTRL, 16'h0000);
    tx_wait(16 * 3);

    load_window_case("window_held");
    rx_rst_n = 4'h0;
    tx_wait(12);
    rx_rst_n = 4'hf;
    window_write_after_rx_reset(0, window_start[0]);
    for (int l = 1; l < LANES; l++) wait_lane_up(l);
    for (int l = 0; l < LANES; l++) begin
      expect_call(1'b1, l, LANE_CTRL, window_start[l], 0, 1'b0, 16'b0, "lane register write");
      expect_call(1'b0, l, LANE_CTRL, 16'b0, 0, 1'b1, window_start[l], "lane_ctrl read back with window_shift");
    end

    start_vectors();
    mark = tx_edge;
    tx_rst_n = 1'b0;
    tx_wait(12);
    queue_first_window_write(tag);
    tx_rst_n = 1'b1;
    wait_epoch_after(mark);
    first_window_write_done(tag);
    replay_window_writes();
  endtask

  // Fixed coefficients on every echo tap and a few NEXT taps, adaptation off: every cancelled
  // word is predicted while the shift takes every code at spread slots, each read back.
  task automatic window_static();
    int codes [16] = '{3, 5, 4, 1, 7, 2, 0, 6, 5, 3, 1, 4, 0, 7, 6, 2};
    longint checked_before;

    tx_source = TX_RANDOM;
    for (int l = 0; l < LANES; l++) begin
      check_mode[l] = CHECK_NONE;
      afe_source[l] = AFE_IDLE;
    end
    cases_dir = {cases_root, "/workload"};
    read_echo_taps();
    top_write(TAIL_CTRL, 16'h0000);

    // The lanes adapted through the vectors, so an rx reset clears their coefficients
    rx_rst_n = 4'h0;
    tx_wait(12);
    rx_rst_n = 4'hf;
    for (int l = 0; l < LANES; l++) begin
      wait_lane_up(l);
      lane_write(l, LANE_CTRL, 16'(((2 * l + 1) % 8) << 6 | l << 4));
      for (int t = 0; t < echo_taps; t++) lane_write(l, t, 16'(int'($urandom_range(400)) - 200));
      for (int q = 0; q < 3; q++) lane_write(l, 'h10 + 4 * q + (l + q) % 4, 16'(int'($urandom_range(300)) - 150));
    end
    for (int l = 0; l < LANES; l++) begin
      static_start(l);
      start_measure(l);
    end
    wait_measured();

    checked_before = check_count["cancelled samples from register settings"];
    for (int k = 0; k < 16; k++) begin
      int lane = k % 4;
      logic [15:0] value = 16'(codes[k] << 6 | ((lane + k) % 4) << 4);
      lane_write_timed(lane, LANE_CTRL, value, (5 * k + 3) % 16);
      expect_call(1'b0, lane, LANE_CTRL, 16'b0, 0, 1'b1, value, "lane_ctrl read back with window_shift");
      tx_wait(12);
    end
    tx_wait(40);
    if (!check("DR-24 window write timed to its TX word", check_count["cancelled samples from register settings"] - checked_before > 1500))
      detail("DR-24 window write timed to its TX word", $sformatf("only %0d words checked", check_count["cancelled samples from register settings"] - checked_before));
  endtask

  // An rx reset of a lane with a nonzero shift. The shift returns to 0 and the window forgets
  // its symbols, so the first cancelled words adapt from code 0 before the first valid word,
  // as after power-on. The LMS is then followed tap by tap through a timed read and a move.
  task automatic window_rx_reset();
    int lanes [2] = '{1, 3};
    int first_shift [2] = '{3, -3};
    int moved_to [2] = '{-2, 2};
    int status;
    logic [15:0] value;

    foreach (lanes[k]) begin
      int lane = lanes[k];
      int reads = 0;
      int changes_at_carrier = 0;
      int changes_before_carrier = 0;
      lane_write(lane, LANE_CTRL, 16'((first_shift[k] & 7) << 6));
      tx_wait(20);
      rx_rst_n[lane] = 1'b0;
      tx_wait(10);
      lms_watch[lane] = 1 + k;
      check_mode[lane] = CHECK_LMS;
      rx_rst_n[lane] = 1'b1;
      window_write_after_rx_reset(lane, LANE_CTRL_RESET | 16'((-first_shift[k] & 7) << 6));

      // A coefficient read returns the value that the TX word before its carrier used. A read
      // judges that timing only where this value differs from the carrier's or from the one of
      // the word before, and where the coefficient changes depends on the random symbols and
      // samples. Reads therefore go on, 128 at most, until three have fallen on each kind of
      // change.
      while (reads < 128 && check_mode[lane] == CHECK_LMS && (changes_at_carrier < 3 || changes_before_carrier < 3)) begin
        int tag = take_tag();
        longint moved;
        longint carrier;
        logic [15:0] expected;
        logic [15:0] at_carrier;
        logic [15:0] two_before;
        send_timed(header(1'b0, lane, lms_watch[lane], tag), 1'b0, 16'b0, (3 * reads + 2) % 16, moved);
        carrier = carrier_of(moved);
        take_response(1'b0, lane, lms_watch[lane], tag, "coefficient read while adapting", status, value);
        wait (rx_edge[lane] >= carrier + latency_ref[lane] + 2);
        expected = 16'(lms_used[lane][ring(carrier - 1)] >>> 8);
        at_carrier = 16'(lms_used[lane][ring(carrier)] >>> 8);
        two_before = 16'(lms_used[lane][ring(carrier - 2)] >>> 8);
        if (!check("coefficient read while adapting", status == 0 && value == expected))
          detail("coefficient read while adapting", $sformatf("lane %0d tap %0d riding with TX word %0d: read %h, the word before used %h, the word itself %h and the one two before %h",
                 lane, lms_watch[lane], carrier, value, expected, at_carrier, two_before));
        if (expected != at_carrier) changes_at_carrier += 1;
        if (expected != two_before) changes_before_carrier += 1;
        reads += 1;
        tx_wait(4);
      end
      $display("note: lane %0d: %0d coefficient reads, %0d where the value changes at the carrier and %0d where it changed at the word before",
               lane, reads, changes_at_carrier, changes_before_carrier);
      if (!check("coefficient read while adapting", changes_at_carrier >= 3 && changes_before_carrier >= 3))
        detail("coefficient read while adapting", $sformatf("lane %0d: of %0d reads, %0d fell where the coefficient changes at the carrier and %0d where it changed at the word before, 3 of each needed",
               lane, reads, changes_at_carrier, changes_before_carrier));

      // A move while the lane adapts
      lane_write_timed(lane, LANE_CTRL, LANE_CTRL_RESET | 16'((moved_to[k] & 7) << 6), 6 + 5 * k);
      tx_wait(80);
      $display("note: lane %0d followed tap by tap for %0d cycles after its rx reset", lane, lms_rows[lane]);
      if (!check("short LMS followed tap by tap after an rx reset", lms_rows[lane] > 150))
        detail("short LMS followed tap by tap after an rx reset", $sformatf("lane %0d: only %0d cycles", lane, lms_rows[lane]));
      check_mode[lane] = CHECK_NONE;
    end
    tx_wait(20);
  endtask

  // Run control

  task automatic finish_run();
    if (finished) return;
    $display("FIGURE cycles %0d", tx_edge);
    for (int l = 0; l < LANES; l++) begin
      if (!check("every lane checked", rx_edge[l] > 100 && rx_steps[l] + rx_skipped[l] >= rx_edge[l] - 1))
        detail("every lane checked", $sformatf("lane %0d: %0d rx edges, %0d checked", l, rx_edge[l], rx_steps[l]));
    end
    if (responses.size() != 0) fail("no response lost or duplicated", $sformatf("%0d responses nobody asked for", responses.size()));
    foreach (check_count[name]) $display("check %s: %0d done, %0d failed", name, check_count[name], check_fail[name]);
    if (check_count.size() == 0) begin
      $display("ERROR no check ran");
      errors += 1;
    end
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : watchdog
    wait (clocks_on);
    wait (tx_edge >= watchdog_cycles);
    $display("ERROR watchdog: run still going after %0d tx cycles", watchdog_cycles);
    errors += 1;
    finish_run();
  end

  initial begin : main
    for (int l = 0; l < LANES; l++) begin
      afe_data[l] = 30'b0;
      rx_edge[l] = -1;
      rx_last_reset[l] = 0;
      rx_release_edge[l] = -1;
      rx_reset_sampled[l] = -1;
      rx_first_valid[l] = -1;
      check_from_edge[l] = 6;
      afe_source[l] = AFE_IDLE;
      check_mode[l] = CHECK_NONE;
      phase_fs[l] = 0;
      jitter_fs[l] = 0;
      lane_hold[l] = 0;
      lane_resume[l] = 0;
      latency[l] = -1;
      latency_ref[l] = -1;
      latency_low[l] = TX_TO_CANCEL;
      latency_high[l] = TX_TO_CANCEL;
      measuring[l] = 1'b0;
      measure_samples[l] = 0;
      measure_done[l] = 0;
      loop_mu[l] = 0;
      loop_start[l] = 0;
      lms_watch[l] = 0;
      for (int k = 0; k < RING; k++) begin
        seen_valid[l][k] = 1'b0;
        seen_at[l][k] = -1;
      end
      loop_cycles[l] = 0;
      rx_steps[l] = 0;
      rx_stopped[l] = 1'b0;
      rx_skipped[l] = 0;
      lane_reset_mirror(l);
      for (int k = 0; k < RING; k++) begin
        rx_sample[l][k] = 1'b0;
        afe_hist[l][k] = 31'b0;
      end
    end
    for (int k = 0; k < RING; k++) begin
      tx_sample[k] = 1'b0;
      tx_hist[k] = 48'b0;
    end
    for (int s = 0; s < 2; s++) begin
      epoch_of_slot[s] = -1;
      tail_apply_from[s] = -1;
      tail_apply_previous[s] = 1'b0;
      tail_apply[s] = 1'b0;
      tail_adapt[s] = 1'b0;
      tail_fresh_until[s] = -1;
      for (int p = 0; p < LANES; p++) begin
        tail_known_from[s][p] = 0;
        for (int t = 0; t < 24; t++) begin
          tail_mirror[s][p][t] = 0;
          tail_previous[s][p][t] = 0;
          tail_switch[s][p][t] = -1;
        end
        for (int k = 0; k < BLOCK_RING; k++) block_sum[s][p][k] = 0;
      end
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period_fs = longint'(period_ns * 1.0e6 + 0.5);
      half_fs = period_fs / 2;
      drive_fs = period_fs / 5;
      drive_ns = fs_ns(drive_fs);
    end
    void'($value$plusargs("cases_root=%s", cases_root));
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = {cases_root, "/workload"};
    for (int l = 0; l < LANES; l++) phase_fs[l] = period_fs * (15 + 23 * l) / 100;
    begin
      int percent;
      if ($value$plusargs("phase0=%d", percent)) phase_fs[0] = period_fs * percent / 100;
      if ($value$plusargs("phase1=%d", percent)) phase_fs[1] = period_fs * percent / 100;
      if ($value$plusargs("phase2=%d", percent)) phase_fs[2] = period_fs * percent / 100;
      if ($value$plusargs("phase3=%d", percent)) phase_fs[3] = period_fs * percent / 100;
    end
    $display("note: test %s, period %0.4f ns", test_name, period_ns);

    case (test_name)
      "workload": run_workload();
      "tx_reset": run_tx_reset();
      "rx_reset": run_rx_reset();
      "phase": run_phase();
      "mgmt": run_mgmt();
      "outstanding": run_outstanding();
      "backpressure": run_backpressure();
      "datapath": run_datapath();
      "adapt": run_adapt();
      "collide": run_collide();
      "resets": run_resets();
      "window": run_window();
      default: fail("known test", {"no test named '", test_name, "'"});
    endcase
    finish_run();
  end

endmodule
