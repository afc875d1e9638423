deliberate test bug: ERROR_POS bit 19 (mb_x[8]) reads 0
The register drops the top bit of the malformed MB's column, as release 1.6's did, so a
malformed MB at column 300 reads as column 44. The bench run wideload, then wideerrors,
must fail at its ERROR_POS read after MB (300, 1) of the 8192-wide frame.

--- a/build/recon_wide/rtl/recon_seq.sv
+++ b/build/recon_wide/rtl/recon_seq.sv
@@ -361,7 +361,7 @@
   assign error_axi = error_axi_q;
   // Release 1.7: bits 20 and 19, which read 0 before, hold the top bits of
   // the row and the column
-  assign error_pos = {error_valid_q, 10'd0, error_y_q[8], error_x_q[8], error_stream_q, error_y_q[7:0], error_x_q[7:0]};
+  assign error_pos = {error_valid_q, 10'd0, error_y_q[8], 1'b0, error_stream_q, error_y_q[7:0], error_x_q[7:0]};
   assign error_event = error_event_q;
 
   // Count cycles, tiles and stalls
