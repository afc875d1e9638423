Release 1.6 mend: the pipeline reset empties the entropy port's buffer
"Eidsvoll-RECON interface", section Resets, soft reset, item 4: beats taken
before the pipeline reset are discarded, and from the pipeline reset on the
link takes and discards beats up to beat 0 of a frame message. recon_port_rx
gets a flush input; u_port_ent takes rst_pipe there, so the buffered beats
and the beat taken in the cycle before the reset are dropped, while ent_ready
keeps following the buffer's room. u_port_r ties flush to 0: a soft reset
waits until no burst is outstanding, so its buffer is empty then.

--- a/recon.sv
+++ b/recon.sv
@@ -416,6 +416,7 @@
     .rst(core_rst),
     .scan_en(scan_en),
     .enable(core_enable),
+    .flush(rst_pipe),
     .pin_valid(ent_valid),
     .pin_ready(ent_ready),
     .pin_data(ent_data),
@@ -567,6 +568,7 @@
     .rst(core_rst),
     .scan_en(scan_en),
     .enable(1'b1),
+    .flush(1'b0),
     .pin_valid(axi_rvalid),
     .pin_ready(axi_rready),
     .pin_data({axi_rdata, axi_rresp, axi_rlast}),
--- a/recon_port_rx.sv
+++ b/recon_port_rx.sv
@@ -6,6 +6,8 @@
   input  logic rst,
   input  logic scan_en,
   input  logic enable,
+  // Empty the buffer: a pipeline reset discards every beat taken before it
+  input  logic flush,
 
   // Pins
   input  logic pin_valid,
@@ -26,6 +28,7 @@
   logic taken;
   logic [1:0] count_q;
   logic [1:0] count_next;
+  logic [1:0] count_kept;
   logic head_q;
   logic tail_q;
   logic pop;
@@ -64,9 +67,11 @@
   assign pop = (count_q != 2'd0) & out_ready;
   assign push = taken & ((count_q != 2'd0) | ~out_ready);
   assign count_next = count_q + {1'b0, push} - {1'b0, pop};
+  // A flush drops the stored beats and the beat taken in the cycle before
+  assign count_kept = flush ? 2'd0 : count_next;
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst | flush) begin
       count_q <= '0;
       head_q <= 1'b0;
       tail_q <= 1'b0;
@@ -112,7 +117,7 @@
       ready_q <= 1'b0;
       ready_taken_q <= 1'b0;
     end else begin
-      ready_q <= enable & ((count_next + {1'b0, ready_q}) <= 2'd1);
+      ready_q <= enable & ((count_kept + {1'b0, ready_q}) <= 2'd1);
       ready_taken_q <= ready_q;
     end
   end
