Release 1.6: a malformed beat where frame beat 0 is due, after a frame sent in full
"Eidsvoll-RECON interface", section Errors, items 2, 4 and 5: a beat other
than frame beat 0 after a frame's last MB is malformed, STATUS.busy reads 1
until the soft reset, and the MBs that entered the pipeline before the
malformed beat still finish and send their tiles in cycles in which no
entropy beat waits in the port's buffer. run_error_after_frame sends a clean
frame in full, then, gap cycles after the link takes its last beat, the
frame's first MB header beat and no further beat, with pix_ready high. Every
tile of the frame must match the vectors; then IRQ_STATUS must read 3
(frame_done and error), ERROR 1, ERROR_POS the frame's last MB and stream,
and STATUS.busy and STATUS.error 1. A soft reset and a clean frame follow, as
in the errors run. Four cases:
- errors run: inter frame 4 (3 x 2 MBs) with gap 300, key frame 0 (3 x 2)
  with gap 0;
- reset run (hclk 2.0 ns and 9.7 ns): inter frame fa (4 x 3) with gap 0,
  inter frame fb (4 x 3) with gap 300.

--- tb/recon_tb.sv
+++ tb/recon_tb.sv
@@ -1054,6 +1054,9 @@
     wait_done(CYCLE_LIMIT);
     wait_cycles(200);
     check_clean_end(frame_width[f] * frame_height[f], 0);
+    // A malformed beat after a frame sent in full: 300 cycles after inter frame 4, and right after key frame 0
+    run_error_after_frame(4, 300, f);
+    run_error_after_frame(0, 0, f);
     run_error_spacing();
   endtask
 
@@ -1857,6 +1860,10 @@
     run_reset_buffer(fa, fb, (fb + 1) % frames, 0);
     run_reset_buffer(fa, fb, (fb + 1) % frames, 1);
 
+    // A malformed beat right after a frame sent in full, and 300 cycles later
+    run_error_after_frame(fa, 0, fb);
+    run_error_after_frame(fb, 300, fa);
+
     // Repeat the error pairs where hclk is slower than four clk cycles
     // Two error events several cycles apart can then fall between two samples.
     if (hclk_ns > 4.0 * period_ns) run_error_spacing();
@@ -2142,6 +2149,52 @@
     expect_irq(0);
   endtask
 
+  // A malformed beat where frame beat 0 is due, after a frame sent in full
+  // "Eidsvoll-RECON interface", section Errors: the beat is malformed (item
+  // 2), and the MBs that entered the pipeline before it still finish and
+  // send their tiles in cycles in which no entropy beat waits in the port's
+  // buffer (item 5). Frame f is sent in full; gap cycles after the link takes
+  // its last beat comes the frame's first MB header beat, and no further
+  // beat (gap 0: the header beat follows the frame's last beat on the link).
+  // Every tile of f must match the vectors; then IRQ_STATUS must read 3
+  // (frame_done and error), ERROR 1, ERROR_POS the frame's last MB and
+  // stream, and STATUS.busy and .error 1 until the soft reset. Frame clean
+  // follows the soft reset, as in the errors run.
+  task automatic run_error_after_frame(input int f, input int gap, input int clean);
+    logic [127:0] stray;
+    if (frame_broken_mb[f] >= 0 || frame_broken_mb[clean] >= 0) fail("vectors: the case needs clean frames");
+    stray = ent_mem[mb_beat[frame_mb[f]]];
+    $display("cycle %0d: frame %0d (%0d x %0d MBs), then an MB header beat %0d cycles after its last beat", cycle, f,
+             frame_width[f], frame_height[f], gap);
+    reg_write(IRQ_STATUS, 32'h3);
+    queue_frames(f, f);
+    if (gap == 0) append(stray);
+    wait_taken(20 * (frame_end[f] - frame_beat[f]) + 2000);
+    if (gap > 0) begin
+      wait_cycles(gap - 1);
+      append(stray);
+      wait_taken(100);
+      if (pix_pointer >= pix_end) fail("bench: every tile of the frame left before the malformed beat");
+    end
+    expect_frame_tiles(f, $sformatf("malformed beat %0d cycles after the frame's last beat", gap));
+    wait_cycles(100);
+    reg_expect(ERROR, 32'h1, 32'hffffffff);
+    reg_expect(ERROR_POS, {1'b1, 12'h0, 3'(frame_stream[f]), 8'(frame_height[f] - 1), 8'(frame_width[f] - 1)}, 32'hffffffff);
+    reg_expect(IRQ_STATUS, 32'h3, 32'hffffffff);
+    reg_expect(STATUS, 32'h9, 32'h9);
+    pix_mode = PIX_NONE;
+    soft_reset();
+    reg_expect(ERROR, 32'h0, 32'hffffffff);
+    reg_expect(ERROR_POS, 32'h0, 32'hffffffff);
+    reg_write(IRQ_STATUS, 32'h3);
+    $display("cycle %0d: clean frame %0d", cycle, clean);
+    queue_frames(clean, clean);
+    wait_done(CYCLE_LIMIT);
+    wait_cycles(200);
+    check_clean_end(frame_width[clean] * frame_height[clean], 0);
+    reg_write(IRQ_STATUS, 32'h3);
+  endtask
+
   // Wait for a soft reset already written to complete
   task automatic soft_reset_wait();
     logic [31:0] data;
