deliberate test bug: each error event flips the error toggle at once
Undoes release 1.3's mend of weakness 16 in the build copy: the core no longer
waits for the fabric side to take the last flip. The bench case error_spacing
(run errors) must fail: a malformed beat and an SLVERR beat 1 clk cycle apart
set ERROR to 3 and leave IRQ_STATUS.error at 0.

--- a/build/recon_eco2/rtl/recon_ahb_core.sv
+++ b/build/recon_eco2/rtl/recon_ahb_core.sv
@@ -158,7 +158,7 @@
   recon_sync u_sync_error_ack (.clk(clk), .rst(1'b0), .in(error_ack), .out(error_ack_sync));
 
   assign error_caught_up = (error_toggle_q == error_ack_sync);
-  assign error_fire = (error_event | error_pend_q) & error_caught_up;
+  assign error_fire = error_event;
 
   always_ff @(posedge clk) begin
     if (core_rst) begin
