deliberate test bug: the line stores' clock gate misses the first access after an idle cycle
Its enable is the access of the cycle before alone, so the gate opens one cycle late (release 1.4).
--- a/build/recon_lowpower/rtl/recon_sram_256x128.sv
+++ b/build/recon_lowpower/rtl/recon_sram_256x128.sv
@@ -26,7 +26,7 @@
   // The macro's clock: open for an access and the cycle after it
   recon_icg u_icg (
     .clk(clk),
-    .enable(ce | ce_q),
+    .enable(ce_q),
     .test_enable(test_enable),
     .clk_gated(clk_macro)
   );
