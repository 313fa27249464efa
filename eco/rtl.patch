diff --git a/rtl/pex_core.sv b/rtl/pex_core.sv
index d622e7d..0ad1410 100644
--- a/rtl/pex_core.sv
+++ b/rtl/pex_core.sv
@@ -149,6 +149,7 @@ module pex_core
   sample_t sample_rd_data;
   logic    sample_side_reset;
   logic    overflow_evt;
+  logic    overflow_gap;
 
   sample_capture u_sample_capture (
     .smp_clk   (smp_clk),
@@ -172,7 +173,8 @@ module pex_core
     .rd_valid      (sample_rd_valid),
     .rd_data       (sample_rd_data),
     .rd_side_reset (sample_side_reset),
-    .overflow_evt  (overflow_evt)
+    .overflow_evt  (overflow_evt),
+    .overflow_gap  (overflow_gap)
   );
 
   // ------------------------------------------------------------------
@@ -208,7 +210,7 @@ module pex_core
     .rd_valid         (sample_rd_valid),
     .rd_data          (sample_rd_data),
     .rd_side_reset    (sample_side_reset),
-    .overflow_evt     (overflow_evt),
+    .overflow_gap     (overflow_gap),
     .rd_en            (sample_rd_en),
     .pulse_men        (pulse_men),
     .pulse_wen        (pulse_wen),
diff --git a/rtl/pulse_front_end.sv b/rtl/pulse_front_end.sv
index 3dcf108..c6cb7da 100644
--- a/rtl/pulse_front_end.sv
+++ b/rtl/pulse_front_end.sv
@@ -14,7 +14,7 @@ module pulse_front_end
   input  logic        rd_valid,
   input  sample_t     rd_data,
   input  logic        rd_side_reset,
-  input  logic        overflow_evt,
+  input  logic        overflow_gap,
   output logic        rd_en,
 
   output logic        pulse_men,
@@ -68,8 +68,12 @@ module pulse_front_end
     .gclk        (capture_clk)
   );
 
-  always_ff @(posedge capture_clk)
-    in_sample <= rd_data;
+  // A word read in an overflow gap carries a high trigger, so that no
+  // trigger is taken from it or from the first word after the gap
+  always_ff @(posedge capture_clk) begin
+    in_sample      <= rd_data;
+    in_sample.trig <= rd_data.trig | overflow_gap;
+  end
 
   // ------------------------------------------------------------------
   // Stage 1: RSLS, detection, calibration segment
@@ -240,7 +244,7 @@ module pulse_front_end
         above_back2 <= above_back1;
         above_back1 <= stage2_above;
       end
-      if (overflow_evt)
+      if (overflow_gap)
         above_last <= 1'b0;
       else if (stage2_valid)
         above_last <= stage2_above;
@@ -337,10 +341,10 @@ module pulse_front_end
       if (emit) begin
         sample_count     <= sample_count + 11'd1;
         word_trigger     <= trigger;
-        word_range_valid <= (trigger | range_valid) & ~overflow_evt;
+        word_range_valid <= (trigger | range_valid) & ~overflow_gap;
         since_trigger    <= since_next;
       end
-      if (overflow_evt) begin
+      if (overflow_gap) begin
         trig_last   <= 1'b1;
         range_valid <= 1'b0;
       end else if (emit) begin
diff --git a/rtl/sample_fifo.sv b/rtl/sample_fifo.sv
index e641dfc..f089c20 100644
--- a/rtl/sample_fifo.sv
+++ b/rtl/sample_fifo.sv
@@ -16,7 +16,8 @@ module sample_fifo
   output logic    rd_valid,
   output sample_t rd_data,
   output logic    rd_side_reset,
-  output logic    overflow_evt
+  output logic    overflow_evt,
+  output logic    overflow_gap
 );
 
   // --------------------------------------------------------------------
@@ -50,7 +51,7 @@ module sample_fifo
   logic [4:0] rd_bin_seen;
   logic       full;
   logic       write;
-  logic       overflow_toggle;
+  logic       drop_flag;
 
   logic       rd_up;
   logic       rd_saw_down;
@@ -62,9 +63,10 @@ module sample_fifo
   logic [4:0] wr_bin_seen;
   logic       valid_q;
   logic       pop;
-  logic       toggle_seen;
-  logic       toggle_q;
-  logic       toggle_taken;
+  logic       flag_seen;
+  logic       flag_q;
+  logic       flag_last;
+  logic       flag_rise;
 
   // --------------------------------------------------------------------
   // Reset unit
@@ -113,8 +115,8 @@ module sample_fifo
   sync_cell u_overflow_sync (
     .clk   (rd_clk),
     .rst_n (rd_rst_n),
-    .d     (overflow_toggle),
-    .q     (toggle_seen)
+    .d     (drop_flag),
+    .q     (flag_seen)
   );
 
   // --------------------------------------------------------------------
@@ -129,7 +131,7 @@ module sample_fifo
       wr_bin          <= '0;
       wr_gray         <= '0;
       rd_bin_seen     <= '0;
-      overflow_toggle <= 1'b0;
+      drop_flag       <= 1'b0;
     end else begin
       rd_bin_seen <= from_gray(rd_gray_seen);
       if (!wr_active) begin
@@ -139,10 +141,10 @@ module sample_fifo
         wr_bin  <= wr_bin + 5'd1;
         wr_gray <= to_gray(wr_bin + 5'd1);
       end
-      if (!wr_active)
-        overflow_toggle <= 1'b0;
-      else if (wr_en && full)
-        overflow_toggle <= ~overflow_toggle;
+      if (!wr_active || !full)
+        drop_flag <= 1'b0;
+      else if (wr_en)
+        drop_flag <= 1'b1;
     end
 
   always_ff @(posedge wr_clk)
@@ -178,24 +180,39 @@ module sample_fifo
       end
     end
 
-  // Overflow event, one core cycle per dropped sample
-  // The toggle is cleared with the pointers on both sides, so the reset
-  // handshake that orders the pointers also keeps a cleared toggle from
+  // Overflow event, one core cycle per run of drops
+  // The flag is cleared with the pointers on both sides, so the reset
+  // handshake that orders the pointers also keeps a cleared flag from
   // being counted.
+  assign flag_rise = rd_active & flag_q & ~flag_last;
+
   always_ff @(posedge rd_clk or negedge rd_rst_n)
     if (!rd_rst_n) begin
-      toggle_q     <= 1'b0;
-      toggle_taken <= 1'b0;
+      flag_q       <= 1'b0;
+      flag_last    <= 1'b0;
       overflow_evt <= 1'b0;
     end else begin
-      toggle_q <= toggle_seen;
+      flag_q <= flag_seen;
       if (!rd_active) begin
-        toggle_taken <= 1'b0;
+        flag_last    <= 1'b0;
         overflow_evt <= 1'b0;
       end else begin
-        toggle_taken <= toggle_q;
-        overflow_evt <= toggle_q ^ toggle_taken;
+        flag_last    <= flag_q;
+        overflow_evt <= flag_rise;
       end
     end
 
+  // Gap after an overflow
+  // Set with the event and held until the flag has fallen and the FIFO
+  // has then read empty. Every word written before the flag fell was
+  // visible to the read side by the time the flag's fall was, so no word
+  // buffered before or during the drops is read after the gap ends.
+  always_ff @(posedge rd_clk or negedge rd_rst_n)
+    if (!rd_rst_n)
+      overflow_gap <= 1'b0;
+    else if (flag_rise)
+      overflow_gap <= 1'b1;
+    else if (!flag_q && !valid_q)
+      overflow_gap <= 1'b0;
+
 endmodule
