deliberate test bug: the pair write puts each column in the other half of the word
Release 1.7's line-store word holds column 2w in bits 127:0 and column 2w+1 in bits
255:128. This copy writes {pending, odd}: a read of either column of a pair takes
the other column's row. The bench run wide (test=wide, then=widereset) must fail:
the first tile of row 1 that uses the row above differs.

--- a/build/recon_wide/rtl/recon_ls_wide.sv
+++ b/build/recon_wide/rtl/recon_ls_wide.sv
@@ -40,7 +40,7 @@
   end
 
   // Odd column with the waiting even one, or the lone last column twice
-  assign macro_wdata = addr[0] ? {wdata, pending_q} : {wdata, wdata};
+  assign macro_wdata = addr[0] ? {pending_q, wdata} : {wdata, wdata};
 
   // The half of the word that the read wants
   always_ff @(posedge clk) begin
