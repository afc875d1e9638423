deliberate test bug: the column count's top bit is ignored
mb_cols_minus1[8] (frame beat 0 bit 28) reads as 0, as in release 1.6, so a frame of
more than 256 columns is decoded as mb_cols_minus1[7:0] + 1 columns. The bench run
wide must fail in its 8192-wide frame.

--- a/build/recon_wide/rtl/recon_ingress.sv
+++ b/build/recon_wide/rtl/recon_ingress.sv
@@ -275,7 +275,7 @@
       frame.mode_ref_lf_delta_enabled <= in_data[103];
       // Release 1.7: bits 28, 27 and 26, reserved before, extend the width,
       // the height and the luma stride by a top bit each
-      frame.mb_cols_minus1 <= {in_data[28], in_data[102:95]};
+      frame.mb_cols_minus1 <= {1'b0, in_data[102:95]};
       frame.mb_rows_minus1 <= {in_data[27], in_data[94:87]};
       frame.y_stride <= {in_data[26], in_data[86:74]};
       frame.uv_stride <= in_data[73:61];
