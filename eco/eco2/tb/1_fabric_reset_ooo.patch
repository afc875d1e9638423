Release 1.3: neither a fabric reset alone nor a write of AXI_ATTR mixes arid values
Bench case: fabric_reset_ooo (run ahb). In this run the slave may return bursts of
different IDs out of order, and it checks every request against the AR rule: no
request carries an arid other than that of every burst still outstanding. With
AXI_ATTR 0x53a, hresetn falls after the frame's fourth request, with bursts of
arid 5 outstanding. The core drains, and AXI_ATTR, IRQ_ENABLE and CTRL.enable are
written again. After four more requests AXI_ATTR is written to 0x63a (arid 6)
with bursts of arid 5 outstanding. The frame's pixels must match the vectors.

--- tb/recon_tb.sv
+++ tb/recon_tb.sv
@@ -182,7 +182,10 @@
   logic         axi_stall;
   logic         axi_hold;
   logic [31:0]  slverr_burst;
+  logic         axi_reorder;
   logic [10:0]  attr_expected;
+  logic [10:0]  attr_previous;
+  logic         attr_either;
   logic         attr_check;
   int           attr_generation;
   logic [31:0]  axi_outstanding;
@@ -213,7 +216,8 @@
   recon_tb_axi u_axi (
     .clk(clk), .rst_n(rst_n), .live(core_live), .cycle(cycle),
     .stall(axi_stall), .hold_r(axi_hold), .slverr_burst(slverr_burst),
-    .attr_expected(attr_expected), .attr_check(attr_check),
+    .reorder(axi_reorder), .attr_expected(attr_expected), .attr_previous(attr_previous),
+    .attr_either(attr_either), .attr_check(attr_check),
     .frame_beats(taken_frame), .frame_known(taken_frame_known),
     .axi_arvalid(axi_arvalid), .axi_arready(axi_arready), .axi_araddr(axi_araddr),
     .axi_arlen(axi_arlen), .axi_arsize(axi_arsize), .axi_arburst(axi_arburst),
@@ -554,9 +558,13 @@
   endtask
 
   // Expect new AXI attributes once the write has crossed
-  task automatic set_attributes(input logic [10:0] value);
+  // With either set, requests may still carry the old value until the first
+  // one that carries the new value.
+  task automatic set_attributes(input logic [10:0] value, input bit either = 0);
     int generation;
     attr_check = 0;
+    if (value != attr_expected) attr_previous = attr_expected;
+    attr_either = either;
     attr_expected = value;
     attr_generation = attr_generation + 1;
     generation = attr_generation;
@@ -1034,6 +1042,7 @@
     f = inter_frame();
     if (f < 0) f = 0;
     broken = -1;
+    axi_reorder = 1;
     for (int k = frames - 1; k >= 0; k--) if (frame_broken_mb[k] >= 0) broken = k;
 
     // Check reset values
@@ -1169,6 +1178,8 @@
     hresetn = 0;
     ahb_live = 0;
     attr_check = 0;
+    attr_previous = attr_expected;
+    attr_either = 1;
     attr_expected = 0;
 
     // Allow a reset synchroniser in hclk, the crossing and the ready register
@@ -1187,7 +1198,7 @@
     u_ahb.op_wdata[0] = 32'h3;
     u_ahb.run(1, 1);
     ahb_live = 1;
-    set_attributes(0);
+    set_attributes(0, 1);
     reg_expect(IRQ_ENABLE, 32'h3, 32'hffffffff);
     reg_expect(CTRL, 32'h0, 32'hffffffff);
     reg_expect(AXI_ATTR, 32'h0, 32'hffffffff);
@@ -1248,6 +1259,85 @@
     reg_write(IRQ_STATUS, 32'h2);
     reg_expect(IRQ_STATUS, 32'h0, 32'hffffffff);
     expect_irq(0);
+    run_fabric_reset_ooo(f);
+  endtask
+
+  // hresetn alone in mid-frame with bursts of arid 5 outstanding, then a write
+  // The slave returns bursts of different IDs out of order in this run. A
+  // request with another arid among the bursts outstanding breaks the AR rule
+  // that the slave checks, and would mix up the reference rows.
+  task automatic run_fabric_reset_ooo(input int f);
+    int bursts_before;
+    int quiet;
+    int seen;
+    $display("cycle %0d: frame %0d with AXI_ATTR 53a, hresetn at its first bursts", cycle, f);
+    reg_write(IRQ_ENABLE, 32'h1);
+    reg_write(AXI_ATTR, 32'h53a);
+    while (!attr_check) wait_cycles(1);
+    bursts_before = axi_bursts;
+    queue_frames(f, f);
+    while (axi_bursts < bursts_before + 4) wait_cycles(1);
+
+    // Reset the fabric domain alone
+    @(negedge hclk);
+    #(hclk_ns / 8.0);
+    $display("cycle %0d: hresetn low with %0d bursts of arid %h outstanding", cycle, axi_outstanding, attr_expected[10:7]);
+    if (axi_outstanding == 0) fail("bench: no burst outstanding as hresetn falls");
+    hresetn = 0;
+    ahb_live = 0;
+    irq_quiet = 1;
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
+
+    // AXI_ATTR 0 reaches the core once no burst is outstanding
+    repeat (2) @(negedge hclk);
+    ahb_live = 1;
+    set_attributes(0, 1);
+    reg_expect(CTRL, 32'h0, 32'hffffffff);
+    reg_expect(AXI_ATTR, 32'h0, 32'hffffffff);
+    reg_expect(IRQ_ENABLE, 32'h0, 32'hffffffff);
+
+    // The core finishes the work it took, then waits
+    quiet = 0;
+    seen = pix_fired;
+    while (quiet < 1000 || axi_outstanding != 0) begin
+      wait_cycles(1);
+      quiet = (pix_fired == seen) ? quiet + 1 : 0;
+      seen = pix_fired;
+    end
+    $display("cycle %0d: core idle after hresetn, %0d bursts, %0d pixel beats of %0d", cycle,
+             axi_bursts - bursts_before, pix_pointer - frame_pix[f], frame_pix_beats[f]);
+
+    // Restore AXI_ATTR, IRQ_ENABLE and CTRL.enable
+    reg_write(AXI_ATTR, 32'h53a);
+    reg_write(IRQ_ENABLE, 32'h1);
+    while (!attr_check) wait_cycles(1);
+    ent_block = 0;
+    irq_quiet = 0;
+    bursts_before = axi_bursts;
+    reg_write(CTRL, 32'h1);
+
+    // Write AXI_ATTR with bursts outstanding, and finish the frame
+    // arid 6 waits for a cycle with no burst outstanding.
+    while (axi_bursts < bursts_before + 4) wait_cycles(1);
+    $display("cycle %0d: AXI_ATTR 63a written with %0d bursts of arid 5 outstanding", cycle, axi_outstanding);
+    if (axi_outstanding == 0) fail("bench: no burst outstanding as AXI_ATTR is written");
+    u_ahb.write(AXI_ATTR, 32'h63a);
+    set_attributes({4'h6, 3'h3, 4'ha}, 1);
+    wait_done(CYCLE_LIMIT);
+    wait_cycles(200);
+    check_clean_end(frame_width[f] * frame_height[f], 0);
+    expect_irq(1);
+    reg_write(IRQ_STATUS, 32'h1);
+    expect_irq(0);
   endtask
 
   // Idle with clocks running, then a frame whose first beat must be taken
@@ -1521,8 +1611,11 @@
     free_tiles = 0;
     axi_stall = 0;
     axi_hold = 0;
+    axi_reorder = 0;
     slverr_burst = 32'hffffffff;
     attr_expected = 0;
+    attr_previous = 0;
+    attr_either = 0;
     attr_check = 1;
     attr_generation = 0;
 
--- tb/recon_tb_axi.sv
+++ tb/recon_tb_axi.sv
@@ -9,7 +9,10 @@
   input  logic         stall,
   input  logic         hold_r,
   input  logic [31:0]  slverr_burst,
+  input  logic         reorder,
   input  logic [10:0]  attr_expected,
+  input  logic [10:0]  attr_previous,
+  input  logic         attr_either,
   input  logic         attr_check,
   input  logic [4:0][127:0] frame_beats,
   input  logic         frame_known,
@@ -51,14 +54,14 @@
   int           seed;
   logic [31:0]  random_state;
 
-  // Burst queue, oldest at head
+  // Burst queue, oldest first
   logic [39:0]  queue_addr [0:QUEUE-1];
   logic [7:0]   queue_len [0:QUEUE-1];
   logic [3:0]   queue_id [0:QUEUE-1];
   logic [31:0]  queue_due [0:QUEUE-1];
   logic [31:0]  queue_number [0:QUEUE-1];
-  int           head;
   int           count;
+  int           current;
   int           beat;
   logic         r_taken;
   logic         completing;
@@ -66,6 +69,10 @@
   // Single-beat bursts that start a 4 KB page: the second halves of split rows are among them
   int           page_singles;
 
+  // Attributes seen since AXI_ATTR last changed
+  logic [10:0]  attr_known;
+  logic         attr_settled;
+
   // Last sample of the request channel
   logic         ar_seen_valid;
   logic         ar_seen_ready;
@@ -88,6 +95,35 @@
     return value;
   endfunction
 
+  // Choose the burst to return next
+  // In reorder mode the youngest burst that is due and has no older burst of
+  // its ID goes first, so a burst of another ID overtakes older ones.
+  function automatic int next_burst();
+    int chosen;
+    bit first_of_id;
+    if (beat > 0) return current;
+    chosen = 0;
+    if (reorder)
+      for (int i = 1; i < count; i++) begin
+        first_of_id = 1;
+        for (int j = 0; j < i; j++) if (queue_id[j] == queue_id[i]) first_of_id = 0;
+        if (first_of_id && cycle >= queue_due[i]) chosen = i;
+      end
+    return chosen;
+  endfunction
+
+  // Drop a returned burst and close the gap
+  task automatic remove_burst(input int index);
+    for (int i = index; i < count - 1; i++) begin
+      queue_addr[i] = queue_addr[i + 1];
+      queue_len[i] = queue_len[i + 1];
+      queue_id[i] = queue_id[i + 1];
+      queue_due[i] = queue_due[i + 1];
+      queue_number[i] = queue_number[i + 1];
+    end
+    count = count - 1;
+  endtask
+
   // Check one request against the planes of the open frame
   function automatic bit inside_plane(input logic [39:0] address, input int length);
     logic [127:0] geometry;
@@ -126,11 +162,13 @@
     vectors = "tb/vectors";
     seed = 1;
     mem_words = 0;
-    head = 0;
     count = 0;
+    current = 0;
     beat = 0;
     r_taken = 0;
     completing = 0;
+    attr_known = 0;
+    attr_settled = 1;
     ar_seen_valid = 0;
     ar_seen_ready = 0;
     ar_seen = '0;
@@ -167,8 +205,8 @@
   // Drive both channels half a cycle ahead of the edge
   always @(negedge clk) begin
     if (!rst_n) begin
-      head = 0;
       count = 0;
+      current = 0;
       beat = 0;
       r_taken = 0;
       axi_arready = 0;
@@ -182,24 +220,24 @@
         r_taken = 0;
         axi_rvalid = 0;
         beat = beat + 1;
-        if (beat > int'(queue_len[head])) begin
+        if (beat > int'(queue_len[current])) begin
           beat = 0;
-          head = (head + 1) % QUEUE;
-          count = count - 1;
+          remove_burst(current);
         end
       end
 
       // Offer the next read beat
       random_state = next_random(random_state);
-      if (!axi_rvalid && count > 0 && cycle >= queue_due[head] && !hold_r
+      if (!axi_rvalid && count > 0) current = next_burst();
+      if (!axi_rvalid && count > 0 && cycle >= queue_due[current] && !hold_r
           && !(stall && random_state[3:0] < 4'd5)) begin
         logic [39:0] word;
-        word = (queue_addr[head] >> 5) + 40'(beat);
+        word = (queue_addr[current] >> 5) + 40'(beat);
         axi_rvalid = 1;
         axi_rdata = (word < 40'(mem_words)) ? mem[word[17:0]] : {8{32'hdeadbeef}};
-        axi_rresp = (queue_number[head] == slverr_burst && beat == 0) ? 2'b10 : 2'b00;
-        axi_rlast = (beat == int'(queue_len[head]));
-        axi_rid = queue_id[head];
+        axi_rresp = (queue_number[current] == slverr_burst && beat == 0) ? 2'b10 : 2'b00;
+        axi_rlast = (beat == int'(queue_len[current]));
+        axi_rid = queue_id[current];
       end
       if (!axi_rvalid) begin
         axi_rdata = {8{cycle ^ 32'h5a5a0f0f}};
@@ -251,18 +289,35 @@
           fail($sformatf("burst at %h crosses 4 KB", axi_araddr));
         if (count - int'(completing) >= 16) fail("more than 16 bursts outstanding");
         if (count >= QUEUE) fail("burst queue overflow");
-        if (attr_check && {axi_arid, axi_arprot, axi_arcache} != attr_expected)
+
+        // Hold every request to the AR rule: one arid for all bursts outstanding
+        for (int i = 0; i < count; i++)
+          if (!(completing && i == current) && queue_id[i] != axi_arid) begin
+            fail($sformatf("request with arid %h while a burst of arid %h is outstanding", axi_arid, queue_id[i]));
+            break;
+          end
+
+        // Compare the attributes with AXI_ATTR
+        // While attr_either is 1 the old value still counts, until a request
+        // carries the new one: the core waits for a cycle with no burst outstanding.
+        if (attr_expected != attr_known) begin
+          attr_known = attr_expected;
+          attr_settled = 0;
+        end
+        if (attr_check && {axi_arid, axi_arprot, axi_arcache} == attr_expected) attr_settled = 1;
+        if (attr_check && {axi_arid, axi_arprot, axi_arcache} != attr_expected
+            && !(attr_either && !attr_settled && {axi_arid, axi_arprot, axi_arcache} == attr_previous))
           fail($sformatf("arid/arprot/arcache %h, AXI_ATTR gives %h",
                          {axi_arid, axi_arprot, axi_arcache}, attr_expected));
         if (frame_known && !inside_plane(axi_araddr, int'(axi_arlen) + 1))
           fail($sformatf("burst at %h, %0d beats, outside every reference plane", axi_araddr, axi_arlen + 1));
         if ((axi_araddr >> 5) + 40'(axi_arlen) >= 40'(mem_words))
           fail($sformatf("burst at %h beyond the frame-buffer image", axi_araddr));
-        queue_addr[(head + count) % QUEUE] = axi_araddr;
-        queue_len[(head + count) % QUEUE] = axi_arlen;
-        queue_id[(head + count) % QUEUE] = axi_arid;
-        queue_due[(head + count) % QUEUE] = cycle + latency;
-        queue_number[(head + count) % QUEUE] = bursts;
+        queue_addr[count] = axi_araddr;
+        queue_len[count] = axi_arlen;
+        queue_id[count] = axi_arid;
+        queue_due[count] = cycle + latency;
+        queue_number[count] = bursts;
         count = count + 1;
         bursts = bursts + 1;
         if (axi_arlen == 0 && axi_araddr[11:0] == 0) page_singles = page_singles + 1;
