deliberate test bug: the core enables the entropy port before AXI_ATTR has arrived
Undoes the release 1.1 mend in release 1.3's build copy. The bench case attr_reset
(run reset with hclk at 9.7 ns) must fail: a request after the core reset carries
arcache, arprot and arid at 0.

--- a/build/recon_eco2/rtl/recon_ahb_core.sv
+++ b/build/recon_eco2/rtl/recon_ahb_core.sv
@@ -41,8 +41,6 @@
   logic read_req_sync;
   logic attr_req_sync;
   logic attr_req_take;
-  logic enable_sync;
-  logic attr_valid_q;
   logic read_ack_q;
   logic attr_ack_q;
   logic [31:0] read_data_q;
@@ -60,7 +58,7 @@
   // Synchronise the fabric levels
   recon_sync u_sync_read_req (.clk(clk), .rst(core_rst), .in(read_req), .out(read_req_sync));
   recon_sync u_sync_attr_req (.clk(clk), .rst(core_rst), .in(attr_req), .out(attr_req_sync));
-  recon_sync u_sync_enable (.clk(clk), .rst(core_rst), .in(enable_level), .out(enable_sync));
+  recon_sync u_sync_enable (.clk(clk), .rst(core_rst), .in(enable_level), .out(core_enable));
   recon_sync u_sync_soft_reset (.clk(clk), .rst(core_rst), .in(soft_reset_level), .out(soft_reset_req));
 
   // Select a core register
@@ -117,19 +115,6 @@
   assign attr_ack = attr_ack_q;
   assign axi_attr = attr_q;
 
-  // Enable the core once it holds the attributes
-  // attr_q is 0 from a core reset until the fabric sends AXI_ATTR again, so
-  // the entropy port stays closed until then and no AR request leaves early.
-  always_ff @(posedge clk) begin
-    if (core_rst) begin
-      attr_valid_q <= 1'b0;
-    end else if (attr_req_take & ~attr_ack_q) begin
-      attr_valid_q <= 1'b1;
-    end
-  end
-
-  assign core_enable = enable_sync & attr_valid_q;
-
   // Stretch the reset seen by the fabric side
   // The event toggles fall to 0 at the first edge of a reset; the fabric
   // side must still see the reset when that change arrives, so the
