deliberate test bug: the tile header's mb_x[8] is not sent
Bit 27 of the tile header stays 0, as in release 1.6, so the tiles of columns 256 to
511 carry the column's low 8 bits alone. The bench run wide must fail at the header
of tile (256, 0) of the 8192-wide frame.

--- a/build/recon_wide/rtl/recon_egress.sv
+++ b/build/recon_wide/rtl/recon_egress.sv
@@ -103,7 +103,7 @@
     luma_rows,
     3'd0,
     mb.mb_y[8],
-    tile_x[8],
+    1'b0,
     last_tile,
     last_row,
     first_row,
