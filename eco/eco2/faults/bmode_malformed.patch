deliberate test bug: a 4x4 mode code of 10 to 15 is not found malformed
Undoes the release 1.1 mend in release 1.3's build copy. The bench case bmode
(run errors) must fail: ERROR stays 0 for a B_PRED MB with such a code.

--- a/build/recon_eco2/rtl/recon_ingress.sv
+++ b/build/recon_eco2/rtl/recon_ingress.sv
@@ -75,7 +75,6 @@
   logic frame_first;
   logic take;
   logic malformed;
-  logic bmode_invalid;
   logic need_beat;
   logic header_done;
   logic coef_done;
@@ -112,16 +111,6 @@
 
   assign take = in_valid && in_ready;
 
-  // Find a 4x4 mode code past BMODE_HU
-  always_comb begin
-    bmode_invalid = 1'b0;
-    for (int block = 0; block < 16; block++) begin
-      if (in_data[4*block +: 4] > BMODE_HU) begin
-        bmode_invalid = 1'b1;
-      end
-    end
-  end
-
   // Check the beat against the interface's malformed cases
   always_comb begin
     malformed = 1'b0;
@@ -145,9 +134,6 @@
             malformed = 1'b1;
           end
         end
-        if ((beat_index == 3'd1) && (mb.ymode == MODE_B) && bmode_invalid) begin
-          malformed = 1'b1;
-        end
       end
       COEF: begin
         malformed = (beat_type != BEAT_COEF) || (in_data[123:119] != expect_block) || (in_data[118] != expect_half);
