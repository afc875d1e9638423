Release 1.3: no error interrupt is lost
Weakness 16. The core flips the error toggle only once the fabric side has
taken the last flip (its reference flop, synchronised back into clk); events
in between wait in error_pend_q and flip it once. Bench case: error_spacing
(patch eco/eco2/tb).

--- rtl/recon_ahb.sv
+++ rtl/recon_ahb.sv
@@ -396,6 +396,7 @@
     .core_quiet(core_quiet),
     .frame_toggle(frame_toggle),
     .error_toggle(error_toggle),
+    .error_ack(error_toggle_ref_q),
     .status_busy(status_busy),
     .status_frame_open(status_frame_open),
     .stream_id(stream_id),
--- rtl/recon_ahb_core.sv
+++ rtl/recon_ahb_core.sv
@@ -22,6 +22,7 @@
   output logic core_quiet,
   output logic frame_toggle,
   output logic error_toggle,
+  input  logic error_ack,
   input  logic status_busy,
   input  logic status_frame_open,
   input  logic [2:0] stream_id,
@@ -51,6 +52,10 @@
   logic quiet_q;
   logic frame_toggle_q;
   logic error_toggle_q;
+  logic error_ack_sync;
+  logic error_caught_up;
+  logic error_fire;
+  logic error_pend_q;
 
   // Synchronise the fabric levels
   recon_sync u_sync_read_req (.clk(clk), .rst(core_rst), .in(read_req), .out(read_req_sync));
@@ -144,13 +149,26 @@
   assign core_quiet = quiet_q;
 
   // Toggle on each event
+  // An error event flips the error toggle only once the fabric side has
+  // taken the last flip into its reference flop, which comes back through a
+  // synchroniser; until then it waits in error_pend_q. Events that wait
+  // together flip it once, so none is lost at any spacing. The
+  // synchroniser has no reset, as the fabric's toggle synchronisers: after a
+  // core reset it still gives the fabric side's true state.
+  recon_sync u_sync_error_ack (.clk(clk), .rst(1'b0), .in(error_ack), .out(error_ack_sync));
+
+  assign error_caught_up = (error_toggle_q == error_ack_sync);
+  assign error_fire = (error_event | error_pend_q) & error_caught_up;
+
   always_ff @(posedge clk) begin
     if (core_rst) begin
       frame_toggle_q <= 1'b0;
       error_toggle_q <= 1'b0;
+      error_pend_q <= 1'b0;
     end else begin
       frame_toggle_q <= frame_toggle_q ^ frame_done_event;
-      error_toggle_q <= error_toggle_q ^ error_event;
+      error_toggle_q <= error_toggle_q ^ error_fire;
+      error_pend_q <= (error_event | error_pend_q) & ~error_caught_up;
     end
   end
 
