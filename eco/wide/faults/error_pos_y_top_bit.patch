deliberate test bug: ERROR_POS bit 20 (mb_y[8]) reads 0
The register drops the top bit of the malformed MB's row, as release 1.6's did, so a
malformed MB at row 260 reads as row 4. The bench run wideload, then wideerrors, must
fail at its ERROR_POS read after MB (1, 260) of the 32 x 4320 frame.

--- a/build/recon_wide/rtl/recon_seq.sv
+++ b/build/recon_wide/rtl/recon_seq.sv
@@ -361,7 +361,7 @@
   assign error_axi = error_axi_q;
   // Release 1.7: bits 20 and 19, which read 0 before, hold the top bits of
   // the row and the column
-  assign error_pos = {error_valid_q, 10'd0, error_y_q[8], error_x_q[8], error_stream_q, error_y_q[7:0], error_x_q[7:0]};
+  assign error_pos = {error_valid_q, 10'd0, 1'b0, error_x_q[8], error_stream_q, error_y_q[7:0], error_x_q[7:0]};
   assign error_event = error_event_q;
 
   // Count cycles, tiles and stalls
