Release 1.6: soft resets swept over an MB's reconstruction, each followed by the frame again
"Eidsvoll-RECON interface", section Resets, soft reset, items 2 and 3: the
soft reset drops every MB in the pipeline but the tile on the link and resets
the pipeline in one cycle, so a frame sent after it decodes as after a core
reset. run_reset_sweep writes 0x3 to CTRL at each clk cycle of a window
within a frame, waits until CTRL.soft_reset reads 0, lets the link take the
rest of the frame with no tile, and sends the frame again: every tile must
match the vectors, with ERROR 0 and PERF_MBS at the frame's MBs. The RTL's
fixed-latency assertions (recon_rec's ls_read_latency and intra4_turnaround)
run in the bench, so one that fires on the pipeline reset also fails the
run. Two sweeps:
- errors run: key frame 0 (3 x 2 MBs, B_PRED MBs 1, 3 and 4), the write 40
  to 95 cycles after the link takes MB 2's header beat 0: the pipeline reset
  falls in MB 1's reconstruction, its 4x4 luma blocks among them;
- reset run (hclk 2.0 ns and 9.7 ns): inter frame fa (4 x 3 MBs), the write
  12 to 26 cycles after the link takes MB 7's header beat 0, each at three
  phases of hclk against the frame: the pipeline reset falls in the first
  cycles of MB 6, between its line-store reads and their capture. MB 6 (column
  2) starts with no tile on the link, since MB 4 (column 0) sends none, so the
  soft reset need not wait for a tile's end.

--- tb/recon_tb.sv
+++ tb/recon_tb.sv
@@ -1057,6 +1057,10 @@
     // A malformed beat after a frame sent in full: 300 cycles after inter frame 4, and right after key frame 0
     run_error_after_frame(4, 300, f);
     run_error_after_frame(0, 0, f);
+    // Soft resets swept over B_PRED MB 1 of key frame 0 (3 x 2 MBs; MBs 1, 3 and 4 are B_PRED)
+    // The offsets from 40 to 95 cycles after MB 2's header is taken span MB
+    // 1's reconstruction, its sixteen 4x4 luma blocks among them.
+    run_reset_sweep(0, 2, 40, 95, 1);
     run_error_spacing();
   endtask
 
@@ -1864,6 +1868,12 @@
     run_error_after_frame(fa, 0, fb);
     run_error_after_frame(fb, 300, fa);
 
+    // Soft resets swept over the start of MB 6 of inter frame fa (4 x 3 MBs)
+    // MB 6, in column 2, enters reconstruction with no tile on the link, since
+    // MB 4, in column 0, sends none; so the pipeline reset can fall in MB 6's
+    // first cycles, between its line-store reads and their capture.
+    run_reset_sweep(fa, 7, 12, 26, 3);
+
     // Repeat the error pairs where hclk is slower than four clk cycles
     // Two error events several cycles apart can then fall between two samples.
     if (hclk_ns > 4.0 * period_ns) run_error_spacing();
@@ -2195,6 +2205,69 @@
     reg_write(IRQ_STATUS, 32'h3);
   endtask
 
+  // Soft resets swept over the reconstruction of an MB, each followed by the frame again
+  // "Eidsvoll-RECON interface", section Resets, soft reset, items 2 and 3:
+  // the soft reset drops every MB in the pipeline but the tile on the link
+  // and resets the pipeline in one cycle, so the frame sent after it decodes
+  // as after a core reset. Frame f is sent, and the bench writes 0x3 to CTRL
+  // offset clk cycles after the cycle at which the link takes MB m's header
+  // beat 0, for each offset from first to last. The link takes that beat into
+  // the port's buffer shortly before MB m - 1 enters reconstruction. A first
+  // pass sends f in full and measures that cycle from the frame's first
+  // beat, so the offsets can start before it. Each offset runs at phases 0
+  // to phases - 1: the frame is queued at a clk cycle whose count is the
+  // phase modulo 20. With hclk at 2.0 ns and clk at 0.9 ns, 20 clk cycles are
+  // 9 hclk cycles, so each phase moves the hclk edges, at which the write
+  // completes, by one clk cycle against the frame. After each soft reset the
+  // rest of f is taken with no tile, then f is sent again: every tile must
+  // match the vectors, with ERROR 0 and PERF_MBS at f's MBs.
+  task automatic run_reset_sweep(input int f, input int m, input int first, input int last, input int phases);
+    longint lead;
+    int waited;
+    logic [31:0] error;
+    logic [31:0] count;
+    int waits;
+    if (frame_broken_mb[f] >= 0 || m < 1 || m >= frame_width[f] * frame_height[f])
+      fail("vectors: the soft reset sweep needs a clean frame and an MB after its first");
+    $display("cycle %0d: frame %0d, soft resets from %0d to %0d cycles after MB %0d's header is taken", cycle, f, first,
+             last, m);
+    first_take_cycle = -1;
+    queue_frames(f, f);
+    mark_index = placed(mb_beat[frame_mb[f] + m]);
+    mark_cycle = -1;
+    wait_done(CYCLE_LIMIT);
+    lead = mark_cycle - first_take_cycle;
+    mark_index = -1;
+    $display("  MB %0d's header taken %0d cycles after the frame's first beat", m, lead);
+    if (lead + longint'(first) < 0) fail("bench: the sweep starts before the frame");
+    for (int offset = first; offset <= last; offset++) for (int phase = 0; phase < phases; phase++) begin
+      while (cycle % 20 != phase) wait_cycles(1);
+      first_take_cycle = -1;
+      queue_frames(f, f);
+      waited = 0;
+      while (first_take_cycle < 0 || longint'(cycle) < first_take_cycle + lead + longint'(offset)) begin
+        sync_clk();
+        waited = waited + 1;
+        if (waited > 20 * (frame_end[f] - frame_beat[f]) + 2000) fail("bench: the frame's first beat not taken");
+      end
+      $display("cycle %0d: soft reset %0d cycles after MB %0d's header, phase %0d", cycle, offset, m, phase);
+      u_ahb.write(CTRL, 32'h3);
+      soft_reset_wait();
+      pix_mode = PIX_NONE;
+      wait_taken(20 * (frame_end[f] - frame_beat[f]) + 2000);
+      wait_cycles(20);
+      queue_frames(f, f);
+      expect_frame_tiles(f, $sformatf("frame after a soft reset %0d cycles from MB %0d's header", offset, m));
+      wait_cycles(20);
+      reg_read(ERROR, error, waits);
+      reg_read(PERF_MBS, count, waits);
+      if (error != 0 || count != 32'(frame_width[f] * frame_height[f]))
+        fail($sformatf("after a soft reset %0d cycles from MB %0d's header, the frame again gives ERROR %h, PERF_MBS %0d",
+                       offset, m, error, count));
+    end
+    $display("cycle %0d: %0d soft resets, each frame after them matches", cycle, (last - first + 1) * phases);
+  endtask
+
   // Wait for a soft reset already written to complete
   task automatic soft_reset_wait();
     logic [31:0] data;
