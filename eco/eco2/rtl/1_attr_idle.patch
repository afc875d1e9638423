Release 1.3: the core changes AXI_ATTR only with no burst outstanding
Review R1, weaknesses 14 and 15. The fetch gives idle (no burst in its queue,
the AR register or at the slave); the core answers an attribute request only
in such a cycle, so a fabric reset or a write of AXI_ATTR never changes arid
under outstanding bursts. Bench case: fabric_reset_ooo (patch eco/eco2/tb).

--- rtl/recon.sv
+++ rtl/recon.sv
@@ -170,6 +170,7 @@
   logic [3:0] ar_cache;
   logic ar_pending;
   logic refetch_bursts_pending;
+  logic refetch_idle;
   logic r_valid;
   logic r_ready;
   logic [258:0] r_beat;
@@ -320,6 +321,7 @@
     .soft_reset_req(soft_reset_req),
     .soft_reset_ack(soft_reset_ack),
     .axi_attr(axi_attr),
+    .fetch_idle(refetch_idle),
     .status_busy(status_busy),
     .status_soft_reset(status_soft_reset),
     .status_frame_open(status_frame_open),
@@ -501,6 +503,7 @@
     .axi_attr(axi_attr),
     .axi_error(refetch_axi_error),
     .bursts_pending(refetch_bursts_pending),
+    .idle(refetch_idle),
     .ar_valid(ar_valid),
     .ar_ready(ar_ready),
     .ar_addr(ar_addr),
--- rtl/recon_ahb.sv
+++ rtl/recon_ahb.sv
@@ -30,6 +30,7 @@
   output logic soft_reset_req,
   input  logic soft_reset_ack,
   output logic [10:0] axi_attr,
+  input  logic fetch_idle,
   input  logic status_busy,
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic status_soft_reset,
@@ -391,6 +392,7 @@
     .core_enable(core_enable),
     .soft_reset_req(soft_reset_req),
     .axi_attr(axi_attr),
+    .fetch_idle(fetch_idle),
     .core_quiet(core_quiet),
     .frame_toggle(frame_toggle),
     .error_toggle(error_toggle),
--- rtl/recon_ahb_core.sv
+++ rtl/recon_ahb_core.sv
@@ -18,6 +18,7 @@
   output logic core_enable,
   output logic soft_reset_req,
   output logic [10:0] axi_attr,
+  input  logic fetch_idle,
   output logic core_quiet,
   output logic frame_toggle,
   output logic error_toggle,
@@ -38,6 +39,7 @@
 
   logic read_req_sync;
   logic attr_req_sync;
+  logic attr_req_take;
   logic enable_sync;
   logic attr_valid_q;
   logic read_ack_q;
@@ -89,14 +91,20 @@
   assign read_data = read_data_q;
 
   // Take the AXI attributes
+  // A new value waits for a cycle in which the fetch has no burst
+  // outstanding, so no request carries an arid other than that of every
+  // burst still outstanding, after a write or a fabric reset alike. Once
+  // taken, the request is answered whatever the fetch does.
+  assign attr_req_take = attr_req_sync & (fetch_idle | attr_ack_q);
+
   always_ff @(posedge clk) begin
     if (core_rst) begin
       attr_ack_q <= 1'b0;
       attr_q <= '0;
-    end else if (attr_req_sync & ~attr_ack_q) begin
+    end else if (attr_req_take & ~attr_ack_q) begin
       attr_ack_q <= 1'b1;
       attr_q <= attr_hold;
-    end else if (~attr_req_sync) begin
+    end else if (~attr_req_take) begin
       attr_ack_q <= 1'b0;
     end
   end
@@ -110,7 +118,7 @@
   always_ff @(posedge clk) begin
     if (core_rst) begin
       attr_valid_q <= 1'b0;
-    end else if (attr_req_sync & ~attr_ack_q) begin
+    end else if (attr_req_take & ~attr_ack_q) begin
       attr_valid_q <= 1'b1;
     end
   end
--- rtl/recon_refetch.sv
+++ rtl/recon_refetch.sv
@@ -26,6 +26,7 @@
   input  logic [10:0] axi_attr,
   output logic axi_error,
   output logic bursts_pending,
+  output logic idle,
 
   // Read address towards the AR output register
   output logic ar_valid,
@@ -596,6 +597,11 @@
   // Count only bursts that the AR register has taken
   assign bursts_pending = (outstanding != {3'd0, queue_count});
 
+  // No burst in the queue, the AR register or at the slave
+  // The register file lets the core change its AXI_ATTR only in such a
+  // cycle, so every burst outstanding carries one arid.
+  assign idle = (outstanding == 5'd0);
+
   // Queue window parameters for the return side
   always_ff @(posedge clk) begin
     if (hand_take) begin
