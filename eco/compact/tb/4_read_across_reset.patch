Release 1.6: reads of a core register that rst_n meets, at offsets swept over the read
"Eidsvoll-RECON interface", section Resets, rst_n, item 3: a read that is on
its way when the reset starts returns either the value before the reset or
the value read in reset. The reset run (hclk 2.0 ns and 9.7 ns) adds
run_read_across_reset: a frame message of stream 5 cut by a beat of type 15
sets ERROR_POS (0x80050000 after a core reset), a read takes it and times the
read, and the bench starts a read of ERROR_POS with rst_n falling
offset * period_ns / 2 after the read's address phase starts, over the read's
span and 2 hclk cycles past it (44 offsets at hclk 2.0 ns, 194 at 9.7 ns).
The offsets put rst_n before the core takes the request, between the core's
acknowledge and the hclk edge at which the fabric side takes the word, and
after the read. rst_n stays low for 3 hclk periods, the least the interface
allows, and the core leaves its reset with the request still up; then for
4 hclk periods at each offset again (88 reads at hclk 2.0 ns, 388 at
9.7 ns). Each read must return the value before it or 0, within the timed
read's wait states and 2 hclk cycles more; the bench waits for
STATUS.core_reset to read 0 before the next read, and a clean frame follows
the sweep.

--- tb/recon_tb.sv
+++ tb/recon_tb.sv
@@ -1874,6 +1874,9 @@
     // first cycles, between its line-store reads and their capture.
     run_reset_sweep(fa, 7, 12, 26, 3);
 
+    // A read of a core register that rst_n meets
+    run_read_across_reset();
+
     // Repeat the error pairs where hclk is slower than four clk cycles
     // Two error events several cycles apart can then fall between two samples.
     if (hclk_ns > 4.0 * period_ns) run_error_spacing();
@@ -2268,6 +2271,112 @@
     $display("cycle %0d: %0d soft resets, each frame after them matches", cycle, (last - first + 1) * phases);
   endtask
 
+  // Make ERROR_POS read other than 0: frame beat 0 of frame 0 with stream 5, then a beat of type 15
+  task automatic set_error_pos();
+    logic [127:0] opening;
+    opening = ent_mem[frame_beat[0]];
+    opening[119:117] = 3'd5;
+    append(opening);
+    append({4'd15, 124'h0});
+    wait_taken(2000);
+    wait_cycles(20);
+  endtask
+
+  // A read of a core register that rst_n meets, at offsets swept over the read
+  // "Eidsvoll-RECON interface", section Resets, rst_n, item 3: a read that is
+  // on its way when the reset starts returns either the value before the
+  // reset or the value read in reset (0). A frame message of stream 5 cut by
+  // a beat of type 15 sets ERROR_POS (0x80050000 after a core reset), and a
+  // read takes that value and times the read. The bench then starts a read
+  // of ERROR_POS, and rst_n falls offset * period_ns / 2 after the read's
+  // address phase starts, for each offset over the read's span and 2 hclk
+  // cycles past it: before the core takes the request, between its
+  // acknowledge and the edge at which the fabric side takes the word, and
+  // after. rst_n stays low for 3 hclk periods, the least the interface
+  // allows, and the core leaves its reset with the request still up; then
+  // for 4 hclk periods. Each read must return the value before it
+  // or 0, within the wait states of the timed read and 2 hclk cycles more,
+  // so the bus does not hang.
+  task automatic run_read_across_reset();
+    logic [31:0] word;
+    logic [31:0] data;
+    int waits;
+    int span_waits;
+    int steps;
+    int returned_before;
+    int returned_zero;
+    int polls;
+    $display("cycle %0d: reads of ERROR_POS across rst_n", cycle);
+    reg_write(IRQ_ENABLE, 32'h0);
+    // ahb_irq follows IRQ_ENABLE at a later edge of hclk
+    repeat (2) @(posedge hclk);
+    irq_quiet = 1;
+    pix_mode = PIX_NONE;
+    set_error_pos();
+    reg_read(ERROR_POS, word, span_waits);
+    if (word[31:16] != 16'h8005) fail($sformatf("ERROR_POS reads %h after a malformed frame message of stream 5", word));
+    steps = int'(2.0 * real'(span_waits + 4) * hclk_ns / period_ns);
+    $display("  ERROR_POS = %h in %0d wait states; rst_n at %0d offsets, %0.3f ns apart", word, span_waits, steps,
+             period_ns / 2.0);
+    returned_before = 0;
+    returned_zero = 0;
+    for (int hold = 3; hold <= 4; hold++) for (int offset = 0; offset < steps; offset++) begin
+      if (hold > 3 || offset > 0) begin
+        set_error_pos();
+        reg_read(ERROR_POS, word, waits);
+        if (word != 32'h80050000)
+          fail($sformatf("ERROR_POS reads %h after rst_n and a malformed frame message of stream 5", word));
+      end
+      @(negedge hclk);
+      #(hclk_ns / 8.0);
+      fork
+        begin
+          u_ahb.op_write[0] = 0;
+          u_ahb.op_addr[0] = ERROR_POS;
+          u_ahb.run(1, 1);
+        end
+        begin
+          #(real'(offset) * period_ns / 2.0);
+          rst_n = 0;
+          #(real'(hold) * hclk_ns);
+          sync_clk();
+          rst_n = 1;
+        end
+      join
+      data = u_ahb.op_rdata[0];
+      waits = u_ahb.op_waits[0];
+      if (data == word) returned_before = returned_before + 1;
+      else if (data == 0) returned_zero = returned_zero + 1;
+      else fail($sformatf("ERROR_POS read with rst_n low for %0d hclk from %0.3f ns after its address phase returns %h, not %h or 0",
+                          hold, real'(offset) * period_ns / 2.0, data, word));
+      if (waits > span_waits + 2)
+        fail($sformatf("ERROR_POS read with rst_n low for %0d hclk from %0.3f ns after its address phase took %0d wait states",
+                       hold, real'(offset) * period_ns / 2.0, waits));
+
+      // Wait until STATUS.core_reset reads 0
+      polls = 0;
+      do begin
+        reg_read(STATUS, data, waits);
+        polls = polls + 1;
+        if (polls > 100) fail("STATUS.core_reset never cleared after rst_n");
+      end while (data[2]);
+    end
+    $display("cycle %0d: %0d reads across rst_n: %0d returned the value before, %0d returned 0", cycle, 2 * steps,
+             returned_before, returned_zero);
+    if (returned_before == 0 || returned_zero == 0) fail("bench: the offsets did not span the read");
+
+    // The unit decodes a frame after the resets
+    reg_write(IRQ_STATUS, 32'h3);
+    reg_write(IRQ_ENABLE, 32'h3);
+    irq_quiet = 0;
+    queue_frames(0, 0);
+    wait_done(CYCLE_LIMIT);
+    wait_cycles(200);
+    check_clean_end(frame_width[0] * frame_height[0], 0);
+    reg_write(IRQ_STATUS, 32'h3);
+    expect_irq(0);
+  endtask
+
   // Wait for a soft reset already written to complete
   task automatic soft_reset_wait();
     logic [31:0] data;
