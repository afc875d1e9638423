Release 1.6 mend: the queue and link hold checks restart at each reset
res_hold (recon_itx), beat_held (recon_egress) and a_pred_stable (recon_mc)
look one edge back with |=> and $stable. Each unit's clock stops while it is
idle and ticks while the pipeline reset is up, so an attempt could start at
the last edge of a soft reset, from the values held before it, and end at
the unit's next edge after the reset: in four-state simulation res_hold
fired so after soft resets that the bench sweeps over MB 2 of the errors
run. Each check now starts only at an edge where the reset is low. The
checks drive nothing; synthesis reads no assertion.

--- a/recon_itx.sv
+++ b/recon_itx.sv
@@ -464,8 +464,11 @@
   end
 
   // Check the queue
+  // The attempt starts only at an edge where the reset is low: the clock
+  // stops while the unit is idle, so the edge after one at which the reset
+  // is up can lie after the reset, where the held values are gone.
   property res_hold;
-    @(posedge clk) disable iff (rst) (res_valid && !res_ready) |=> (res_valid && $stable(res));
+    @(posedge clk) disable iff (rst) (!rst && res_valid && !res_ready) |=> (res_valid && $stable(res));
   endproperty
   assert property (res_hold);
 
--- a/recon_egress.sv
+++ b/recon_egress.sv
@@ -202,7 +202,10 @@
   assign frame_done = frame_done_q;
 
   // Check the pixel link hold rule
+  // The attempt starts only at an edge where the reset is low: the clock
+  // stops while the unit is idle, so the edge after one at which the reset
+  // is up can lie after the reset, where the held values are gone.
   beat_held: assert property (@(posedge clk) disable iff (rst)
-    (out_valid_q & ~pix_ready) |=> (out_valid_q & $stable(out_data_q) & $stable(out_last_q)));
+    (~rst & out_valid_q & ~pix_ready) |=> (out_valid_q & $stable(out_data_q) & $stable(out_last_q)));
 
 endmodule
--- a/recon_mc.sv
+++ b/recon_mc.sv
@@ -562,7 +562,10 @@
       grp_free |-> group_ready[grp_id]);
 
   // Check that prediction holds while it waits
+  // The attempt starts only at an edge where the reset is low: the clock
+  // stops while the unit is idle, so the edge after one at which the reset
+  // is up can lie after the reset, where the held values are gone.
   a_pred_stable: assert property (@(posedge clk) disable iff (rst)
-      pred_valid && !pred_ready |=> pred_valid && $stable(pred));
+      !rst && pred_valid && !pred_ready |=> pred_valid && $stable(pred));
 
 endmodule
