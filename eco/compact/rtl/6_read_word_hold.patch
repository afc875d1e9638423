Release 1.6 mend: the core's read word holds through a core reset
read_data_q loses its reset and loads only when a request is answered, so a
core reset no longer clears it while the fabric side may be taking it on an
acknowledge seen before the reset. After a core reset the core answers only
a request that rises after the reset indication has ended (read_armed_q): a
request still up from before the reset ends on the old acknowledge or on the
indication, and is not answered with a second word.

--- a/recon_ahb_core.sv
+++ b/recon_ahb_core.sv
@@ -79,19 +79,39 @@
   end
 
   // Answer a read request
-  // The data register holds its value while the acknowledge is up.
+  // The data register holds its value until the next request is answered,
+  // through a core reset too: the fabric side can still be taking it on an
+  // acknowledge that it saw before the reset. After a core reset the core
+  // answers only a request that rises after the reset (read_armed_q): a
+  // request still up from before it ends on that acknowledge or on the
+  // reset indication. The request's synchroniser is reset with the core,
+  // so the request counts as fallen only once the indication has ended.
+  logic read_armed_q;
+
+  always_ff @(posedge clk) begin
+    if (core_rst) begin
+      read_armed_q <= 1'b0;
+    end else if (~quiet_q & ~read_req_sync) begin
+      read_armed_q <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (core_rst) begin
       read_ack_q <= 1'b0;
-      read_data_q <= '0;
-    end else if (read_req_sync & ~read_ack_q) begin
+    end else if (read_req_sync & read_armed_q & ~read_ack_q) begin
       read_ack_q <= 1'b1;
-      read_data_q <= read_mux;
     end else if (~read_req_sync) begin
       read_ack_q <= 1'b0;
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (~core_rst & read_req_sync & read_armed_q & ~read_ack_q) begin
+      read_data_q <= read_mux;
+    end
+  end
+
   assign read_ack = read_ack_q;
   assign read_data = read_data_q;
 
