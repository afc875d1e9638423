Release 1.3: an error interrupt is never lost, at any spacing of the two events
Bench case: error_spacing (runs errors, and reset with hclk at 9.7 ns). After a soft
reset, a clean frame that ends with a whole-MB inter MB is sent again. The slave
holds the SLVERR beat of its last burst, and a beat of type 15 follows the frame.
The two are released 0 to 8 clk cycles apart, in both orders and at both phases of
hclk; both take the same number of cycles to set their bit of ERROR. ERROR must
read 3, STATUS.error 1, IRQ_STATUS.error 1 and ahb_irq high in every case. In one
more case IRQ_STATUS.error is cleared between the two and must be set again.

--- tb/recon_tb.sv
+++ tb/recon_tb.sv
@@ -10,6 +10,8 @@
   localparam int MB_MAX = 65536;
   localparam int STALL_LIMIT = 30000;
   localparam int CYCLE_LIMIT = 6000000;
+  localparam int SPACING_FIRST = -8;
+  localparam int SPACING_LAST = 8;
 
   // Register offsets
   localparam logic [11:0] ID = 12'h000;
@@ -181,6 +183,8 @@
   // AXI slave controls
   logic         axi_stall;
   logic         axi_hold;
+  logic         axi_hold_error;
+  logic         axi_error_held;
   logic [31:0]  slverr_burst;
   logic         axi_reorder;
   logic [10:0]  attr_expected;
@@ -216,6 +220,7 @@
   recon_tb_axi u_axi (
     .clk(clk), .rst_n(rst_n), .live(core_live), .cycle(cycle),
     .stall(axi_stall), .hold_r(axi_hold), .slverr_burst(slverr_burst),
+    .hold_error(axi_hold_error), .error_held(axi_error_held),
     .reorder(axi_reorder), .attr_expected(attr_expected), .attr_previous(attr_previous),
     .attr_either(attr_either), .attr_check(attr_check),
     .frame_beats(taken_frame), .frame_known(taken_frame_known),
@@ -1027,6 +1032,128 @@
     wait_done(CYCLE_LIMIT);
     wait_cycles(200);
     check_clean_end(frame_width[f] * frame_height[f], 0);
+    run_error_spacing();
+  endtask
+
+  // A malformed beat and an AXI4 error response close together
+  // The frame's last burst returns SLVERR on its first beat, and a beat of
+  // type 15 follows the frame, where frame beat 0 is due. The MBs that the
+  // error stops send no tile, so the pixels are not compared. The slave holds the
+  // SLVERR beat and the bench holds the malformed beat until both wait, then
+  // releases them offset cycles apart, at both phases of hclk. Both take
+  // the same number of cycles to set their bits of ERROR, so the offsets from
+  // SPACING_FIRST to SPACING_LAST set them from 8 clk cycles apart in one
+  // order to 8 apart in the other. IRQ_STATUS.error must be set in every case.
+  task automatic run_error_spacing();
+    int f;
+    int last;
+    int frame_bursts;
+    int bursts_before;
+
+    // Take a clean frame that ends with a whole-MB inter MB
+    // Its last burst belongs to its last MB, so the parser has taken every
+    // beat of the frame while the slave holds that burst.
+    f = -1;
+    for (int k = frames - 1; k >= 0; k--) begin
+      last = frame_mb[k] + frame_width[k] * frame_height[k] - 1;
+      if (frame_broken_mb[k] < 0 && ent_mem[mb_beat[last]][116:113] >= 4'd5 && ent_mem[mb_beat[last]][116:113] <= 4'd8)
+        f = k;
+    end
+    if (f < 0) fail("vectors: no clean frame that ends with a whole-MB inter MB");
+    $display("cycle %0d: error spacing on frame %0d", cycle, f);
+    reg_write(IRQ_ENABLE, 32'h2);
+    reg_write(IRQ_STATUS, 32'h3);
+    bursts_before = axi_bursts;
+    queue_frames(f, f);
+    wait_done(CYCLE_LIMIT);
+    frame_bursts = axi_bursts - bursts_before;
+    if (frame_bursts == 0) fail($sformatf("vectors: frame %0d issues no burst", f));
+    wait_cycles(100);
+    soft_reset();
+    reg_write(IRQ_STATUS, 32'h3);
+    for (int phase = 0; phase < 2; phase++)
+      for (int offset = SPACING_FIRST; offset <= SPACING_LAST; offset++)
+        error_pair(f, frame_bursts, phase, offset, 0);
+    error_pair(f, frame_bursts, 0, 0, 1);
+  endtask
+
+  // Set both ERROR bits in one frame, offset cycles apart
+  // A positive offset releases the malformed beat first. With clear_between
+  // set, the bench clears IRQ_STATUS.error after the malformed beat and the
+  // SLVERR beat must set it again.
+  task automatic error_pair(input int f, input int frame_bursts, input int phase, input int offset,
+                            input bit clear_between);
+    int bursts_before;
+    int waited;
+    string first;
+    string pair;
+    logic [31:0] data;
+    int waits;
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
+
+    // Release the two beats
+    if (clear_between) begin
+      append({4'd15, 124'h0});
+      wait_taken(100);
+      wait_cycles(20);
+      reg_expect(ERROR, 32'h1, 32'hffffffff);
+      reg_expect(IRQ_STATUS, 32'h2, 32'h2);
+      expect_irq(1);
+      reg_write(IRQ_STATUS, 32'h2);
+      reg_expect(IRQ_STATUS, 32'h0, 32'h2);
+      expect_irq(0);
+      $display("cycle %0d: IRQ_STATUS.error cleared between the malformed beat and the SLVERR beat", cycle);
+      axi_hold_error = 0;
+    end else if (offset >= 0) begin
+      append({4'd15, 124'h0});
+      wait_cycles(offset);
+      axi_hold_error = 0;
+    end else begin
+      axi_hold_error = 0;
+      wait_cycles(-offset);
+      append({4'd15, 124'h0});
+    end
+    wait_taken(100);
+    wait_cycles(100);
+    repeat (4) @(negedge hclk);
+
+    // Both bits read 1, and the interrupt is set
+    if (axi_bursts - bursts_before != frame_bursts)
+      fail($sformatf("bench: frame %0d issued %0d bursts, %0d before", f, axi_bursts - bursts_before, frame_bursts));
+    reg_expect(ERROR, 32'h3, 32'hffffffff);
+    reg_expect(STATUS, 32'h8, 32'h8);
+    first = (offset >= 0) ? "malformed beat" : "SLVERR beat";
+    pair = clear_between ? "SLVERR beat released after the clear"
+                         : $sformatf("%s released %0d clk cycles first, hclk phase %0d", first, (offset >= 0) ? offset : -offset, phase);
+    reg_read(IRQ_STATUS, data, waits);
+    $display("  %s: IRQ_STATUS = %h", pair, data);
+    if (!data[1]) fail($sformatf("IRQ_STATUS.error lost with ERROR at 3: %s", pair));
+    expect_irq(1);
+
+    // Start the next pair from a clear state
+    repeat (20) @(negedge hclk);
+    reg_write(IRQ_STATUS, 32'h3);
+    soft_reset();
+    repeat (20) @(negedge hclk);
   endtask
 
   // Registers, crossings, CTRL.enable and hresetn in mid-traffic
@@ -1515,6 +1642,10 @@
     wait_done(CYCLE_LIMIT);
     wait_cycles(200);
     check_clean_end(frame_width[fb] * frame_height[fb], 0);
+
+    // Repeat the error pairs where hclk is slower than four clk cycles
+    // Two error events several cycles apart can then fall between two samples.
+    if (hclk_ns > 4.0 * period_ns) run_error_spacing();
   endtask
 
   // Wait for a soft reset already written to complete
@@ -1611,6 +1742,7 @@
     free_tiles = 0;
     axi_stall = 0;
     axi_hold = 0;
+    axi_hold_error = 0;
     axi_reorder = 0;
     slverr_burst = 32'hffffffff;
     attr_expected = 0;
--- tb/recon_tb_axi.sv
+++ tb/recon_tb_axi.sv
@@ -9,6 +9,8 @@
   input  logic         stall,
   input  logic         hold_r,
   input  logic [31:0]  slverr_burst,
+  input  logic         hold_error,
+  output logic         error_held,
   input  logic         reorder,
   input  logic [10:0]  attr_expected,
   input  logic [10:0]  attr_previous,
@@ -183,6 +185,7 @@
     axi_rresp = 0;
     axi_rlast = 0;
     axi_rid = 0;
+    error_held = 0;
     for (int i = 0; i < 4; i++) counts[i] = 0;
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("test=%s", test));
@@ -213,6 +216,7 @@
       axi_rvalid = 0;
       axi_rlast = 0;
       axi_rresp = 0;
+      error_held = 0;
     end else begin
 
       // Retire the beat taken at the last edge
@@ -227,9 +231,12 @@
       end
 
       // Offer the next read beat
+      // Hold the SLVERR burst's first beat while hold_error is 1
       random_state = next_random(random_state);
       if (!axi_rvalid && count > 0) current = next_burst();
-      if (!axi_rvalid && count > 0 && cycle >= queue_due[current] && !hold_r
+      error_held = !axi_rvalid && count > 0 && beat == 0 && queue_number[current] == slverr_burst
+                   && cycle >= queue_due[current] && !hold_r && hold_error;
+      if (!axi_rvalid && count > 0 && cycle >= queue_due[current] && !hold_r && !error_held
           && !(stall && random_state[3:0] < 4'd5)) begin
         logic [39:0] word;
         word = (queue_addr[current] >> 5) + 40'(beat);
