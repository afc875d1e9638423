deliberate test bug: the lone last column of an odd-width row is never written
The wrapper ignores last, so the last column of a row of odd width, which is even,
waits in the pending register like any even column and no odd column follows to
write it. The bench run wide must fail: in the 4112-wide frame (257 columns),
decoded after the 8192-wide frame, row 1 reads column 256's word as the wider frame
left it.

--- a/build/recon_wide/rtl/recon_ls_wide.sv
+++ b/build/recon_wide/rtl/recon_ls_wide.sv
@@ -30,7 +30,7 @@
   logic half_q;
 
   // An even column that is not the row's last waits for its odd neighbour
-  assign wait_even = we & ~addr[0] & ~last;
+  assign wait_even = we & ~addr[0];
   assign macro_ce = ce & ~wait_even;
 
   always_ff @(posedge clk) begin
