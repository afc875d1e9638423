deliberate test bug: hresetn resets the event toggle synchronisers and event flops again
Undoes the release 1.1 mend in release 1.3's build copy. The bench case fabric_reset
(run ahb) must fail: a fabric reset alone sets IRQ_STATUS with no event.

--- a/build/recon_eco2/rtl/recon_ahb.sv
+++ b/build/recon_eco2/rtl/recon_ahb.sv
@@ -357,20 +357,24 @@
   recon_sync u_sync_attr_ack (.clk(hclk), .rst(hclk_rst), .in(attr_ack), .out(attr_ack_sync));
   recon_sync u_sync_soft_ack (.clk(hclk), .rst(hclk_rst), .in(soft_reset_ack), .out(soft_ack_sync));
   recon_sync #(.RESET_VALUE(1'b1)) u_sync_core_quiet (.clk(hclk), .rst(hclk_rst), .in(core_quiet), .out(core_quiet_sync));
-  // Follow the event toggles through a fabric reset
-  // hresetn does not reset the toggle synchronisers or the event flops, so
-  // they keep the core's toggles and leaving a fabric reset raises no event.
-  recon_sync u_sync_frame_toggle (.clk(hclk), .rst(1'b0), .in(frame_toggle), .out(frame_toggle_sync));
-  recon_sync u_sync_error_toggle (.clk(hclk), .rst(1'b0), .in(error_toggle), .out(error_toggle_sync));
+  recon_sync u_sync_frame_toggle (.clk(hclk), .rst(hclk_rst), .in(frame_toggle), .out(frame_toggle_sync));
+  recon_sync u_sync_error_toggle (.clk(hclk), .rst(hclk_rst), .in(error_toggle), .out(error_toggle_sync));
 
   // Detect events
   // The toggles pass one flop more than the reset indication, and the
   // reference follows them without an event while the core is in reset.
   always_ff @(posedge hclk) begin
-    frame_toggle_late_q <= frame_toggle_sync;
-    error_toggle_late_q <= error_toggle_sync;
-    frame_toggle_ref_q <= frame_toggle_late_q;
-    error_toggle_ref_q <= error_toggle_late_q;
+    if (hclk_rst) begin
+      frame_toggle_late_q <= 1'b0;
+      error_toggle_late_q <= 1'b0;
+      frame_toggle_ref_q <= 1'b0;
+      error_toggle_ref_q <= 1'b0;
+    end else begin
+      frame_toggle_late_q <= frame_toggle_sync;
+      error_toggle_late_q <= error_toggle_sync;
+      frame_toggle_ref_q <= frame_toggle_late_q;
+      error_toggle_ref_q <= error_toggle_late_q;
+    end
   end
 
   assign frame_event = (frame_toggle_late_q ^ frame_toggle_ref_q) & ~core_quiet_sync;
