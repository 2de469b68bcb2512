diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -24,7 +24,7 @@
 
 Vectors are replayed from t = 0, the third tx edge after ``tx_rst_n`` is
 sampled high. TX word t goes to tx edge t and AFE word t to rx edge t+4, and the
-cancelled word t is compared after rx edge t+10. Here rx edge t+k is the rx
+cancelled word t is compared after rx edge t+11. Here rx edge t+k is the rx
 edge that follows tx edge t+k by the lane's phase. ``valid`` is compared on
 every edge and the data where ``valid`` is 1. The first five mismatches of each
 check are printed, and every check is counted by name at the end of the run.
@@ -156,7 +156,9 @@
        must equal the prediction, which also shows that no residual is used
        again when its tag comes round. Then 16 timed tail reads while the
        words adapt with ``tail_mu`` 28, each compared with the prediction
-       for the block that it falls in.
+       for the block that it falls in. Last, after a tx and rx reset,
+       AFE patterns whose block residuals are exactly 0 with partial sums
+       near 2^21, which must leave every tail word as written.
      - DR-01, DR-02, DR-20
    * - ``+test=adapt``
      - The short LMS loop after a step in the echo, with ``mu`` 7 and 5,
@@ -190,6 +192,13 @@
        status 2 at tx edge d + 259. A tx reset after the status word of a
        response has moved must drop its data word.
      - DR-03, DR-06, DR-21, DR-22
+   * - ``+test=window``
+     - The window shift, described in its own section below. The model's
+       vectors with the shift moved 36 times while the lanes adapt and held
+       at -3, +3 and code -4, a write in the first cycle after each reset,
+       read-back of every code, timed moves with every word predicted, and
+       the rx reset that clears the window.
+     - DR-24
 
 Readings and known weaknesses
 -----------------------------
@@ -244,6 +253,9 @@
   Only the updates still in the loop when a coefficient is written near a
   limit could take it there, and the bench's loop model covers only
   accumulators that move together.
+* A carry lost into bit 22 of the lane's block residual adder (the group
+  generate of bits 14 to 21). It changes E(k) only by 2^22, never its sign
+  or a zero, and the top reads nothing else of E(k).
 
 The rule that a residual ``E(k)`` is stored only if it arrives by block k+3
 is checked only for its effect at the ports (no residual used twice). Normal
@@ -256,6 +268,95 @@
 only with the coefficient at rest, so the cycle whose value it returns is
 not checked while the lane adapts.
 
+Release 1.2: the symbol window
+------------------------------
+
+The patched lane holds the AFE row for one more rx cycle, so that the
+symbol window can reach three symbols past the row's own TX word.
+Everything behind the FIR moves by that cycle. The cancelled word t leaves
+the top after rx edge t+11, an AFE word is cancelled seven rx edges after it
+is captured, and the first valid word after an rx reset comes eight edges
+after the last edge in reset. Near a phase of 0 the measured offset is 12,
+or 10 for a lane just before the next tx edge. The bench keeps these
+numbers in ``TX_TO_CANCEL`` and ``AFE_TO_CANCEL``.
+
+The register side did not move with the row. A lane write now acts from
+the TX word that it rides with rather than the word after, and a
+coefficient read returns the value that the word before it used. The window
+shift is the exception: the window reads the register, so the line entries
+take a new shift from the word after the one the write rides with. Entries
+already in the lines keep their places, so we predict every sample by line
+position, each entry with the shift of the cycle that loaded it. For
+example, a move from 0 to +3 loads the last three symbols again, and a move
+from +3 to -3 skips six. ``lane_ctrl`` reads back as ``{7'b0,
+window_shift, next_offset, mu, adapt enable}``, so 0xffff reads 0x01ff and
+code -4 reads back as written.
+
+``python3 model/gen_cases.py --eco DIR`` writes the window cases beside the
+workload, each with the workload's files and two more:
+
+.. list-table::
+   :header-rows: 1
+
+   * - File
+     - Line
+   * - ``lane_ctrl.hex``
+     - line N is lane N's ``lane_ctrl`` at t = 0, 4 digits
+   * - ``writes.hex``
+     - one write in 12 digits: lane ``[47:40]``, the TX word that the
+       request rides with ``[39:16]``, ``lane_ctrl`` ``[15:0]``
+
+Every run takes ``+cases_root=DIR`` for the folder that holds all three
+cases. ``+test=window`` runs four parts in a row:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 20 80
+
+   * - Part
+     - What it checks
+   * - moves
+     - ``window_moves`` from power-on, bit for bit. The first write is
+       offered once the reset has acted, waits at the port through
+       ``por_n`` and rides with word 71, and 35 more follow round robin,
+       each sent so that it rides with the word that the vectors name.
+       Every lane moves up and down by one to six symbols and takes code
+       -4. Lane 2 has an invalid AFE stretch over one move.
+   * - held
+     - An rx reset of every lane, with a ``lane_ctrl`` write whose header
+       moves in the first cycle after it (status 2, not made). Then -3, +3,
+       code -4 and -1 are written and read back, and ``window_held`` is
+       replayed after a tx reset. Lane 3 moves to +2 with the first request
+       after that reset.
+   * - static
+     - Adaptation off, every echo tap and three NEXT taps fixed, and the
+       shift taking each code twice at spread slots, together with
+       ``next_offset``. Every cancelled word is predicted and every write is
+       read back.
+   * - rx reset
+     - Lanes 1 and 3 reset while they hold +3 and -3. The write in the first
+       cycle after the reset gets status 2, ``lane_ctrl`` reads 0x0005, and
+       the short LMS is followed tap by tap from the first valid word, with
+       code 0 for every line entry loaded before it. Timed reads of a
+       coefficient while it adapts, and a move while it adapts.
+
+A coefficient read returns the value that the TX word before the one it
+rides with used. A read shows this timing only where that value differs
+from the value of the next word, which a read one word late would return,
+or of the word before, which a read one word early would return. With
+``mu`` 2 the coefficient changes at about one word in five, and which words
+these are depends on the random symbols and samples, so a fixed set of
+reads can miss every change. We keep reading, 128 reads at most, until
+three reads have fallen on each kind of change, and the run fails if it
+gets fewer. A lane usually needs 10 to 30 reads.
+
+The window's own clear of its two history words cannot be seen at the
+ports. The TX FIFO's read register reads 0 while the rx domain is in reset,
+so both words hold code 0 by the end of any rx reset whether or not the
+window clears them. Writes of ``adapt enable`` and ``mu`` are not timed to their TX
+word, because the model holds them for a whole case and the tap-by-tap LMS
+keeps them fixed.
+
 Building and running
 --------------------
 
diff -ruN a/tb/enc_tb.sv b/tb/enc_tb.sv
--- a/tb/enc_tb.sv
+++ b/tb/enc_tb.sv
@@ -11,6 +11,11 @@
   localparam int LAT_MAX = 13;
   localparam int RESPONSE_TIMEOUT = 800;
 
+  // Rx edges from TX word t to its cancelled word at a mid-period phase, and from an AFE word
+  // to its cancelled word
+  localparam int TX_TO_CANCEL = 11;
+  localparam int AFE_TO_CANCEL = 7;
+
   localparam int TX_ZERO = 0;
   localparam int TX_RANDOM = 1;
   localparam int TX_VECTOR = 2;
@@ -21,12 +26,14 @@
   localparam int AFE_VECTOR = 2;
   localparam int AFE_CONST = 3;
   localparam int AFE_TRACK = 4;
+  localparam int AFE_BALANCED = 5;
 
   localparam int CHECK_NONE = 0;
   localparam int CHECK_VECTOR = 1;
   localparam int CHECK_VECTOR_VALID = 2;
   localparam int CHECK_STATIC = 3;
   localparam int CHECK_LOOP = 4;
+  localparam int CHECK_LMS = 5;
 
   // Loop bounds kept in variables so that the simulator does not unroll the prediction loops
   int echo_span = 16;
@@ -122,7 +129,8 @@
 
   // Run settings
   string test_name = "";
-  string cases_dir = "tests/cases/workload";
+  string cases_root = "tests/cases";
+  string cases_dir = "";
   real period_ns = 0.9375;
   longint period_fs = 937500;
   longint half_fs = 468750;
@@ -173,9 +181,16 @@
   int next_mirror [LANES][3][4];
   int offset_mirror [LANES];
   bit adapt_mirror [LANES];
+  int mu_mirror [LANES];
   int lane_hold [LANES];
   longint lane_resume [LANES];
 
+  // Window shift of the line entries loaded for each FIR cycle, as a list of changes
+  localparam int SHIFT_CHANGES = 64;
+  longint shift_from [LANES][SHIFT_CHANGES];
+  int shift_value [LANES][SHIFT_CHANGES];
+  int shift_changes [LANES];
+
   // Register values before a timed write, used for TX words (or replicas) ahead of its switch
   int echo_previous [LANES][16];
   int next_previous [LANES][3][4];
@@ -215,6 +230,16 @@
   int loop_cycles [LANES];
   int coef_count = 24;
 
+  // Short LMS followed tap by tap, from the first valid word after an rx reset
+  bit lms_started [LANES];
+  longint lms_floor [LANES];
+  longint lms_accum [LANES][28];
+  longint lms_gradient [LANES][4][28];
+  bit lms_take [LANES][4];
+  int lms_watch [LANES];
+  longint lms_used [LANES][RING];
+  int lms_rows [LANES];
+
   // Cancelled words by TX word, for residuals formed at the ports
   bit seen_valid [LANES][RING];
   logic [35:0] seen_word [LANES][RING];
@@ -362,6 +387,32 @@
     return epoch_of_slot[slot];
   endfunction
 
+  // Shift of a lane_ctrl value. The unused code 3'b100 acts as -3.
+  function automatic int window_of(logic [15:0] value);
+    if (value[8:6] == 3'b100) return -3;
+    return int'($signed(value[8:6]));
+  endfunction
+
+  function automatic int window_at(int lane, longint row);
+    for (int k = shift_changes[lane] - 1; k >= 0; k--) begin
+      if (row >= shift_from[lane][k]) return shift_value[lane][k];
+    end
+    return 0;
+  endfunction
+
+  function automatic void window_change(int lane, longint row, int value);
+    if (shift_changes[lane] == SHIFT_CHANGES) begin
+      for (int k = 1; k < SHIFT_CHANGES; k++) begin
+        shift_from[lane][k - 1] = shift_from[lane][k];
+        shift_value[lane][k - 1] = shift_value[lane][k];
+      end
+      shift_changes[lane] -= 1;
+    end
+    shift_from[lane][shift_changes[lane]] = row;
+    shift_value[lane][shift_changes[lane]] = value;
+    shift_changes[lane] += 1;
+  endfunction
+
   // Symbol level of pair p at global symbol index u, with code 0 before the first word after power-on
   function automatic bit symbol_level(int pair, longint u, output int value);
     longint n = u / 3;
@@ -376,6 +427,13 @@
     return 1'b1;
   endfunction
 
+  // Level at position v of a lane's line for a pair, three positions per FIR cycle. An entry
+  // keeps the window shift of the cycle that loaded it, so a change repeats or skips symbols.
+  function automatic bit line_level(int lane, int pair, longint v, output int value);
+    longint row = (v >= 0) ? v / 3 : -((2 - v) / 3);
+    return symbol_level(pair, v - window_at(lane, row), value);
+  endfunction
+
   // Tail replica R(k) of a pair, from the mirror of the epoch in the given slot
   function automatic bit tail_replica(int slot, int pair, longint k, output longint value);
     longint total = 0;
@@ -428,7 +486,7 @@
     for (int t = 0; t < echo_span; t++) begin
       int coefficient = written ? echo_mirror[lane][t] : echo_previous[lane][t];
       if (coefficient != 0) begin
-        if (!symbol_level(lane, 3 * n + i - t, level_value)) return 1'b0;
+        if (!line_level(lane, lane, 3 * n + i - t, level_value)) return 1'b0;
         value += longint'(coefficient) * level_value;
       end
     end
@@ -436,7 +494,7 @@
       for (int t = 0; t < next_span; t++) begin
         int coefficient = written ? next_mirror[lane][q - 1][t] : next_previous[lane][q - 1][t];
         if (coefficient != 0) begin
-          if (!symbol_level(pair_of(lane, q), 3 * n + i - t - offset, level_value)) return 1'b0;
+          if (!line_level(lane, pair_of(lane, q), 3 * n + i - t - offset, level_value)) return 1'b0;
           value += longint'(coefficient) * level_value;
         end
       end
@@ -446,7 +504,7 @@
 
   // Cancelled word predicted from the register mirrors, for tx latency lat
   function automatic bit predict(int lane, longint m, int lat, output logic [35:0] word);
-    logic [30:0] afe = afe_hist[lane][ring(m - 6)];
+    logic [30:0] afe = afe_hist[lane][ring(m - AFE_TO_CANCEL)];
     longint n = m - lat;
     word = 36'b0;
     with_tail = 1'b0;
@@ -754,8 +812,11 @@
       for (int t = 0; t < 4; t++) next_mirror[lane][q][t] = 0;
     offset_mirror[lane] = 0;
     adapt_mirror[lane] = 1'b1;
+    mu_mirror[lane] = int'(LANE_CTRL_RESET[3:1]);
     loop_started[lane] = 1'b0;
     lane_switch[lane] = -1;
+    shift_changes[lane] = 0;
+    lms_started[lane] = 1'b0;
   endfunction
 
   function automatic void drive_afe(int lane, longint m);
@@ -772,14 +833,31 @@
       AFE_TRACK: begin
         // Samples near the predicted replica keep the output out of saturation, so that
         // large replicas are checked bit for bit.
-        int lat = (latency_ref[lane] >= 0) ? latency_ref[lane] : 10;
+        int lat = (latency_ref[lane] >= 0) ? latency_ref[lane] : TX_TO_CANCEL;
         word = {1'b1, 30'($urandom)};
         for (int i = 0; i < 3; i++) begin
           longint subtracted;
-          if (replica_sum(lane, m + 6 - lat, i, subtracted))
+          if (replica_sum(lane, m + AFE_TO_CANCEL - lat, i, subtracted))
             word[10 * i +: 10] = 10'(clamp(((subtracted + 32) >>> 6) + longint'($urandom_range(16)) - 8, -512, 511));
         end
       end
+      AFE_BALANCED: begin
+        // Blocks alternate between two sample patterns whose E(k) is exactly 0, while the
+        // partial sums reach 2^21
+        longint t = m - 4 - epoch;
+        int level = 250;
+        word = {1'b1, 30'b0};
+        for (int i = 0; i < 3; i++) begin
+          int j = 3 * int'(t % 16) + i;
+          int a = level;
+          if ((t / 16) % 2 == 1) begin
+            a = -level;
+            if (j == 0 || j == 23) a = 0;
+            if (j == 24 || j == 47) a = -2 * level;
+          end
+          word[10 * i +: 10] = 10'(a);
+        end
+      end
       AFE_VECTOR: begin
         longint t = m - 4 - epoch;
         if (epoch >= 0 && t >= 0 && t < vec_limit) word = vec_afe[lane * MAX_WORDS + int'(t)][30:0];
@@ -794,7 +872,7 @@
 
   function automatic void rx_check(int lane, longint m, bit valid, logic [35:0] word);
     string name;
-    logic [30:0] afe = afe_hist[lane][ring(m - 6)];
+    logic [30:0] afe = afe_hist[lane][ring(m - AFE_TO_CANCEL)];
     bit reset_soon = rx_in_reset(lane, m + 1) || rx_in_reset(lane, m + 2);
 
     if (m < check_from_edge[lane]) return;
@@ -808,7 +886,7 @@
     end
 
     // Nothing leaves a lane whose rx domain is in reset or refilling
-    if (rx_in_reset(lane, m) || m - rx_last_reset[lane] <= 6) begin
+    if (rx_in_reset(lane, m) || m - rx_last_reset[lane] <= AFE_TO_CANCEL) begin
       name = "cancel_valid low in rx reset";
       if (!check(name, !valid))
         detail(name, $sformatf("lane %0d rx edge %0d, reset sampled low at %0d, latest edge in reset %0d",
@@ -825,13 +903,14 @@
       CHECK_VECTOR, CHECK_VECTOR_VALID: vector_check(lane, m, valid, word, reset_soon);
       CHECK_STATIC: static_check(lane, m, valid, word, reset_soon);
       CHECK_LOOP: loop_check(lane, m, valid, word);
+      CHECK_LMS: lms_check(lane, m, valid, word);
       default: ;
     endcase
   endfunction
 
   function automatic void vector_check(int lane, longint m, bit valid, logic [35:0] word, bit reset_soon);
     string name = (check_mode[lane] == CHECK_VECTOR) ? "vectors bit for bit" : "cancel_valid after rx reset";
-    longint t = m - 10 - epoch;
+    longint t = m - TX_TO_CANCEL - epoch;
     bit expect_valid = 1'b0;
     logic [35:0] expect_data = 36'b0;
 
@@ -858,7 +937,7 @@
 
   function automatic void static_check(int lane, longint m, bit valid, logic [35:0] word, bit reset_soon);
     string name;
-    logic [30:0] afe = afe_hist[lane][ring(m - 6)];
+    logic [30:0] afe = afe_hist[lane][ring(m - AFE_TO_CANCEL)];
     int lat = latency_ref[lane];
     logic [35:0] expect_data;
     bit settled = lane_hold[lane] == 0 && m >= lane_resume[lane];
@@ -874,7 +953,7 @@
       WORD_VALID: begin
         if (!reset_soon) begin
           name = "cancel_valid for a valid cycle";
-          if (!check(name, valid)) detail(name, $sformatf("lane %0d rx edge %0d, tx word %0d, AFE word at rx edge %0d", lane, m, m - lat, m - 6));
+          if (!check(name, valid)) detail(name, $sformatf("lane %0d rx edge %0d, tx word %0d, AFE word at rx edge %0d", lane, m, m - lat, m - AFE_TO_CANCEL));
         end
       end
       default: ;
@@ -932,7 +1011,7 @@
   // accumulator predicts every output of the loop.
   function automatic void loop_check(int lane, longint m, bit valid, logic [35:0] word);
     string name = "DR-09 short LMS loop from a step";
-    logic [30:0] afe = afe_hist[lane][ring(m - 6)];
+    logic [30:0] afe = afe_hist[lane][ring(m - AFE_TO_CANCEL)];
     longint coef;
     longint update = 0;
     logic [35:0] expect_data;
@@ -967,6 +1046,92 @@
     loop_cycles[lane] += 1;
   endfunction
 
+  // Level that multiplies coefficient f in sample i of FIR cycle n. Line entries loaded before
+  // the first valid cycle after an rx reset hold code 0.
+  function automatic bit lms_level(int lane, longint n, int i, int f, output int value);
+    longint v;
+    int pair = lane;
+    if (f < echo_taps) v = 3 * n + i - f;
+    else begin
+      pair = pair_of(lane, 1 + (f - echo_taps) / 4);
+      v = 3 * n + i - (f - echo_taps) % 4 - offset_mirror[lane];
+    end
+    value = -15;
+    if (v < 3 * lms_floor[lane]) return 1'b1;
+    return line_level(lane, pair, v, value);
+  endfunction
+
+  // Every accumulator of the short LMS, from zero at the first valid word after an rx reset,
+  // with A(n+1) = sat24(A(n) + (g(n-3) << mu)) as the model forms it
+  function automatic void lms_check(int lane, longint m, bit valid, logic [35:0] word);
+    string name = "short LMS followed tap by tap after an rx reset";
+    logic [30:0] afe = afe_hist[lane][ring(m - AFE_TO_CANCEL)];
+    longint n = m - latency_ref[lane];
+    longint gradient [28];
+    int old;
+
+    if (latency_ref[lane] < 0) begin
+      fail(name, $sformatf("lane %0d: TX latency not measured", lane));
+      check_mode[lane] = CHECK_NONE;
+      return;
+    end
+    if (!lms_started[lane]) begin
+      if (!valid) return;
+      lms_started[lane] = 1'b1;
+      lms_floor[lane] = n;
+      lms_rows[lane] = 0;
+      for (int f = 0; f < coef_count; f++) begin
+        lms_accum[lane][f] = 0;
+        for (int k = 0; k < 4; k++) lms_gradient[lane][k][f] = 0;
+      end
+      for (int k = 0; k < 4; k++) lms_take[lane][k] = 1'b0;
+      $display("note: lane %0d adapts from TX word %0d after its rx reset", lane, n);
+    end
+    lms_used[lane][ring(n)] = lms_accum[lane][lms_watch[lane]];
+    for (int f = 0; f < coef_count; f++) gradient[f] = 0;
+
+    if (valid) begin
+      logic [35:0] expect_data;
+      for (int i = 0; i < sample_span; i++) begin
+        longint s = 64 * longint'($signed(afe[10 * i +: 10]));
+        longint tail;
+        longint e;
+        int value;
+        if (!tail_term(lane, n, i, tail)) begin
+          fail(name, $sformatf("lane %0d: no tail replica known for TX word %0d", lane, n));
+          check_mode[lane] = CHECK_NONE;
+          return;
+        end
+        s -= tail;
+        for (int f = 0; f < coef_count; f++) begin
+          if (!lms_level(lane, n, i, f, value)) begin
+            fail(name, $sformatf("lane %0d: symbol of TX word %0d unknown", lane, n));
+            check_mode[lane] = CHECK_NONE;
+            return;
+          end
+          s -= (lms_accum[lane][f] >>> 8) * value;
+        end
+        e = s >>> 4;
+        expect_data[12 * i +: 12] = 12'(clamp(e, -2048, 2047));
+        for (int f = 0; f < coef_count; f++) begin
+          void'(lms_level(lane, n, i, f, value));
+          gradient[f] += sign_of(e) * value;
+        end
+      end
+      if (!check(name, word == expect_data))
+        detail(name, $sformatf("lane %0d TX word %0d (%0d after the reset): expected %h, seen %h", lane, n, n - lms_floor[lane], expect_data, word));
+      lms_rows[lane] += 1;
+    end
+
+    lms_take[lane][int'(n % 4)] = valid && adapt_mirror[lane];
+    for (int f = 0; f < coef_count; f++) lms_gradient[lane][int'(n % 4)][f] = gradient[f];
+    old = int'((n + 1) % 4);
+    if (n - 3 >= lms_floor[lane] && lms_take[lane][old]) begin
+      for (int f = 0; f < coef_count; f++)
+        lms_accum[lane][f] = clamp(lms_accum[lane][f] + (lms_gradient[lane][old][f] <<< mu_mirror[lane]), -8388608, 8388607);
+    end
+  endfunction
+
   // Management requests
 
   task automatic tx_wait(int cycles);
@@ -1129,10 +1294,19 @@
     else if (address >= 'h10 && address < 'h1c) next_mirror[lane][(address - 'h10) / 4][(address - 'h10) % 4] = int'($signed(value));
     else if (address == LANE_CTRL) begin
       adapt_mirror[lane] = value[0];
+      mu_mirror[lane] = int'(value[3:1]);
       offset_mirror[lane] = int'(value[5:4]);
+      window_change(lane, carrier_of(last_word_accept) + 1, window_of(value));
     end
   endtask
 
+  // TX word that a lane request rides with, from the edge at which its last word moved
+  function automatic longint carrier_of(longint moved);
+    longint carrier = moved + 3;
+    if ((carrier - epoch) % 16 == 0 || (carrier - epoch) % 16 == 8) carrier += 1;
+    return carrier;
+  endfunction
+
   task automatic lane_read(input int lane, input int address, output logic [15:0] value, output int status);
     call(1'b0, lane, address, 16'b0, "lane register read", status, value);
   endtask
@@ -1367,7 +1541,8 @@
 
   // Lane write judged from the TX word that it first acts on, with no pause in the checks.
   // The request rides with the TX word captured three edges after its data word moves, or
-  // with the next one when that word is in slot 0 or 8, and the word after it sees the write.
+  // with the next one when that word is in slot 0 or 8. That word already sees the write,
+  // and the window takes a new shift from the word after it.
   task automatic lane_write_timed(int lane, int address, logic [15:0] value, int slot);
     int tag = take_tag();
     int status;
@@ -1375,16 +1550,18 @@
     longint moved;
     longint carrier;
     send_timed(header(1'b1, lane, address, tag), 1'b1, value, slot, moved);
-    carrier = moved + 3;
-    if ((carrier - epoch) % 16 == 0 || (carrier - epoch) % 16 == 8) carrier += 1;
+    carrier = carrier_of(moved);
     for (int t = 0; t < 16; t++) echo_previous[lane][t] = echo_mirror[lane][t];
     for (int q = 0; q < 3; q++)
       for (int t = 0; t < 4; t++) next_previous[lane][q][t] = next_mirror[lane][q][t];
     offset_previous[lane] = offset_mirror[lane];
     if (address < 16) echo_mirror[lane][address] = int'($signed(value));
     else if (address >= 'h10 && address < 'h1c) next_mirror[lane][(address - 'h10) / 4][(address - 'h10) % 4] = int'($signed(value));
-    else if (address == LANE_CTRL) offset_mirror[lane] = int'(value[5:4]);
-    lane_switch[lane] = carrier + 1;
+    else if (address == LANE_CTRL) begin
+      offset_mirror[lane] = int'(value[5:4]);
+      window_change(lane, carrier + 1, window_of(value));
+    end
+    lane_switch[lane] = carrier;
     take_response(1'b1, lane, address, tag, "timed lane write", status, unused);
     if (!check("timed lane write", status == 0))
       detail("timed lane write", $sformatf("lane %0d address %h: status %0d", lane, address, status));
@@ -1679,8 +1856,8 @@
 
     // Near a phase of 0 the power-on alignment may take one cycle more. Lane 2 sits just
     // before the next tx edge, so the same choice shows one rx edge earlier in its count.
-    latency_high[0] = 11;
-    latency_low[2] = 9;
+    latency_high[0] = TX_TO_CANCEL + 1;
+    latency_low[2] = TX_TO_CANCEL - 1;
     for (int l = 0; l < LANES; l++) $display("note: lane %0d rx phase %0d fs, jitter up to %0d fs", l, phase_fs[l], jitter_fs[l]);
 
     tx_source = TX_RANDOM;
@@ -1797,7 +1974,7 @@
       expect_call(1'b1, l, 'h1b - l, written, 0, 1'b0, 16'b0, "register write and read back");
       expect_call(1'b0, l, 'h1b - l, 16'b0, 0, 1'b1, written, "register write and read back");
       expect_call(1'b1, l, LANE_CTRL, 16'hffff, 0, 1'b0, 16'b0, "register write and read back");
-      expect_call(1'b0, l, LANE_CTRL, 16'b0, 0, 1'b1, 16'h003f, "unused register bits read 0");
+      expect_call(1'b0, l, LANE_CTRL, 16'b0, 0, 1'b1, 16'h01ff, "unused register bits read 0");
       expect_call(1'b1, l, LANE_CTRL, LANE_CTRL_RESET, 0, 1'b0, 16'b0, "register write and read back");
     end
     expect_call(1'b1, TARGET_TOP, TAIL_CTRL, 16'hffff, 0, 1'b0, 16'b0, "register write and read back");
@@ -2070,6 +2247,7 @@
     large_tail();
     tail_adaptation();
     tail_reads_while_adapting();
+    zero_residuals();
   endtask
 
   // Large tail words on random TX. The AFE samples follow the predicted replica, so the
@@ -2251,6 +2429,61 @@
     end
   endtask
 
+  // Residuals of exactly 0 with large partial sums must leave every tail word as written, since
+  // sgn(0) is 0. A tx and rx reset clear the tail words and the lanes' coefficients, and the lanes
+  // do not adapt, so each output is 4a.
+  task automatic zero_residuals();
+    int slot;
+    int zeros = 0;
+    longint mark;
+    longint first_block;
+    longint last_block;
+
+    for (int l = 0; l < LANES; l++) begin
+      check_mode[l] = CHECK_NONE;
+      afe_source[l] = AFE_IDLE;
+    end
+    mark = tx_edge;
+    tx_rst_n = 1'b0;
+    rx_rst_n = 4'h0;
+    tx_wait(12);
+    tx_rst_n = 1'b1;
+    rx_rst_n = 4'hf;
+    wait_epoch_after(mark);
+    slot = int'(epoch_count % 2);
+    for (int l = 0; l < LANES; l++) begin
+      wait_lane_up(l);
+      lane_write(l, LANE_CTRL, 16'h0000);
+    end
+    top_write(TAIL_CTRL, 16'(1 | (26 << 1)));
+    for (int p = 0; p < LANES; p++) top_write(24 * p + 3 * p, 16'(1000 - 700 * p));
+    tx_wait(16 * 3);
+
+    first_block = (tx_edge - epoch) / 16 + 1;
+    for (int l = 0; l < LANES; l++) afe_source[l] = AFE_BALANCED;
+    tx_wait(16 * 20);
+    for (int l = 0; l < LANES; l++) afe_source[l] = AFE_IDLE;
+    tx_wait(16 * 2);
+    last_block = (tx_edge - epoch) / 16 - 4;
+    top_write(TAIL_CTRL, 16'h0000);
+
+    for (longint k = first_block; k <= last_block; k++) begin
+      for (int l = 0; l < LANES; l++) begin
+        longint residual;
+        if (!block_residual(l, k, residual)) continue;
+        if (!check("zero block residuals formed at the ports", residual == 0))
+          detail("zero block residuals formed at the ports", $sformatf("lane %0d block %0d: E = %0d", l, k, residual));
+        zeros += 1;
+      end
+    end
+    $display("note: %0d zero block residuals in blocks %0d to %0d", zeros, first_block, last_block);
+    if (!check("zero block residuals formed at the ports", zeros >= 40))
+      detail("zero block residuals formed at the ports", $sformatf("only %0d", zeros));
+    for (int p = 0; p < LANES; p++)
+      for (int t = 0; t < 24; t++)
+        expect_call(1'b0, TARGET_TOP, 24 * p + t, 16'b0, 0, 1'b1, 16'(tail_mirror[slot][p][t]), "zero block residual leaves the tail words");
+  endtask
+
   // E(k) of a lane from the cancelled words recorded at the ports, if blocks k and k+1 were valid
   function automatic bit block_residual(int lane, longint k, output longint value);
     longint start = epoch + 16 * k;
@@ -2311,7 +2544,7 @@
         for (int t = 0; t < 4; t++) next_mirror[l][q][t] = coef;
       expect_call(1'b0, l, 'h1b, 16'b0, 0, 1'b1, value, "adaptation freeze holds coefficients");
       lane_resume[l] = rx_edge[l] + 14;
-      latency_ref[l] = 10;
+      latency_ref[l] = TX_TO_CANCEL;
       check_mode[l] = CHECK_STATIC;
     end
     tx_wait(150);
@@ -2527,8 +2760,8 @@
     // Lanes 0 and 3 sit near the ends of the period
     phase_fs[0] = period_fs * 5 / 100;
     phase_fs[3] = period_fs * 95 / 100;
-    latency_high[0] = 11;
-    latency_low[3] = 9;
+    latency_high[0] = TX_TO_CANCEL + 1;
+    latency_low[3] = TX_TO_CANCEL - 1;
     tx_source = TX_RANDOM;
     power_up();
     top_write(TAIL_CTRL, 16'h0000);
@@ -2688,6 +2921,288 @@
     expect_call(1'b0, TARGET_TOP, IDENT, 16'b0, 0, 1'b1, IDENT_VALUE, "response cut by a tx reset");
   endtask
 
+  // Window shift (DR-24)
+
+  // A window case lists the lane_ctrl of each lane at t = 0 and the writes that it makes,
+  // each as lane [47:40], the TX word that the request rides with [39:16] and lane_ctrl [15:0].
+  logic [15:0] window_start [LANES];
+  logic [47:0] window_writes [64];
+  int window_write_count = 0;
+
+  task automatic load_window_case(string name);
+    int fd;
+    cases_dir = {cases_root, "/", name};
+    load_vectors(0);
+    window_write_count = 0;
+    foreach (window_writes[k]) window_writes[k] = '1;
+    foreach (window_start[l]) window_start[l] = '1;
+    fd = $fopen({cases_dir, "/writes.hex"}, "r");
+    if (fd != 0) begin
+      $fclose(fd);
+      fd = $fopen({cases_dir, "/lane_ctrl.hex"}, "r");
+    end
+    if (!check("vector files present", fd != 0)) begin
+      detail("vector files present", {"no writes.hex or lane_ctrl.hex in ", cases_dir});
+      return;
+    end
+    $fclose(fd);
+    $readmemh({cases_dir, "/writes.hex"}, window_writes);
+    $readmemh({cases_dir, "/lane_ctrl.hex"}, window_start);
+    while (window_write_count < 64 && window_writes[window_write_count][47:40] < LANES) window_write_count += 1;
+    for (int k = 1; k < window_write_count; k++) begin
+      if (!check("vector files well formed", window_writes[k][39:16] > window_writes[k - 1][39:16]))
+        detail("vector files well formed", $sformatf("write %0d of %s is out of order", k, name));
+    end
+    if (!check("vector files well formed", window_write_count > 0 && window_start[LANES - 1] !== '1))
+      detail("vector files well formed", $sformatf("%s lists %0d writes", name, window_write_count));
+    $display("note: %s makes %0d lane_ctrl writes", name, window_write_count);
+  endtask
+
+  // The first write of a case waits at the port through the reset that starts the replay, so
+  // its header moves at tx edge 65 and its data word three edges later.
+  task automatic queue_first_window_write(output int tag);
+    tag = take_tag();
+    send_queue.push_back(header(1'b1, int'(window_writes[0][47:40]), LANE_CTRL, tag));
+    send_queue.push_back(data_word(window_writes[0][15:0]));
+  endtask
+
+  task automatic first_window_write_done(int tag);
+    int status;
+    logic [15:0] unused;
+    int lane = int'(window_writes[0][47:40]);
+    take_response(1'b1, lane, LANE_CTRL, tag, "window write in the first cycle after the resets", status, unused);
+    if (!check("window write in the first cycle after the resets", status == 0 && header_moved[tag] == epoch + 65
+               && carrier_of(last_word_accept) == epoch + longint'(window_writes[0][39:16])))
+      detail("window write in the first cycle after the resets", $sformatf("lane %0d: status %0d, header at epoch+%0d, data word at epoch+%0d, the vectors ride it with word %0d",
+             lane, status, header_moved[tag] - epoch, last_word_accept - epoch, window_writes[0][39:16]));
+  endtask
+
+  // lane_ctrl write that rides with TX word `word` of this epoch. Its data word must move at
+  // tx edge word - 3, so it is queued two edges before.
+  task automatic window_write_at(int lane, logic [15:0] value, longint word);
+    int tag = take_tag();
+    int status;
+    logic [15:0] unused;
+    longint due = epoch + word - 3;
+    send_queue.push_back(header(1'b1, lane, LANE_CTRL, tag));
+    wait (send_queue.size() == 0);
+    while (tx_edge + 2 < due) @(tx_tick);
+    send_queue.push_back(data_word(value));
+    wait (send_queue.size() == 0);
+    if (!check("window write rides with its TX word", last_word_accept == due && carrier_of(due) == epoch + word))
+      detail("window write rides with its TX word", $sformatf("lane %0d: data word moved at epoch+%0d, due at epoch+%0d", lane, last_word_accept - epoch, due - epoch));
+    take_response(1'b1, lane, LANE_CTRL, tag, "window write", status, unused);
+    if (!check("lane register write", status == 0))
+      detail("lane register write", $sformatf("lane %0d lane_ctrl %h: status %0d", lane, value, status));
+  endtask
+
+  // lane_ctrl write whose header moves in the first tx cycle after the lane's rx domain leaves
+  // reset, the third edge after its reset input is sampled high. Its data word moves three edges
+  // later, so it gets status 2 and is not made. The caller has just released the reset.
+  task automatic window_write_after_rx_reset(int lane, logic [15:0] value);
+    int tag = take_tag();
+    int status;
+    logic [15:0] unused;
+    longint high;
+    do @(tx_tick); while (!rx_sample[lane][ring(rx_edge[lane])]);
+    high = rx_edge[lane];
+    while (tx_edge < high + 1) @(tx_tick);
+    send_queue.push_back(header(1'b1, lane, LANE_CTRL, tag));
+    send_queue.push_back(data_word(value));
+    take_response(1'b1, lane, LANE_CTRL, tag, "window write in the first cycle after an rx reset", status, unused);
+    check_lane_up_outcome(lane, last_word_accept, status);
+    if (!check("window write in the first cycle after an rx reset", header_moved[tag] == high + 3 && status == 2))
+      detail("window write in the first cycle after an rx reset", $sformatf("lane %0d: reset input sampled high at %0d, header at %0d, status %0d",
+             lane, high, header_moved[tag], status));
+    wait_lane_up(lane);
+    expect_call(1'b0, lane, LANE_CTRL, 16'b0, 0, 1'b1, LANE_CTRL_RESET, "refused window write not made");
+  endtask
+
+  task automatic replay_window_writes();
+    for (int k = 1; k < window_write_count; k++)
+      window_write_at(int'(window_writes[k][47:40]), window_writes[k][15:0], longint'(window_writes[k][39:16]));
+    wait_vectors_done();
+  endtask
+
+  task automatic run_window();
+    window_moves();
+    window_held();
+    window_static();
+    window_rx_reset();
+  endtask
+
+  // The model's vectors from power-on, with the shift moved up and down while the lanes adapt.
+  // The first write waits at the port through the power-on reset.
+  task automatic window_moves();
+    int tag;
+    load_window_case("window_moves");
+    for (int l = 0; l < LANES; l++) begin
+      if (!check("vector files well formed", window_start[l] == LANE_CTRL_RESET))
+        detail("vector files well formed", $sformatf("window_moves starts lane %0d at lane_ctrl %h", l, window_start[l]));
+    end
+    start_vectors();
+    fork
+      power_up();
+      begin
+        // Hold the write back until the reset has acted, because a port that starts at random
+        // can show mgmt_in_ready high at the first edges
+        wait (checking_on);
+        queue_first_window_write(tag);
+      end
+    join
+    first_window_write_done(tag);
+    replay_window_writes();
+  endtask
+
+  // The model's vectors after a tx reset, with the shift held at -3, +3 and code -4 from
+  // before it. Lane 3 moves with the first request after the tx reset.
+  task automatic window_held();
+    int tag;
+    longint mark;
+
+    // Quiet lanes, and slot-8 words that carry a zero replica into the rx resets
+    for (int l = 0; l < LANES; l++) begin
+      check_mode[l] = CHECK_NONE;
+      afe_source[l] = AFE_IDLE;
+    end
+    tx_source = TX_ZERO;
+    top_write(TAIL_CTRL, 16'h0000);
+    tx_wait(16 * 3);
+
+    load_window_case("window_held");
+    rx_rst_n = 4'h0;
+    tx_wait(12);
+    rx_rst_n = 4'hf;
+    window_write_after_rx_reset(0, window_start[0]);
+    for (int l = 1; l < LANES; l++) wait_lane_up(l);
+    for (int l = 0; l < LANES; l++) begin
+      expect_call(1'b1, l, LANE_CTRL, window_start[l], 0, 1'b0, 16'b0, "lane register write");
+      expect_call(1'b0, l, LANE_CTRL, 16'b0, 0, 1'b1, window_start[l], "lane_ctrl read back with window_shift");
+    end
+
+    start_vectors();
+    mark = tx_edge;
+    tx_rst_n = 1'b0;
+    tx_wait(12);
+    queue_first_window_write(tag);
+    tx_rst_n = 1'b1;
+    wait_epoch_after(mark);
+    first_window_write_done(tag);
+    replay_window_writes();
+  endtask
+
+  // Fixed coefficients on every echo tap and a few NEXT taps, adaptation off: every cancelled
+  // word is predicted while the shift takes every code at spread slots, each read back.
+  task automatic window_static();
+    int codes [16] = '{3, 5, 4, 1, 7, 2, 0, 6, 5, 3, 1, 4, 0, 7, 6, 2};
+    longint checked_before;
+
+    tx_source = TX_RANDOM;
+    for (int l = 0; l < LANES; l++) begin
+      check_mode[l] = CHECK_NONE;
+      afe_source[l] = AFE_IDLE;
+    end
+    cases_dir = {cases_root, "/workload"};
+    read_echo_taps();
+    top_write(TAIL_CTRL, 16'h0000);
+
+    // The lanes adapted through the vectors, so an rx reset clears their coefficients
+    rx_rst_n = 4'h0;
+    tx_wait(12);
+    rx_rst_n = 4'hf;
+    for (int l = 0; l < LANES; l++) begin
+      wait_lane_up(l);
+      lane_write(l, LANE_CTRL, 16'(((2 * l + 1) % 8) << 6 | l << 4));
+      for (int t = 0; t < echo_taps; t++) lane_write(l, t, 16'(int'($urandom_range(400)) - 200));
+      for (int q = 0; q < 3; q++) lane_write(l, 'h10 + 4 * q + (l + q) % 4, 16'(int'($urandom_range(300)) - 150));
+    end
+    for (int l = 0; l < LANES; l++) begin
+      static_start(l);
+      start_measure(l);
+    end
+    wait_measured();
+
+    checked_before = check_count["cancelled samples from register settings"];
+    for (int k = 0; k < 16; k++) begin
+      int lane = k % 4;
+      logic [15:0] value = 16'(codes[k] << 6 | ((lane + k) % 4) << 4);
+      lane_write_timed(lane, LANE_CTRL, value, (5 * k + 3) % 16);
+      expect_call(1'b0, lane, LANE_CTRL, 16'b0, 0, 1'b1, value, "lane_ctrl read back with window_shift");
+      tx_wait(12);
+    end
+    tx_wait(40);
+    if (!check("DR-24 window write timed to its TX word", check_count["cancelled samples from register settings"] - checked_before > 1500))
+      detail("DR-24 window write timed to its TX word", $sformatf("only %0d words checked", check_count["cancelled samples from register settings"] - checked_before));
+  endtask
+
+  // An rx reset of a lane with a nonzero shift. The shift returns to 0 and the window forgets
+  // its symbols, so the first cancelled words adapt from code 0 before the first valid word,
+  // as after power-on. The LMS is then followed tap by tap through a timed read and a move.
+  task automatic window_rx_reset();
+    int lanes [2] = '{1, 3};
+    int first_shift [2] = '{3, -3};
+    int moved_to [2] = '{-2, 2};
+    int status;
+    logic [15:0] value;
+
+    foreach (lanes[k]) begin
+      int lane = lanes[k];
+      int reads = 0;
+      int changes_at_carrier = 0;
+      int changes_before_carrier = 0;
+      lane_write(lane, LANE_CTRL, 16'((first_shift[k] & 7) << 6));
+      tx_wait(20);
+      rx_rst_n[lane] = 1'b0;
+      tx_wait(10);
+      lms_watch[lane] = 1 + k;
+      check_mode[lane] = CHECK_LMS;
+      rx_rst_n[lane] = 1'b1;
+      window_write_after_rx_reset(lane, LANE_CTRL_RESET | 16'((-first_shift[k] & 7) << 6));
+
+      // A coefficient read returns the value that the TX word before its carrier used. A read
+      // judges that timing only where this value differs from the carrier's or from the one of
+      // the word before, and where the coefficient changes depends on the random symbols and
+      // samples. Reads therefore go on, 128 at most, until three have fallen on each kind of
+      // change.
+      while (reads < 128 && check_mode[lane] == CHECK_LMS && (changes_at_carrier < 3 || changes_before_carrier < 3)) begin
+        int tag = take_tag();
+        longint moved;
+        longint carrier;
+        logic [15:0] expected;
+        logic [15:0] at_carrier;
+        logic [15:0] two_before;
+        send_timed(header(1'b0, lane, lms_watch[lane], tag), 1'b0, 16'b0, (3 * reads + 2) % 16, moved);
+        carrier = carrier_of(moved);
+        take_response(1'b0, lane, lms_watch[lane], tag, "coefficient read while adapting", status, value);
+        wait (rx_edge[lane] >= carrier + latency_ref[lane] + 2);
+        expected = 16'(lms_used[lane][ring(carrier - 1)] >>> 8);
+        at_carrier = 16'(lms_used[lane][ring(carrier)] >>> 8);
+        two_before = 16'(lms_used[lane][ring(carrier - 2)] >>> 8);
+        if (!check("coefficient read while adapting", status == 0 && value == expected))
+          detail("coefficient read while adapting", $sformatf("lane %0d tap %0d riding with TX word %0d: read %h, the word before used %h, the word itself %h and the one two before %h",
+                 lane, lms_watch[lane], carrier, value, expected, at_carrier, two_before));
+        if (expected != at_carrier) changes_at_carrier += 1;
+        if (expected != two_before) changes_before_carrier += 1;
+        reads += 1;
+        tx_wait(4);
+      end
+      $display("note: lane %0d: %0d coefficient reads, %0d where the value changes at the carrier and %0d where it changed at the word before",
+               lane, reads, changes_at_carrier, changes_before_carrier);
+      if (!check("coefficient read while adapting", changes_at_carrier >= 3 && changes_before_carrier >= 3))
+        detail("coefficient read while adapting", $sformatf("lane %0d: of %0d reads, %0d fell where the coefficient changes at the carrier and %0d where it changed at the word before, 3 of each needed",
+               lane, reads, changes_at_carrier, changes_before_carrier));
+
+      // A move while the lane adapts
+      lane_write_timed(lane, LANE_CTRL, LANE_CTRL_RESET | 16'((moved_to[k] & 7) << 6), 6 + 5 * k);
+      tx_wait(80);
+      $display("note: lane %0d followed tap by tap for %0d cycles after its rx reset", lane, lms_rows[lane]);
+      if (!check("short LMS followed tap by tap after an rx reset", lms_rows[lane] > 150))
+        detail("short LMS followed tap by tap after an rx reset", $sformatf("lane %0d: only %0d cycles", lane, lms_rows[lane]));
+      check_mode[lane] = CHECK_NONE;
+    end
+    tx_wait(20);
+  endtask
+
   // Run control
 
   task automatic finish_run();
@@ -2737,13 +3252,14 @@
       lane_resume[l] = 0;
       latency[l] = -1;
       latency_ref[l] = -1;
-      latency_low[l] = 10;
-      latency_high[l] = 10;
+      latency_low[l] = TX_TO_CANCEL;
+      latency_high[l] = TX_TO_CANCEL;
       measuring[l] = 1'b0;
       measure_samples[l] = 0;
       measure_done[l] = 0;
       loop_mu[l] = 0;
       loop_start[l] = 0;
+      lms_watch[l] = 0;
       for (int k = 0; k < RING; k++) begin
         seen_valid[l][k] = 1'b0;
         seen_at[l][k] = -1;
@@ -2787,7 +3303,8 @@
       drive_fs = period_fs / 5;
       drive_ns = fs_ns(drive_fs);
     end
-    void'($value$plusargs("cases=%s", cases_dir));
+    void'($value$plusargs("cases_root=%s", cases_root));
+    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = {cases_root, "/workload"};
     for (int l = 0; l < LANES; l++) phase_fs[l] = period_fs * (15 + 23 * l) / 100;
     begin
       int percent;
@@ -2810,6 +3327,7 @@
       "adapt": run_adapt();
       "collide": run_collide();
       "resets": run_resets();
+      "window": run_window();
       default: fail("known test", {"no test named '", test_name, "'"});
     endcase
     finish_run();
