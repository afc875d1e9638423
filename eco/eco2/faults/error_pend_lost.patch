deliberate test bug: an error event that waits is dropped
Keeps release 1.3's wait for the fabric side but ties error_pend_q's next state
to 0, so a second error event that comes before the fabric side has taken the
first flip is lost. IRQ_STATUS.error is sticky, so the error_spacing pairs still
pass. The bench case error_wait (run errors) must fail: after IRQ_STATUS.error is
cleared at the first event's interrupt, the waiting event never sets it again.

--- a/build/recon_eco2/rtl/recon_ahb_core.sv
+++ b/build/recon_eco2/rtl/recon_ahb_core.sv
@@ -168,7 +168,7 @@
     end else begin
       frame_toggle_q <= frame_toggle_q ^ frame_done_event;
       error_toggle_q <= error_toggle_q ^ error_fire;
-      error_pend_q <= (error_event | error_pend_q) & ~error_caught_up;
+      error_pend_q <= 1'b0;
     end
   end
 
