Release 1.3: each reset alone in the reset run, at hclk 2.0 ns and 9.7 ns
Bench case: reset_first_cycle (runs reset and reset with hclk at 9.7 ns). After the
soft reset, beats are offered and registers read from the first cycle on. rst_n
now rises just after an hclk edge, and STATUS is read in the first hclk cycle
after it rises: it must read 0x4. A new part resets the fabric alone in mid-frame
with bursts of arid 10 outstanding: STATUS read in the first cycle after hresetn
rises must read 0x4, a beat is offered in that cycle and waits, the core drains,
AXI_ATTR, IRQ_ENABLE and CTRL.enable are written again, and the frame's pixels
must match the vectors.

--- tb/recon_tb.sv
+++ tb/recon_tb.sv
@@ -1567,20 +1567,20 @@
       soft_reset_wait();
     join
     if (axi_bursts != bursts_before) fail("AXI request issued during the soft reset");
-    reg_expect(ERROR, 32'h0, 32'hffffffff);
-    reg_expect(PERF_MBS, 32'h0, 32'hffffffff);
-    reg_expect(IRQ_STATUS, 32'h0, 32'hffffffff);
 
-    // Beats up to the next frame beat 0 are discarded
+    // Offer beats and read registers from the first cycle after the soft reset
+    // Beats up to the next frame beat 0 are discarded.
     $display("cycle %0d: rest of frame %0d and stray beats, to be discarded", cycle, fa);
     pix_mode = PIX_NONE;
     no_new_tile = 0;
-    bursts_before = axi_bursts;
     program_stop = PROG_MAX;
     append({4'd1, 4'd2, 120'h0});
     append(ent_mem[frame_beat[fb] + 3]);
     append(ent_mem[mb_beat[frame_mb[fb]]]);
     append({4'd3, 5'd0, 1'b0, 118'h0});
+    reg_expect(ERROR, 32'h0, 32'hffffffff);
+    reg_expect(PERF_MBS, 32'h0, 32'hffffffff);
+    reg_expect(IRQ_STATUS, 32'h0, 32'hffffffff);
     wait_taken(20 * (frame_end[fa] - frame_beat[fa]) + 2000);
     wait_cycles(100);
     if (axi_bursts != bursts_before) fail("AXI request while discarding");
@@ -1620,34 +1620,124 @@
     $display("  STATUS in core reset = %h", data);
 
     // Offer a frame beat in the first cycle after rst_n rises
+    // rst_n rises just after an hclk edge, so the next hclk cycle is the first.
     $display("cycle %0d: rst_n high with frame %0d beat 0 offered", cycle, fb);
+    @(posedge hclk);
     sync_clk();
     queue_frames(fb, fb);
     rst_n = 1;
     ent_valid = 1;
     ent_data = program_beat[program_read];
-
-    // Check every request from the first after rst_n rises
-    // With the run's hclk at 9.7 ns AXI_ATTR takes up to 52 ns to cross into the
-    // core again, longer than frame fb takes to its first request.
     rise_cycle = longint'(cycle);
     bursts_before = axi_bursts;
     if (!attr_check || attr_expected != 11'h545) fail("bench: AXI_ATTR not checked after rst_n");
-    while (axi_bursts == bursts_before && longint'(cycle) - rise_cycle < 100) wait_cycles(1);
-    if (axi_bursts == bursts_before) fail("no AR request within 100 cycles after rst_n rose");
-    $display("  first AR request %0d cycles after rst_n rose, with AXI_ATTR a45", longint'(cycle) - rise_cycle);
+    fork
+
+      // Read STATUS in the first hclk cycle after rst_n rises
+      // The read is done while STATUS.core_reset still reads 1.
+      begin
+        @(negedge hclk);
+        #(hclk_ns / 8.0);
+        u_ahb.op_write[0] = 0;
+        u_ahb.op_addr[0] = STATUS;
+        u_ahb.run(1, 1);
+        $display("  STATUS read in the first hclk cycle after rst_n rises = %h", u_ahb.op_rdata[0]);
+        if (u_ahb.op_rdata[0] != 32'h4)
+          fail($sformatf("STATUS read in the first hclk cycle after rst_n rises: %h", u_ahb.op_rdata[0]));
+      end
+
+      // Check every request from the first after rst_n rises
+      // With the run's hclk at 9.7 ns AXI_ATTR takes up to 52 ns to cross into the
+      // core again, longer than frame fb takes to its first request.
+      begin
+        while (axi_bursts == bursts_before && longint'(cycle) - rise_cycle < 100) wait_cycles(1);
+        if (axi_bursts == bursts_before) fail("no AR request within 100 cycles after rst_n rose");
+        $display("  first AR request %0d cycles after rst_n rose, with AXI_ATTR a45", longint'(cycle) - rise_cycle);
+      end
+    join
     wait_cycles(100 - int'(longint'(cycle) - rise_cycle));
     irq_quiet = 0;
     reg_expect(IRQ_STATUS, 32'h0, 32'hffffffff);
     wait_done(CYCLE_LIMIT);
     wait_cycles(200);
     check_clean_end(frame_width[fb] * frame_height[fb], 0);
+    run_reset_fabric(fa, frame_width[fb] * frame_height[fb]);
 
     // Repeat the error pairs where hclk is slower than four clk cycles
     // Two error events several cycles apart can then fall between two samples.
     if (hclk_ns > 4.0 * period_ns) run_error_spacing();
   endtask
 
+  // Fabric reset alone in mid-frame, with bursts of arid 10 outstanding
+  // A beat is offered and STATUS read in the first cycle after hresetn rises.
+  // The beat waits until CTRL.enable is 1 again. The core keeps its counters,
+  // so PERF_MBS counts done_mbs before frame f.
+  task automatic run_reset_fabric(input int f, input int done_mbs);
+    int quiet;
+    int seen;
+    $display("cycle %0d: frame %0d, hresetn in mid-frame", cycle, f);
+    queue_frames(f, f);
+    while (!(tile_number > 0 && program_read > placed((frame_beat[f] + frame_end[f]) / 2) && axi_outstanding > 0))
+      wait_cycles(1);
+    irq_quiet = 1;
+    @(negedge hclk);
+    #(hclk_ns / 8.0);
+    $display("cycle %0d: hresetn low with %0d bursts of arid %h outstanding", cycle, axi_outstanding, attr_expected[10:7]);
+    hresetn = 0;
+    ahb_live = 0;
+    attr_check = 0;
+    attr_previous = attr_expected;
+    attr_either = 1;
+    attr_expected = 0;
+    repeat (3) @(negedge hclk);
+    wait_cycles(5);
+    ent_block = 1;
+    @(negedge hclk);
+    #(hclk_ns / 8.0);
+    hresetn = 1;
+    if (ent_valid !== 1'b1) fail("bench: no entropy beat offered as hresetn rises");
+
+    // Read STATUS in the first cycle after hresetn rises
+    // The fabric's view of the core restarts at core_reset 1.
+    u_ahb.op_write[0] = 0;
+    u_ahb.op_addr[0] = STATUS;
+    u_ahb.run(1, 1);
+    ahb_live = 1;
+    $display("  STATUS read in the first hclk cycle after hresetn rises = %h", u_ahb.op_rdata[0]);
+    if (u_ahb.op_rdata[0] != 32'h4)
+      fail($sformatf("STATUS read in the first hclk cycle after hresetn rises: %h", u_ahb.op_rdata[0]));
+    set_attributes(0, 1);
+    reg_expect(CTRL, 32'h0, 32'hffffffff);
+    reg_expect(AXI_ATTR, 32'h0, 32'hffffffff);
+    reg_expect(IRQ_ENABLE, 32'h0, 32'hffffffff);
+    reg_expect(IRQ_STATUS, 32'h0, 32'hffffffff);
+
+    // The core finishes the work it took, then waits
+    quiet = 0;
+    seen = pix_fired;
+    while (quiet < 1000 || axi_outstanding != 0) begin
+      wait_cycles(1);
+      quiet = (pix_fired == seen) ? quiet + 1 : 0;
+      seen = pix_fired;
+    end
+    $display("cycle %0d: core idle after hresetn, %0d pixel beats of %0d", cycle, pix_pointer - frame_pix[f],
+             frame_pix_beats[f]);
+
+    // Restore AXI_ATTR, IRQ_ENABLE and CTRL.enable, and finish the frame
+    reg_write(AXI_ATTR, 32'ha45);
+    reg_write(IRQ_ENABLE, 32'h3);
+    while (!attr_check) wait_cycles(1);
+    ent_block = 0;
+    irq_quiet = 0;
+    reg_write(CTRL, 32'h1);
+    wait_done(CYCLE_LIMIT);
+    wait_cycles(200);
+    check_clean_end(done_mbs + frame_width[f] * frame_height[f], 0);
+    expect_irq(1);
+    reg_write(IRQ_STATUS, 32'h3);
+    expect_irq(0);
+  endtask
+
   // Wait for a soft reset already written to complete
   task automatic soft_reset_wait();
     logic [31:0] data;
