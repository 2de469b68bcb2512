diff --git a/rtl/lane/enc_lane.sv b/rtl/lane/enc_lane.sv
index 04eef98..4d6c98b 100644
--- a/rtl/lane/enc_lane.sv
+++ b/rtl/lane/enc_lane.sv
@@ -122,6 +122,42 @@ module enc_lane
     .block_tag     (block_tag)
   );
 
+  // The row waits one cycle, so that the symbol window can reach three
+  // symbols past the row's own TX word and hold a drift of the rx phase to
+  // earlier lags
+  logic [2:0][20:0] row_late;
+  logic row_valid_late;
+  logic block_start_late;
+  logic [2:0] block_tag_late;
+
+  always_ff @(posedge rx_clk) begin
+    row_late <= afe_minus_tail;
+  end
+
+  always_ff @(posedge rx_clk) begin
+    if (!rx_run) begin
+      row_valid_late <= 1'b0;
+      block_start_late <= 1'b0;
+      block_tag_late <= '0;
+    end else begin
+      row_valid_late <= cycle_valid;
+      block_start_late <= block_start;
+      block_tag_late <= block_tag;
+    end
+  end
+
+  // Symbol window
+  logic [2:0] window_shift_next;
+  logic [SYM_WIDTH-1:0] window_sym;
+
+  enc_symbol_window u_symbol_window (
+    .clk         (rx_clk),
+    .run         (rx_run),
+    .window_shift_next(window_shift_next),
+    .symbols     (read_sym),
+    .window      (window_sym)
+  );
+
   // Short FIR and its LMS
   logic [TAPS-1:0][15:0] coefficients;
   logic [ECHO_TAPS+7:0][3:0] echo_line;
@@ -142,9 +178,9 @@ module enc_lane
   ) u_short_fir (
     .clk            (rx_clk),
     .run            (rx_run),
-    .symbols        (read_sym),
-    .afe_minus_tail (afe_minus_tail),
-    .cycle_valid    (cycle_valid),
+    .symbols        (window_sym),
+    .afe_minus_tail (row_late),
+    .cycle_valid    (row_valid_late),
     .next_offset    (next_offset),
     .next_offset_next(next_offset_next),
     .coefficients   (coefficients),
@@ -184,8 +220,8 @@ module enc_lane
   enc_decimate u_decimate (
     .clk           (rx_clk),
     .run           (rx_run),
-    .block_start   (block_start),
-    .block_tag     (block_tag),
+    .block_start   (block_start_late),
+    .block_tag     (block_tag_late),
     .cancel_data   (cancel_data),
     .cancel_valid  (cancel_valid),
     .residual_ready(residual_ready),
@@ -223,6 +259,7 @@ module enc_lane
     .mu_next       (mu_next),
     .next_offset   (next_offset),
     .next_offset_next(next_offset_next),
+    .window_shift_next(window_shift_next),
     .return_word   (return_word)
   );
 
diff --git a/rtl/lane/enc_lane_regs.sv b/rtl/lane/enc_lane_regs.sv
index 23cacd2..71b639f 100644
--- a/rtl/lane/enc_lane_regs.sv
+++ b/rtl/lane/enc_lane_regs.sv
@@ -27,6 +27,7 @@ module enc_lane_regs
   output logic [2:0]                  mu_next,
   output logic [1:0]                  next_offset,
   output logic [1:0]                  next_offset_next,
+  output logic [2:0]                  window_shift_next,
   output logic [RTN_WIDTH-1:0]        return_word
 );
 
@@ -118,6 +119,24 @@ module enc_lane_regs
     next_offset <= next_offset_next;
   end
 
+  // window_shift, whose select the symbol window registers from the value
+  // that the next edge loads, like the Booth controls of next_offset
+  logic [2:0] window_shift;
+
+  always_comb begin
+    if (!run) begin
+      window_shift_next = '0;
+    end else if (ctrl_write) begin
+      window_shift_next = request_data[8:6];
+    end else begin
+      window_shift_next = window_shift;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    window_shift <= window_shift_next;
+  end
+
   // Read data
   logic [15:0] read_data;
 
@@ -129,7 +148,7 @@ module enc_lane_regs
       end
     end
     if (ctrl_hit) begin
-      read_data = {10'b0, next_offset, mu, adapt_enable};
+      read_data = {7'b0, window_shift, next_offset, mu, adapt_enable};
     end
     if (status_hit) begin
       read_data = {8'b0, 4'(ECHO_TAPS - 8), 2'b0, return_aligned, tx_aligned};
diff --git a/rtl/lane/enc_symbol_window.sv b/rtl/lane/enc_symbol_window.sv
new file mode 100644
index 0000000..ca6c870
--- /dev/null
+++ b/rtl/lane/enc_symbol_window.sv
@@ -0,0 +1,76 @@
+// Symbol window: the delay at which the symbols of the four pairs enter the FIR
+//
+// The AFE row reaches the FIR one cycle after the symbols of its own TX word,
+// so a delay of three symbols gives the lags of release 1.1, and window_shift
+// (-3 to 3) moves the echo and NEXT windows by that many symbols. Each pair's
+// three new line entries are taken from its nine newest symbols, through a
+// one-hot select that is registered beside lane_ctrl, so that no decode sits
+// in front of the FIR's Booth controls. Symbols already in the lines keep
+// their places when the shift changes, so a change repeats or skips symbols
+// once rather than moving the coefficients.
+module enc_symbol_window
+  import enc_pkg::*;
+(
+  input  logic                 clk,
+  input  logic                 run,
+  input  logic [2:0]           window_shift_next,
+  input  logic [SYM_WIDTH-1:0] symbols,
+  output logic [SYM_WIDTH-1:0] window
+);
+
+  // Symbols of the last two TX words, cleared like the delay lines
+  logic [SYM_WIDTH-1:0] previous;
+  logic [SYM_WIDTH-1:0] earlier;
+
+  always_ff @(posedge clk) begin
+    if (!run) begin
+      previous <= '0;
+      earlier <= '0;
+    end else begin
+      previous <= symbols;
+      earlier <= previous;
+    end
+  end
+
+  // One-hot delay in symbols, 3 + window_shift, loaded with lane_ctrl. The
+  // unused code -4 acts as -3.
+  logic [6:0] select;
+
+  always_ff @(posedge clk) begin
+    case (window_shift_next)
+      3'b100: select <= 7'b0000001;
+      3'b101: select <= 7'b0000001;
+      3'b110: select <= 7'b0000010;
+      3'b111: select <= 7'b0000100;
+      3'b000: select <= 7'b0001000;
+      3'b001: select <= 7'b0010000;
+      3'b010: select <= 7'b0100000;
+      default: select <= 7'b1000000;
+    endcase
+  end
+
+  // Entry d of a pair (0 newest) is symbol d + delay of its nine newest
+  logic [3:0][8:0][3:0] newest;
+
+  always_comb begin
+    for (int p = 0; p < 4; p++) begin
+      for (int d = 0; d < 3; d++) begin
+        newest[p][d] = symbols[12 * p + 4 * (2 - d) +: 4];
+        newest[p][d + 3] = previous[12 * p + 4 * (2 - d) +: 4];
+        newest[p][d + 6] = earlier[12 * p + 4 * (2 - d) +: 4];
+      end
+    end
+  end
+
+  always_comb begin
+    window = '0;
+    for (int p = 0; p < 4; p++) begin
+      for (int d = 0; d < 3; d++) begin
+        for (int delay = 0; delay < 7; delay++) begin
+          window[12 * p + 4 * (2 - d) +: 4] |= {4{select[delay]}} & newest[p][d + delay];
+        end
+      end
+    end
+  end
+
+endmodule
