Release 1.3: a waiting error event, an AXI_ATTR that waits through rst_n, and errors on either side of a soft reset
Bench cases for finding T4 (a), (c) and (d) ("Eidsvoll-RECON design review", section
Fifth review: release 1.3 metal-only change).
error_wait (runs errors, and reset with hclk at 9.7 ns): the SLVERR beat and the
malformed beat of error_pair are released 1 to 4 clk cycles apart, in both orders
and at both phases of hclk, so the second event waits in the core. The bench
clears IRQ_STATUS.error as soon as ahb_irq rises; ahb_irq must then read 0, and
the waiting event must set the bit again within 10 hclk and 5 clk cycles of the
first release. error_soft_reset (same runs): a malformed beat taken just before
a soft reset's write completes, and a second one after the soft reset, with the
same clear between; ERROR_POS must name the second. attr_wait_reset (both
reset runs): with the slave out of order and its read data held, AXI_ATTR 0x71b
is written with bursts of arid 10 outstanding, the fetch issues more requests,
and rst_n falls while the core's request still waits; the AR rule holds before
the reset, and every request after it must carry 0x71b.

--- tb/recon_tb.sv
+++ tb/recon_tb.sv
@@ -12,6 +12,7 @@
   localparam int CYCLE_LIMIT = 6000000;
   localparam int SPACING_FIRST = -8;
   localparam int SPACING_LAST = 8;
+  localparam int WAIT_LAST = 4;
 
   // Register offsets
   localparam logic [11:0] ID = 12'h000;
@@ -1096,6 +1097,14 @@
       for (int offset = SPACING_FIRST; offset <= SPACING_LAST; offset++)
         error_pair(f, frame_bursts, phase, offset, 0);
     error_pair(f, frame_bursts, 0, 0, 1);
+
+    // A second event that waits, with IRQ_STATUS.error cleared at the first one's interrupt
+    for (int phase = 0; phase < 2; phase++)
+      for (int offset = -WAIT_LAST; offset <= WAIT_LAST; offset++)
+        if (offset != 0) error_wait(f, frame_bursts, phase, offset);
+
+    // Two malformed beats on either side of a soft reset
+    error_soft_reset(f);
   endtask
 
   // Set both ERROR bits in one frame, offset cycles apart
@@ -1105,31 +1114,11 @@
   task automatic error_pair(input int f, input int frame_bursts, input int phase, input int offset,
                             input bit clear_between);
     int bursts_before;
-    int waited;
     string first;
     string pair;
     logic [31:0] data;
     int waits;
-    reg_expect(ERROR, 32'h0, 32'hffffffff);
-    reg_expect(IRQ_STATUS, 32'h0, 32'hffffffff);
-    expect_irq(0);
-    bursts_before = axi_bursts;
-    slverr_burst = axi_bursts + frame_bursts - 1;
-    axi_hold_error = 1;
-    pix_mode = PIX_FREE;
-    for (int i = frame_beat[f]; i < frame_end[f]; i++) append(ent_mem[i]);
-
-    // Wait until the frame is taken and the SLVERR beat is held
-    waited = 0;
-    while (!(program_read == program_write && axi_error_held)) begin
-      wait_cycles(1);
-      waited = waited + 1;
-      if (waited > 20000) fail("bench: the frame's beats not taken or its last burst not held");
-    end
-    wait_cycles(20);
-    @(posedge hclk);
-    sync_clk();
-    wait_cycles(phase);
+    hold_error_pair(f, frame_bursts, phase, bursts_before);
 
     // Release the two beats
     if (clear_between) begin
@@ -1169,14 +1158,193 @@
     $display("  %s: IRQ_STATUS = %h", pair, data);
     if (!data[1]) fail($sformatf("IRQ_STATUS.error lost with ERROR at 3: %s", pair));
     expect_irq(1);
+    end_error_pair();
+  endtask
+
+  // Send frame f and hold its SLVERR beat, then wait for phase clk cycles
+  // The frame's beats are all taken while the slave holds the SLVERR beat
+  // of its last burst. The pair's beats are released from the clk cycle that
+  // follows the phase-th rising edge of clk after a rising edge of hclk.
+  task automatic hold_error_pair(input int f, input int frame_bursts, input int phase, output int bursts_before);
+    int waited;
+    reg_expect(ERROR, 32'h0, 32'hffffffff);
+    reg_expect(IRQ_STATUS, 32'h0, 32'hffffffff);
+    expect_irq(0);
+    bursts_before = axi_bursts;
+    slverr_burst = axi_bursts + frame_bursts - 1;
+    axi_hold_error = 1;
+    pix_mode = PIX_FREE;
+    for (int i = frame_beat[f]; i < frame_end[f]; i++) append(ent_mem[i]);
+
+    // Wait until the frame is taken and the SLVERR beat is held
+    waited = 0;
+    while (!(program_read == program_write && axi_error_held)) begin
+      wait_cycles(1);
+      waited = waited + 1;
+      if (waited > 20000) fail("bench: the frame's beats not taken or its last burst not held");
+    end
+    wait_cycles(20);
+    @(posedge hclk);
+    sync_clk();
+    wait_cycles(phase);
+  endtask
 
-    // Start the next pair from a clear state
+  // Start the next pair from a clear state
+  task automatic end_error_pair();
     repeat (20) @(negedge hclk);
     reg_write(IRQ_STATUS, 32'h3);
     soft_reset();
     repeat (20) @(negedge hclk);
   endtask
 
+  // Clear IRQ_STATUS.error at the first interrupt, then expect it set again
+  // ahb_irq is sampled after each falling edge of hclk, and the write's address
+  // phase starts in that hclk cycle: the quickest clear the bench master can
+  // make. The write lands at the third rising edge of hclk after the one that
+  // set the bit, and ahb_irq must then read 0, or the case cannot tell the
+  // second event. The second event must raise it again by deadline_ns; a
+  // deadline of 0 allows STALL_LIMIT clk cycles.
+  task automatic clear_at_interrupt(input real deadline_ns, input string pair);
+    int waited;
+    real limit_ns;
+    real rise_ns;
+    waited = 0;
+    do begin
+      @(negedge hclk);
+      #(hclk_ns / 8.0);
+      waited = waited + 1;
+      if (waited > 1000) fail($sformatf("ahb_irq never rose after the first error event: %s", pair));
+    end while (ahb_irq !== 1'b1);
+    rise_ns = $realtime;
+    u_ahb.op_write[0] = 1;
+    u_ahb.op_addr[0] = IRQ_STATUS;
+    u_ahb.op_wdata[0] = 32'h2;
+    u_ahb.run(1, 1);
+    @(negedge hclk);
+    #(hclk_ns / 8.0);
+    if (ahb_irq !== 1'b0)
+      fail($sformatf("bench: ahb_irq still high after the clear, which cannot tell the second event: %s", pair));
+    $display("  ahb_irq seen high at %0.3f ns, IRQ_STATUS.error cleared, ahb_irq low at %0.3f ns", rise_ns, $realtime);
+
+    // Poll a quarter clk cycle apart until the second event sets the bit
+    limit_ns = (deadline_ns > 0.0) ? deadline_ns : $realtime + STALL_LIMIT * period_ns;
+    while (ahb_irq !== 1'b1 && $realtime < limit_ns) #(period_ns / 4.0);
+    if (ahb_irq !== 1'b1) begin
+      if (deadline_ns > 0.0)
+        fail($sformatf("IRQ_STATUS.error not set again within 10 hclk and 5 clk cycles of the first event: %s", pair));
+      else
+        fail($sformatf("IRQ_STATUS.error not set again after the clear: %s", pair));
+    end
+    $display("  ahb_irq high again at %0.3f ns%s", $realtime,
+             (deadline_ns > 0.0) ? $sformatf(", %0.3f ns before the bound", deadline_ns - $realtime) : "");
+  endtask
+
+  // A second error event that waits, with IRQ_STATUS.error cleared between
+  // The SLVERR beat and the malformed beat are released offset clk cycles
+  // apart as in error_pair, but not at 0: the second event comes before the
+  // fabric side has taken the first flip, so it waits in the core. The bench
+  // clears IRQ_STATUS.error as soon as ahb_irq rises, and the waiting event
+  // must set it again within 10 hclk and 5 clk cycles of the first event
+  // ("Eidsvoll-RECON interface", section Interrupts, item 7). The bench times
+  // the bound from the first release, which comes before the first event.
+  task automatic error_wait(input int f, input int frame_bursts, input int phase, input int offset);
+    int bursts_before;
+    real deadline_ns;
+    string first;
+    string pair;
+    hold_error_pair(f, frame_bursts, phase, bursts_before);
+    first = (offset > 0) ? "malformed beat" : "SLVERR beat";
+    pair = $sformatf("%s released %0d clk cycles first, hclk phase %0d", first, (offset > 0) ? offset : -offset, phase);
+    $display("cycle %0d: error wait, %s", cycle, pair);
+    deadline_ns = $realtime + 10.0 * hclk_ns + 5.0 * period_ns;
+    fork
+      if (offset > 0) begin
+        append({4'd15, 124'h0});
+        wait_cycles(offset);
+        axi_hold_error = 0;
+      end else begin
+        axi_hold_error = 0;
+        wait_cycles(-offset);
+        append({4'd15, 124'h0});
+      end
+      clear_at_interrupt(deadline_ns, pair);
+    join
+    wait_taken(100);
+    wait_cycles(100);
+    if (axi_bursts - bursts_before != frame_bursts)
+      fail($sformatf("bench: frame %0d issued %0d bursts, %0d before", f, axi_bursts - bursts_before, frame_bursts));
+    reg_expect(ERROR, 32'h3, 32'hffffffff);
+    reg_expect(IRQ_STATUS, 32'h2, 32'h2);
+    expect_irq(1);
+    end_error_pair();
+  endtask
+
+  // Two malformed beats on either side of a soft reset
+  // Frame beat 0 of frame f, with stream 5, opens a frame. The bench writes
+  // CTRL.soft_reset, and the link takes a beat of type 15 where frame beat 1
+  // is due at the last rising edge of clk before the edge that completes the
+  // write: ERROR.malformed sets before the pipeline reset. 32 copies of frame
+  // beat 0 with stream 6 follow. The unit discards them until the soft reset
+  // has ended, then takes one as frame beat 0 and finds the next malformed:
+  // ERROR.malformed sets again, with ERROR_POS at stream 6. The bench clears
+  // IRQ_STATUS.error at the first interrupt, and the second event must set it
+  // again ("Eidsvoll-RECON interface", section Interrupts, item 7).
+  task automatic error_soft_reset(input int f);
+    logic [127:0] opening;
+    logic [127:0] copy;
+    real complete_ns;
+    real take_ns;
+    opening = ent_mem[frame_beat[f]];
+    opening[119:117] = 3'd5;
+    copy = opening;
+    copy[119:117] = 3'd6;
+    $display("cycle %0d: malformed beats on either side of a soft reset", cycle);
+    reg_expect(ERROR, 32'h0, 32'hffffffff);
+    reg_expect(IRQ_STATUS, 32'h0, 32'hffffffff);
+    expect_irq(0);
+    pix_mode = PIX_NONE;
+    append(opening);
+    wait_taken(100);
+    wait_cycles(20);
+
+    // The write's address phase is taken at the next rising edge of hclk, and the transfer completes 2 hclk cycles later
+    @(negedge hclk);
+    #(hclk_ns / 8.0);
+    complete_ns = $realtime + 2.375 * hclk_ns;
+    fork
+      begin
+        u_ahb.op_write[0] = 1;
+        u_ahb.op_addr[0] = CTRL;
+        u_ahb.op_wdata[0] = 32'h3;
+        u_ahb.run(1, 1);
+        clear_at_interrupt(0.0, "malformed beats on either side of a soft reset");
+      end
+      begin
+        // A beat appended now is taken 1.375 clk cycles later
+        sync_clk();
+        while ($realtime + 2.375 * period_ns < complete_ns) wait_cycles(1);
+        mark_index = program_write;
+        mark_cycle = -1;
+        append({4'd15, 124'h0});
+        for (int i = 0; i < 32; i++) append(copy);
+      end
+    join
+
+    // The link took the type 15 beat at the rising edge of clk that made cycle mark_cycle
+    take_ns = (real'(mark_cycle) - 0.5) * period_ns;
+    $display("  type 15 beat taken at %0.3f ns, %0.3f ns before the write completed", take_ns, complete_ns - take_ns);
+    if (mark_cycle < 0 || take_ns > complete_ns) fail("bench: the type 15 beat was not taken before the write completed");
+    mark_index = -1;
+    soft_reset_wait();
+    wait_taken(1000);
+    wait_cycles(100);
+    reg_expect(ERROR, 32'h1, 32'hffffffff);
+    reg_expect(ERROR_POS, {1'b1, 12'h0, 3'd6, 8'd0, 8'd0}, 32'hffffffff);
+    reg_expect(IRQ_STATUS, 32'h2, 32'hffffffff);
+    expect_irq(1);
+    end_error_pair();
+  endtask
+
   // Registers, crossings, CTRL.enable and hresetn in mid-traffic
   task automatic run_ahb();
     logic [31:0] data;
@@ -1683,12 +1851,87 @@
     wait_cycles(200);
     check_clean_end(frame_width[fb] * frame_height[fb], 0);
     run_reset_fabric(fa, frame_width[fb] * frame_height[fb]);
+    run_reset_attr_wait(fa, fb);
 
     // Repeat the error pairs where hclk is slower than four clk cycles
     // Two error events several cycles apart can then fall between two samples.
     if (hclk_ns > 4.0 * period_ns) run_error_spacing();
   endtask
 
+  // Core reset while a new AXI_ATTR waits for the fetch to go idle
+  // The slave returns bursts out of order across IDs, as in the ahb run. In
+  // mid-frame fa it holds its read data, so bursts of arid 10 stay outstanding,
+  // and AXI_ATTR 0x71b (arid 7) is written. The core may take it only at an
+  // edge with no burst outstanding, so its request waits. The slave then
+  // returns a few beats, the fetch issues more requests, and the AR rule
+  // holds each to arid 10. rst_n falls with bursts still outstanding and the
+  // request still waiting, for 2 hclk periods. From rst_n rising on, every
+  // request must carry AXI_ATTR 0x71b ("Eidsvoll-RECON interface", section
+  // Resets, rst_n, item 4), and frame fb must match the vectors.
+  task automatic run_reset_attr_wait(input int fa, input int fb);
+    int bursts_before;
+    int crossed;
+    longint rise_cycle;
+    $display("cycle %0d: frame %0d, AXI_ATTR 71b written with read data held, then rst_n", cycle, fa);
+    axi_reorder = 1;
+    queue_frames(fa, fa);
+    while (!(tile_number > 0 && axi_outstanding > 0)) sync_clk();
+    axi_hold = 1;
+    wait_cycles(4);
+    $display("cycle %0d: read data held with %0d bursts of arid %h outstanding", cycle, axi_outstanding,
+             attr_expected[10:7]);
+    u_ahb.write(AXI_ATTR, 32'h71b);
+    set_attributes({4'h7, 3'h1, 4'hb}, 1);
+
+    // Once the write has crossed, the slave returns data for 6 clk cycles
+    // The core waits, since a burst stays outstanding in every cycle.
+    crossed = int'(12.0 + 4.0 * hclk_ns / period_ns) + 20;
+    for (int i = 0; i < crossed + 46; i++) begin
+      if (i == crossed) begin
+        bursts_before = axi_bursts;
+        axi_hold = 0;
+      end
+      if (i == crossed + 6) axi_hold = 1;
+      wait_cycles(1);
+      if (axi_outstanding == 0) fail("bench: no burst outstanding while AXI_ATTR waits");
+    end
+    $display("cycle %0d: %0d requests while AXI_ATTR 71b waits, %0d bursts outstanding", cycle,
+             axi_bursts - bursts_before, axi_outstanding);
+    if (axi_bursts == bursts_before) fail("bench: no request while AXI_ATTR waits");
+    if (u_axi.attr_settled) fail("bench: a request carried AXI_ATTR 71b before rst_n");
+
+    // Reset the core for 2 hclk periods, then stream frame fb
+    irq_quiet = 1;
+    sync_clk();
+    if (axi_outstanding == 0) fail("bench: no burst outstanding as rst_n falls");
+    rst_n = 0;
+    pix_mode = PIX_NONE;
+    program_read = program_write;
+    #(2.0 * hclk_ns);
+    axi_hold = 0;
+    sync_clk();
+    queue_frames(fb, fb);
+    rst_n = 1;
+    attr_generation = attr_generation + 1;
+    attr_either = 0;
+    attr_check = 1;
+    rise_cycle = longint'(cycle);
+    bursts_before = axi_bursts;
+    while (axi_bursts == bursts_before && longint'(cycle) - rise_cycle < 100) wait_cycles(1);
+    if (axi_bursts == bursts_before) fail("no AR request within 100 cycles after rst_n rose");
+    $display("  first AR request %0d cycles after rst_n rose, with AXI_ATTR 71b", longint'(cycle) - rise_cycle);
+    wait_cycles(100 - int'(longint'(cycle) - rise_cycle));
+    irq_quiet = 0;
+    reg_expect(IRQ_STATUS, 32'h0, 32'hffffffff);
+    reg_expect(AXI_ATTR, 32'h71b, 32'hffffffff);
+    wait_done(CYCLE_LIMIT);
+    wait_cycles(200);
+    check_clean_end(frame_width[fb] * frame_height[fb], 0);
+    reg_write(IRQ_STATUS, 32'h3);
+    expect_irq(0);
+    axi_reorder = 0;
+  endtask
+
   // Fabric reset alone in mid-frame, with bursts of arid 10 outstanding
   // A beat is offered and STATUS read in the first cycle after hresetn rises.
   // The beat waits until CTRL.enable is 1 again. The core keeps its counters,
