Release 1.6 mend: recon_rec's latency checks restart at each reset
ls_read_latency and intra4_turnaround look three edges back with $past.
recon_rec's clock stops while the unit is idle, so the look-back could hold
edges before a pipeline reset and fire on a legal input. A two-bit counter,
cleared by the reset, holds each check off until the fourth edge after it.
The counter drives nothing but the checks; synthesis removes it.

--- a/recon_rec.sv
+++ b/recon_rec.sv
@@ -472,18 +472,34 @@
   assign left_u = left_u_px;
   assign left_v = left_v_px;
 
+  // Restart the checks' look-back at each reset
+  // Both checks look three edges back. The clock stops while the unit is
+  // idle, so those edges can lie before a pipeline reset; a check starts at
+  // the fourth edge after the reset, when its look-back holds no edge
+  // before it. The counter drives nothing but the checks.
+  logic [1:0] check_edges_q;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      check_edges_q <= 2'd0;
+    end else if (check_edges_q != 2'd3) begin
+      check_edges_q <= check_edges_q + 2'd1;
+    end
+  end
+
   // Check the line-store read latency
   // A read launched at edge n reaches the predictor's input registers at
   // edge n + 4 or earlier: the capture is sampled one to three cycles after
   // the read.
   ls_read_latency: assert property (@(posedge clk) disable iff (rst)
-    (!$past(yi_ce && !yi_we && yi_addr == mb.mb_x, 3) || above_load || $past(above_load, 1) || $past(above_load, 2))
+    (check_edges_q != 2'd3)
+    || ((!$past(yi_ce && !yi_we && yi_addr == mb.mb_x, 3) || above_load || $past(above_load, 1) || $past(above_load, 2))
     && (!$past(yi_ce && !yi_we && yi_addr != mb.mb_x, 3) || right_load || $past(right_load, 1) || $past(right_load, 2))
-    && (!$past(ci_ce && !ci_we, 3) || chroma_load || $past(chroma_load, 1) || $past(chroma_load, 2)));
+    && (!$past(ci_ce && !ci_we, 3) || chroma_load || $past(chroma_load, 1) || $past(chroma_load, 2))));
 
   // Check the intra 4x4 turnaround
   // In a B_PRED MB the next luma block registers at edge n + 3 or earlier.
   intra4_turnaround: assert property (@(posedge clk) disable iff (rst)
-    !$past(r_valid && bpred && r_luma && r_block != 5'd15, 3) || r_valid || $past(r_valid, 1) || $past(r_valid, 2));
+    (check_edges_q != 2'd3) || !$past(r_valid && bpred && r_luma && r_block != 5'd15, 3) || r_valid || $past(r_valid, 1) || $past(r_valid, 2));
 
 endmodule
