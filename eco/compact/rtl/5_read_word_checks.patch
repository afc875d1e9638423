Release 1.6: checks of the read word across the crossing
"Eidsvoll-RECON interface", section Resets, rst_n, item 3: a read on its way
when the reset starts returns the value before the reset or the value read in
reset. rdata_q samples the core's word on the synchronised acknowledge, so
the word must hold from one acknowledge to the next, a core reset included
(read_word_held), and the core must not raise an acknowledge while the fabric
side still sees the one before (read_ack_fresh). Both fire on release 1.6's
RTL before the next patch in the bench's reset runs.

--- a/recon_ahb.sv
+++ b/recon_ahb.sv
@@ -415,4 +415,15 @@
     .error_event(error_event)
   );
 
+  // Check the read word across the crossing
+  // rdata_q samples the core's word on the synchronised acknowledge, so the
+  // word must not change from an acknowledge until the next one, a core
+  // reset included, and the core must not raise an acknowledge while the
+  // fabric side still sees the one before.
+  read_word_held: assert property (@(posedge clk)
+    !$stable(core_read_data) |-> $rose(read_ack));
+
+  read_ack_fresh: assert property (@(posedge clk)
+    $rose(read_ack) |-> ~read_ack_sync);
+
 endmodule
