deliberate test bug: frame_load stays high while the entropy link pauses after a frame message
Undoes the release 1.1 mend in release 1.3's build copy. The bench case frame_gap
(run stalls) must fail: the second MB of a frame is placed at (0,0).

--- a/build/recon_eco2/rtl/recon_ingress.sv
+++ b/build/recon_eco2/rtl/recon_ingress.sv
@@ -232,16 +232,13 @@
       error <= 1'b0;
       stall_ent <= 1'b0;
     end else begin
-      // Keep the clock for the cycle after each pulse, so that the pulse ends:
-      // the sequencer reads frame_load, hdr_valid and error on the free clock.
       state <= state_next;
       frame_load <= (state == FRAME) && take && !malformed && (beat_index == 3'd4);
       hdr_valid <= header_done;
       error <= take && malformed;
       stall_ent <= need_beat && !in_valid;
       busy <= (state_next == FRAME) || (state_next == HEADER) || (state_next == COEF) || (state_next == DISCARD)
-              || header_done || (take && malformed) || (need_beat && !in_valid)
-              || ((state == FRAME) && take && !malformed && (beat_index == 3'd4));
+              || header_done || (take && malformed) || (need_beat && !in_valid);
     end
   end
 
