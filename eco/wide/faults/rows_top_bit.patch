deliberate test bug: the row count's top bit is ignored
mb_rows_minus1[8] (frame beat 0 bit 27) reads as 0, so the 32 x 4320 frame (270 rows)
of the bench run wide ends after 14 rows. The bench run wide must fail.

--- a/build/recon_wide/rtl/recon_ingress.sv
+++ b/build/recon_wide/rtl/recon_ingress.sv
@@ -276,7 +276,7 @@
       // Release 1.7: bits 28, 27 and 26, reserved before, extend the width,
       // the height and the luma stride by a top bit each
       frame.mb_cols_minus1 <= {in_data[28], in_data[102:95]};
-      frame.mb_rows_minus1 <= {in_data[27], in_data[94:87]};
+      frame.mb_rows_minus1 <= {1'b0, in_data[94:87]};
       frame.y_stride <= {in_data[26], in_data[86:74]};
       frame.uv_stride <= in_data[73:61];
       frame.base_q_index <= in_data[60:54];
