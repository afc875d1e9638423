deliberate test bug: the luma stride's top bit is ignored
y_stride[13] (frame beat 0 bit 26) reads as 0, so the 8,192-byte stride of the
7680-wide inter frame becomes 0 and every luma window row is read from row 0. The
bench run wideload must fail.

--- a/build/recon_wide/rtl/recon_ingress.sv
+++ b/build/recon_wide/rtl/recon_ingress.sv
@@ -277,7 +277,7 @@
       // the height and the luma stride by a top bit each
       frame.mb_cols_minus1 <= {in_data[28], in_data[102:95]};
       frame.mb_rows_minus1 <= {in_data[27], in_data[94:87]};
-      frame.y_stride <= {in_data[26], in_data[86:74]};
+      frame.y_stride <= {1'b0, in_data[86:74]};
       frame.uv_stride <= in_data[73:61];
       frame.base_q_index <= in_data[60:54];
       frame.y1dc_delta <= in_data[53:49];
