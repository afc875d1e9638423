Release 1.6: a frame message in the entropy port's buffer through a soft reset
"Eidsvoll-RECON interface", section Resets, soft reset, item 4: beats that
the link takes from the third rising edge of clk after the write of
CTRL.soft_reset to the pipeline reset are discarded, a frame message among
them, and from the pipeline reset on the link takes and discards beats up to
beat 0 of a frame message. The reset run (hclk 2.0 ns and 9.7 ns) adds
run_reset_buffer, twice: inter frame fa is sent in full, then beats 0 to 2 of
frame fb's message with stream 5. The parser takes beat 0 only once fa has
drained, so beats 0 and 1 wait in the port's two-beat buffer and beat 2 waits
on the link, offered until the unit takes it.
- The link takes beats 0 and 1 before the bench writes 0x3 to CTRL, and fa's
  last tile has not left when the write completes.
- The bench holds a tile of fa open with pix_ready low, writes 0x3, and the
  link takes beat 0 at the third rising edge of clk after the edge that
  completes the write, and beat 1 after it; the tile is released 40 cycles
  later, so both come before the pipeline reset.
Once CTRL.soft_reset reads 0, frame fc follows from its beat 0. Every tile of
fc must match the vectors, with ERROR 0, PERF_MBS 12, IRQ_STATUS 1 and
STATUS.stream_id at fc's stream. Helpers tiles_between and expect_frame_tiles
(the wait for a frame's pixel beats, which fails after 3000 cycles without a
beat on either link and gives ERROR, STATUS and IRQ_STATUS) serve the later
patches too.

--- tb/recon_tb.sv
+++ tb/recon_tb.sv
@@ -1853,6 +1853,10 @@
     run_reset_fabric(fa, frame_width[fb] * frame_height[fb]);
     run_reset_attr_wait(fa, fb);
 
+    // A frame message in the entropy port's buffer through a soft reset
+    run_reset_buffer(fa, fb, (fb + 1) % frames, 0);
+    run_reset_buffer(fa, fb, (fb + 1) % frames, 1);
+
     // Repeat the error pairs where hclk is slower than four clk cycles
     // Two error events several cycles apart can then fall between two samples.
     if (hclk_ns > 4.0 * period_ns) run_error_spacing();
@@ -2001,6 +2005,142 @@
     reg_write(IRQ_STATUS, 32'h3);
     expect_irq(0);
   endtask
+
+  // Count the tiles among the expected pixel beats first to last - 1
+  function automatic int tiles_between(input int first, input int last);
+    int total;
+    total = 0;
+    for (int i = first; i < last; i++) total = total + int'(pix_mem[i][256]);
+    return total;
+  endfunction
+
+  // Wait for every beat of the program and every expected pixel beat of frame f
+  // The wait ends in a failure once neither link has moved for 3000 cycles; the
+  // message gives the tiles seen and ERROR, STATUS and IRQ_STATUS.
+  task automatic expect_frame_tiles(input int f, input string what);
+    int quiet;
+    int seen;
+    logic [31:0] error;
+    logic [31:0] status;
+    logic [31:0] irq;
+    int waits;
+    quiet = 0;
+    seen = pix_fired + ent_fired;
+    while (program_read < program_write || pix_pointer < pix_end) begin
+      wait_cycles(1);
+      quiet = (pix_fired + ent_fired == seen) ? quiet + 1 : 0;
+      seen = pix_fired + ent_fired;
+      if (quiet >= 3000) begin
+        reg_read(ERROR, error, waits);
+        reg_read(STATUS, status, waits);
+        reg_read(IRQ_STATUS, irq, waits);
+        fail($sformatf("%s: %0d of %0d tiles of frame %0d, then none for 3000 cycles; ERROR %h, STATUS %h, IRQ_STATUS %h",
+                       what, tiles_between(frame_pix[f], pix_pointer),
+                       tiles_between(frame_pix[f], frame_pix[f] + frame_pix_beats[f]), f, error, status, irq));
+      end
+    end
+    wait_cycles(1);
+  endtask
+
+  // A frame message in the entropy port's buffer through a soft reset
+  // Frame fa is sent in full, then beats 0 to 2 of frame fb's message with
+  // stream 5, and nothing more of fb. The parser takes beat 0 only once fa
+  // has drained, so the link takes beats 0 and 1 into the port's two-beat
+  // buffer and beat 2 waits on the link. These beats are discarded
+  // ("Eidsvoll-RECON interface", section Resets, soft reset, item 4):
+  // - late 0: the link takes beats 0 and 1 before the write of CTRL, and the
+  //   bench writes 0x3 before fa's last tile has left.
+  // - late 1: the bench holds a tile of fa open with pix_ready low, writes
+  //   0x3, and offers beat 0 so that the link takes it at the third rising
+  //   edge of clk after the edge that completes the write, beat 1 at the
+  //   fourth; the tile is released 40 cycles later. The soft reset waits for
+  //   the tile, so both come before the pipeline reset.
+  // Beat 2 stays offered until the link takes it. Once CTRL.soft_reset reads
+  // 0 frame fc follows from its beat 0: every tile must match the vectors,
+  // with ERROR 0, PERF_MBS at fc's MBs and STATUS.stream_id at fc's stream.
+  task automatic run_reset_buffer(input int fa, input int fb, input int fc, input bit late);
+    logic [127:0] opening;
+    int b0;
+    int waited;
+    longint complete_cycle;
+    if (frame_broken_mb[fa] >= 0 || frame_broken_mb[fc] >= 0 || frame_stream[fc] == 5 || frame_width[fa] * frame_height[fa] < 4)
+      fail("vectors: the soft reset buffer case needs clean frames of 2 x 2 MBs or more, not of stream 5");
+    opening = ent_mem[frame_beat[fb]];
+    opening[119:117] = 3'd5;
+    if (late) $display("cycle %0d: frame %0d, then beats 0 to 2 of frame %0d's message with stream 5, taken after the write of CTRL",
+                       cycle, fa, fb);
+    else $display("cycle %0d: frame %0d, then beats 0 to 2 of frame %0d's message with stream 5, taken before the write of CTRL",
+                  cycle, fa, fb);
+    irq_quiet = 1;
+    reg_write(IRQ_STATUS, 32'h3);
+    queue_frames(fa, fa);
+    b0 = program_write;
+    append(opening);
+    append(ent_mem[frame_beat[fb] + 1]);
+    append(ent_mem[frame_beat[fb] + 2]);
+    waited = 0;
+    if (!late) begin
+
+      // Write CTRL once the link has taken beats 0 and 1 and offers beat 2
+      while (!(program_read == b0 + 2 && ent_valid)) begin
+        sync_clk();
+        waited = waited + 1;
+        if (waited > 20 * (frame_end[fa] - frame_beat[fa]) + 2000) fail("bench: beats 0 and 1 of the message not taken");
+      end
+      $display("cycle %0d: beats 0 and 1 taken, beat 2 offered, %0d of %0d pixel beats of frame %0d", cycle,
+               pix_pointer - frame_pix[fa], frame_pix_beats[fa], fa);
+      u_ahb.write(CTRL, 32'h3);
+      if (pix_pointer >= pix_end) fail("bench: the last tile of the frame left before the write of CTRL");
+    end else begin
+
+      // Hold a tile open once every beat of fa is taken, then write CTRL
+      program_stop = b0;
+      while (!(program_read == b0 && in_tile && tile_beat == 1)) begin
+        sync_clk();
+        waited = waited + 1;
+        if (waited > 20 * (frame_end[fa] - frame_beat[fa]) + 2000 || pix_pointer >= pix_end)
+          fail("bench: no tile started after the frame's last beat");
+      end
+      pix_hold = 1;
+      pix_ready = 0;
+      $display("cycle %0d: tile held open at pixel beat %0d of %0d", cycle, pix_pointer - frame_pix[fa], frame_pix_beats[fa]);
+      u_ahb.write(CTRL, 32'h3);
+
+      // The write completes at the next rising edge of hclk; offer beat 0 after the second clk edge from it
+      @(posedge hclk);
+      complete_cycle = longint'(cycle);
+      repeat (2) @(posedge clk);
+      #(period_ns / 8.0);
+      mark_index = b0;
+      mark_cycle = -1;
+      program_stop = PROG_MAX;
+      wait_cycles(40);
+      if (mark_cycle < 0 || program_read != b0 + 2)
+        fail($sformatf("bench: %0d of beats 0 and 1 taken while the tile was held", program_read - b0));
+      $display("  beat 0 taken at the rising edge %0d of clk after the write completed", mark_cycle - complete_cycle);
+      if (mark_cycle - complete_cycle < 3) fail("bench: beat 0 taken before the third rising edge of clk after the write");
+      mark_index = -1;
+      pix_hold = 0;
+    end
+
+    // No tile after the soft reset; beat 2 is taken and discarded
+    soft_reset_wait();
+    pix_mode = PIX_NONE;
+    wait_taken(1000);
+    wait_cycles(20);
+    reg_expect(ERROR, 32'h0, 32'hffffffff);
+
+    // Frame fc from its beat 0
+    $display("cycle %0d: frame %0d after the soft reset", cycle, fc);
+    irq_quiet = 0;
+    queue_frames(fc, fc);
+    expect_frame_tiles(fc, "frame after a soft reset with a frame message in the port's buffer");
+    wait_cycles(200);
+    check_clean_end(frame_width[fc] * frame_height[fc], 0);
+    reg_expect(STATUS, {25'h0, 3'(frame_stream[fc]), 4'h0}, 32'h70);
+    reg_write(IRQ_STATUS, 32'h3);
+    expect_irq(0);
+  endtask
 
   // Wait for a soft reset already written to complete
   task automatic soft_reset_wait();
