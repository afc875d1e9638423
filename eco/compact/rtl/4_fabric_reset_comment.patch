Release 1.6: the comment on the bus state flops states the fabric reset's rule
hresetn rises synchronously to hclk ("Eidsvoll-RECON interface", section
Resets), and the constraints time it into state_q, ready_q and read_req_q for
setup and hold (flow/recon.hresetn.sdc). Comment only.

--- a/recon_ahb.sv
+++ b/recon_ahb.sv
@@ -119,7 +119,10 @@
   // The state, ready and capture flops take their reset from the hresetn pin
   // and not from the synchronised reset, so an address phase in the first
   // cycle after hresetn rises is captured and then held until the register
-  // file leaves reset.
+  // file leaves reset. hresetn rises synchronously to hclk, as AMBA
+  // AHB-Lite has it ("Eidsvoll-RECON interface", section Resets), and the
+  // constraints time it into state_q, ready_q and read_req_q for setup and
+  // hold, so the three leave reset at one edge.
   assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
 
   recon_icg u_icg_address (
