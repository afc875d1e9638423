Release 1.6 mend: a malformed beat where no MB is held does not hold the stages
"Eidsvoll-RECON interface", section Errors, item 5: MBs that entered the
pipeline before the malformed MB still finish and send their tiles. A
malformed beat in FRAME_WAIT (frame beat 0 expected) or in a frame message
leads recon_ingress to the new state DROP, which takes and discards every
beat as DISCARD does but is not busy, so recon_seq's advance drains the MBs
of the frame before. DISCARD, entered from HEADER or COEF, still holds the
S0 MB, and the bubble lets the MBs behind it finish as before. STATUS.busy
(and so PERF_CYCLES) stays up from a malformed beat until the soft reset, as
section Errors, item 4 has it: recon_seq adds error_malformed_q to it.

--- a/recon_ingress.sv
+++ b/recon_ingress.sv
@@ -49,7 +49,8 @@
     IDLE,
     HEADER,
     COEF,
-    DISCARD
+    DISCARD,
+    DROP
   } state_t;
 
   // Coefficient write phase: nothing, first word, second word
@@ -106,6 +107,7 @@
       HEADER: in_ready = 1'b1;
       COEF: in_ready = (write != WRITE_FIRST) && (remaining != 25'd0);
       DISCARD: in_ready = 1'b1;
+      DROP: in_ready = 1'b1;
       default: in_ready = 1'b0;
     endcase
   end
@@ -171,14 +173,16 @@
           state_next = FRAME;
         end
       end
+      // A malformed beat where no MB is held leads to DROP, which is not
+      // busy: the MBs that the frame has in the later stages still finish.
       FRAME_WAIT: begin
         if (take) begin
-          state_next = malformed ? DISCARD : FRAME;
+          state_next = malformed ? DROP : FRAME;
         end
       end
       FRAME: begin
         if (take && malformed) begin
-          state_next = DISCARD;
+          state_next = DROP;
         end else if (take && beat_index == 3'd4) begin
           state_next = IDLE;
         end
@@ -206,6 +210,9 @@
           state_next = last_mb ? FRAME_WAIT : IDLE;
         end
       end
+      DROP: begin
+        state_next = DROP;
+      end
       default: begin
         state_next = DISCARD;
       end
--- a/recon_seq.sv
+++ b/recon_seq.sv
@@ -413,7 +413,10 @@
   assign frame_done_event = frame_done_q;
 
   // Report status
-  assign status_busy = frame_open_q | (|valid_q) | ~units_idle;
+  // A malformed beat keeps STATUS.busy up until the soft reset, whether or not
+  // the parser holds an MB (recon_ingress DROP is not busy, so that the MBs
+  // before it drain)
+  assign status_busy = frame_open_q | (|valid_q) | ~units_idle | error_malformed_q;
   assign status_soft_reset = (soft_state_q != SR_IDLE);
   assign status_frame_open = frame_open_q;
 
