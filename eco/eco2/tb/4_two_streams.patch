Release 1.3: the inter and split runs share one bench run
With +then=NAME a run that has streamed its own vectors applies both resets again,
loads the vectors of run NAME and streams them with the same checks. The run
+test=inter +then=split replaces the runs inter and split, so the bench keeps
twelve runs with the new run +test=reset (hclk at 2.0 ns).

--- tb/recon_tb.sv
+++ tb/recon_tb.sv
@@ -94,6 +94,7 @@
   string test;
   string vectors;
   string base;
+  string next;
   int    seed;
 
   // Vectors
@@ -781,6 +782,26 @@
     $display("cycle %0d: reset done, CTRL.enable = 1", cycle);
   endtask
 
+  // Start again from both resets with another run's vectors
+  task automatic restart(input string name);
+    $display("cycle %0d: both resets, then the vectors of run %s", cycle, name);
+    core_live = 0;
+    ahb_live = 0;
+    rst_n = 0;
+    hresetn = 0;
+    test = name;
+    base = name;
+    first_valid_cycle = -1;
+    first_valid_ns = 0;
+    mark_index = -1;
+    mark_cycle = -1;
+    pix_stalls = 0;
+    gaps_held = 0;
+    load_vectors();
+    u_axi.load_image(name);
+    power_up();
+  endtask
+
   // Check the counters and flags after a clean stream
   task automatic check_clean_end(input int mb_count, input bit exact_stalls);
     logic [31:0] data;
@@ -1854,6 +1875,13 @@
       default: fail($sformatf("unknown test %s", test));
     endcase
 
+    // Stream a second run's vectors from both resets
+    // Runs that only stream their vectors can share one bench run this way.
+    if ($value$plusargs("then=%s", next)) begin
+      restart(next);
+      run_stream();
+    end
+
     // Finish
     wait_cycles(20);
     if (failures != 0 || axi_errors != 0 || ahb_errors != 0) fail("errors in the link checkers");
--- tb/recon_tb_axi.sv
+++ tb/recon_tb_axi.sv
@@ -186,7 +186,6 @@
     axi_rlast = 0;
     axi_rid = 0;
     error_held = 0;
-    for (int i = 0; i < 4; i++) counts[i] = 0;
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("vectors=%s", vectors));
@@ -196,6 +195,13 @@
     void'($value$plusargs("stream=%s", base));
     random_state = 32'h9e3779b9 ^ 32'(seed * 7919);
     if (random_state == 0) random_state = 1;
+    load_image(base);
+  end
+
+  // Load a run's frame-buffer image and start the counts again
+  task automatic load_image(input string name);
+    base = name;
+    for (int i = 0; i < 4; i++) counts[i] = 0;
     $readmemh({vectors, "/", base, ".cnt.hex"}, counts);
     mem_words = int'(counts[1]);
     if (mem_words > MEM_MAX) begin
@@ -203,7 +209,10 @@
       $error("memory image too large");
     end
     if (mem_words > 0) $readmemh({vectors, "/", base, ".mem.hex"}, mem, 0, mem_words - 1);
-  end
+    bursts = 0;
+    beats = 0;
+    page_singles = 0;
+  endtask
 
   // Drive both channels half a cycle ahead of the edge
   always @(negedge clk) begin
