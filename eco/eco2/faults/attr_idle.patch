deliberate test bug: the core takes a new AXI_ATTR with bursts outstanding
Undoes release 1.3's mend of review R1 in the build copy: the core takes AXI_ATTR
as soon as it has crossed, whatever the fetch has outstanding. The bench case
fabric_reset_ooo (run ahb) must fail: after hresetn a request carries arid 0
while bursts of arid 5 are outstanding.

--- a/build/recon_eco2/rtl/recon_ahb_core.sv
+++ b/build/recon_eco2/rtl/recon_ahb_core.sv
@@ -100,7 +100,7 @@
   // outstanding, so no request carries an arid other than that of every
   // burst still outstanding, after a write or a fabric reset alike. Once
   // taken, the request is answered whatever the fetch does.
-  assign attr_req_take = attr_req_sync & (fetch_idle | attr_ack_q);
+  assign attr_req_take = attr_req_sync;
 
   always_ff @(posedge clk) begin
     if (core_rst) begin
