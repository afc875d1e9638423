Release 1.7: ERROR_POS bits 19 and 20 past column and row 255
The test wideerrors takes the vectors of wide (+vectors=tests/cases/wide) and
makes two frames malformed in the bench, as the errors run does (case 0 of
queue_malformed: the MB's first beat takes type 0): the widest frame (8192
pixels, 512 MB columns) at MB (300, 1) and the tallest (32 x 4320, 270 MB
rows) at MB (1, 260). Each must set ERROR.malformed and IRQ_STATUS.error,
and ERROR_POS, read through the AHB, must hold mb_x[8] in bit 19 and mb_y[8]
in bit 20 ("Eidsvoll-RECON specification", section Release 1.7 wide
derivative, The header extension) with the low bits and the stream. The tiles
of the MBs before the malformed one are compared with the vectors, the last
one out must be that of MB y * width + x - 2, and a soft reset must clear
ERROR_POS. The run follows wideload with +then=wideerrors, since sign-off
takes 12 bench runs at most.

--- tb/recon_tb.sv
+++ tb/recon_tb.sv
@@ -803,9 +803,9 @@
     power_up();
   endtask
 
-  // The vectors of a run: widereset takes those of wide
+  // The vectors of a run: widereset and wideerrors take those of wide
   function automatic string stream_of(input string name);
-    return (name == "widereset") ? "wide" : name;
+    return (name == "widereset" || name == "wideerrors") ? "wide" : name;
   endfunction
 
   // Check the counters and flags after a clean stream
@@ -979,6 +979,79 @@
     check_clean_end(frame_width[fb] * frame_height[fb], 0);
   endtask
 
+  // Release 1.7: ERROR_POS bits 19 and 20 at a malformed MB past column or row 255
+  // The widest frame of the vectors of wide is malformed at MB (300, 1), past
+  // column 255, and the tallest at MB (1, 260), past row 255: the MB's first
+  // beat takes type 0 (case 0 of queue_malformed). Each must set
+  // ERROR.malformed, and ERROR_POS, read through the AHB as in the errors
+  // run, must hold mb_x[8] in bit 19 and mb_y[8] in bit 20 with the low
+  // bits. The tiles of the MBs before the malformed one are compared with
+  // the vectors, and no tile of a later MB comes out. A soft reset clears
+  // ERROR_POS after each case.
+  task automatic run_wideerrors();
+    int fa;
+    int fb;
+    int f;
+    int m;
+    int x;
+    int y;
+    int quiet;
+    int seen;
+    fa = -1;
+    fb = -1;
+    for (int k = 0; k < frames; k++) begin
+      if (frame_height[k] >= 2 && (fa < 0 || frame_width[k] > frame_width[fa])) fa = k;
+      if (frame_width[k] >= 2 && (fb < 0 || frame_height[k] > frame_height[fb])) fb = k;
+    end
+    if (fa < 0 || frame_width[fa] <= 300) fail("vectors: no frame of more than 300 MB columns and 2 MB rows");
+    if (fb < 0 || frame_height[fb] <= 260) fail("vectors: no frame of more than 260 MB rows and 2 MB columns");
+    reg_write(IRQ_ENABLE, 32'h2);
+    for (int c = 0; c < 2; c++) begin
+      f = (c == 0) ? fa : fb;
+      x = (c == 0) ? 300 : 1;
+      y = (c == 0) ? 1 : 260;
+      m = frame_mb[f] + y * frame_width[f] + x;
+      $display("cycle %0d: frame %0d (%0d x %0d MBs) malformed (case 0) at MB (%0d, %0d)", cycle, f,
+               frame_width[f], frame_height[f], x, y);
+      pix_mode = PIX_COMPARE;
+      tile_number = 0;
+      pix_pointer = frame_pix[f];
+      pix_end = frame_pix[f] + frame_pix_beats[f];
+      queue_malformed(f, m, 0);
+      wait_taken(20 * (frame_end[f] - frame_beat[f]) + 2000);
+      wait_cycles(100);
+      reg_expect(ERROR, 32'h1, 32'hffffffff);
+      reg_expect(ERROR_POS, {1'b1, 10'h0, 1'(y >> 8), 1'(x >> 8), 3'(frame_stream[f]), 8'(y), 8'(x)}, 32'hffffffff);
+      reg_expect(STATUS, 32'h8, 32'h8);
+      reg_expect(IRQ_STATUS, 32'h2, 32'h2);
+      expect_irq(1);
+
+      // The MBs before the malformed one send their tiles, no later MB enters the pipeline
+      // With x >= 1, the last tile out is that of MB index y * width + x - 2
+      // (the MB before the malformed one sends its left neighbour's tile).
+      quiet = 0;
+      seen = pix_fired;
+      while (quiet < 1000) begin
+        wait_cycles(1);
+        quiet = (pix_fired == seen) ? quiet + 1 : 0;
+        seen = pix_fired;
+      end
+      $display("  last tile %0d, %0d pixel beats compared, %0d bursts outstanding", tile_number,
+               pix_pointer - frame_pix[f], axi_outstanding);
+      if (in_tile) fail("pixel link stopped inside a tile after a malformed beat");
+      if (tile_number != y * frame_width[f] + x - 1)
+        fail($sformatf("last tile %0d with a malformed beat at MB (%0d, %0d), the MBs before it give %0d", tile_number,
+                       x, y, y * frame_width[f] + x - 1));
+      if (axi_outstanding != 0) fail("bursts outstanding with the pipeline stopped after a malformed beat");
+      pix_mode = PIX_NONE;
+      soft_reset();
+      reg_expect(ERROR, 32'h0, 32'hffffffff);
+      reg_expect(ERROR_POS, 32'h0, 32'hffffffff);
+      reg_write(IRQ_STATUS, 32'h3);
+      expect_irq(0);
+    end
+  endtask
+
   // Corrupt frame f at macroblock m in one of several ways
   task automatic queue_malformed(input int f, input int m, input int kind);
     logic [127:0] beat;
@@ -2205,6 +2278,7 @@
     case (test)
       "workload", "intra", "inter", "split", "filter", "maxwidth", "streams", "stalls", "wide", "wideload": run_stream();
       "widereset": run_widereset();
+      "wideerrors": run_wideerrors();
       "errors": run_errors();
       "ahb": run_ahb();
       "idle": run_idle();
@@ -2217,6 +2291,7 @@
     if ($value$plusargs("then=%s", next)) begin
       restart(next);
       if (next == "widereset") run_widereset();
+      else if (next == "wideerrors") run_wideerrors();
       else run_stream();
     end
 
--- tb/recon_tb_axi.sv
+++ tb/recon_tb_axi.sv
@@ -191,8 +191,8 @@
     void'($value$plusargs("vectors=%s", vectors));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("latency=%d", latency));
-    // Release 1.7: the run widereset takes the vectors of run wide
-    base = (test == "widereset") ? "wide" : test;
+    // Release 1.7: the runs widereset and wideerrors take the vectors of run wide
+    base = (test == "widereset" || test == "wideerrors") ? "wide" : test;
     void'($value$plusargs("stream=%s", base));
     random_state = 32'h9e3779b9 ^ 32'(seed * 7919);
     if (random_state == 0) random_state = 1;
