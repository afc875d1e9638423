--- a/recon.sv
+++ b/recon.sv
@@ -697,6 +697,7 @@
   // the two never meet on one macro.
   recon_sram_128x64 u_cb0 (
     .clk(clk),
+    .test_enable(scan_en),
     .ce(ing_cb0_ce | itx_cb0_ce),
     .we(ing_cb0_we),
     .addr(ing_cb0_ce ? ing_cb0_addr : itx_cb0_addr),
@@ -706,6 +707,7 @@
 
   recon_sram_128x64 u_cb1 (
     .clk(clk),
+    .test_enable(scan_en),
     .ce(ing_cb1_ce | itx_cb1_ce),
     .we(ing_cb1_we),
     .addr(ing_cb1_ce ? ing_cb1_addr : itx_cb1_addr),
@@ -716,6 +718,7 @@
   // Reference windows, fetch writes and interpolator reads
   recon_sram_64x256 u_rw_y0 (
     .clk(clk),
+    .test_enable(scan_en),
     .ce(rf_rwy0_ce | mc_rwy0_ce),
     .we(rf_rwy0_we),
     .addr(rf_rwy0_ce ? rf_rwy0_addr : mc_rwy0_addr),
@@ -725,6 +728,7 @@
 
   recon_sram_64x256 u_rw_y1 (
     .clk(clk),
+    .test_enable(scan_en),
     .ce(rf_rwy1_ce | mc_rwy1_ce),
     .we(rf_rwy1_we),
     .addr(rf_rwy1_ce ? rf_rwy1_addr : mc_rwy1_addr),
@@ -734,6 +738,7 @@
 
   recon_sram_64x256 u_rw_c0 (
     .clk(clk),
+    .test_enable(scan_en),
     .ce(rf_rwc0_ce | mc_rwc0_ce),
     .we(rf_rwc0_we),
     .addr(rf_rwc0_ce ? rf_rwc0_addr : mc_rwc0_addr),
@@ -743,6 +748,7 @@
 
   recon_sram_64x256 u_rw_c1 (
     .clk(clk),
+    .test_enable(scan_en),
     .ce(rf_rwc1_ce | mc_rwc1_ce),
     .we(rf_rwc1_we),
     .addr(rf_rwc1_ce ? rf_rwc1_addr : mc_rwc1_addr),
@@ -753,6 +759,7 @@
   // Intra line stores
   recon_sram_256x128 u_ls_yi (
     .clk(clk),
+    .test_enable(scan_en),
     .ce(yi_ce),
     .we(yi_we),
     .addr(yi_addr),
@@ -762,6 +769,7 @@
 
   recon_sram_256x128 u_ls_ci (
     .clk(clk),
+    .test_enable(scan_en),
     .ce(ci_ce),
     .we(ci_we),
     .addr(ci_addr),
@@ -770,14 +778,14 @@
   );
 
   // Filter line stores
-  recon_sram_256x128 u_ls_yf0 (.clk(clk), .ce(yf_ce[0]), .we(yf_we[0]), .addr(yf_addr), .wdata(yf_wdata[0]), .rdata(yf_rdata[0]));
-  recon_sram_256x128 u_ls_yf1 (.clk(clk), .ce(yf_ce[1]), .we(yf_we[1]), .addr(yf_addr), .wdata(yf_wdata[1]), .rdata(yf_rdata[1]));
-  recon_sram_256x128 u_ls_yf2 (.clk(clk), .ce(yf_ce[2]), .we(yf_we[2]), .addr(yf_addr), .wdata(yf_wdata[2]), .rdata(yf_rdata[2]));
-  recon_sram_256x128 u_ls_yf3 (.clk(clk), .ce(yf_ce[3]), .we(yf_we[3]), .addr(yf_addr), .wdata(yf_wdata[3]), .rdata(yf_rdata[3]));
-  recon_sram_256x128 u_ls_cf0 (.clk(clk), .ce(cf_ce[0]), .we(cf_we[0]), .addr(cf_addr), .wdata(cf_wdata[0]), .rdata(cf_rdata[0]));
-  recon_sram_256x128 u_ls_cf1 (.clk(clk), .ce(cf_ce[1]), .we(cf_we[1]), .addr(cf_addr), .wdata(cf_wdata[1]), .rdata(cf_rdata[1]));
-  recon_sram_256x128 u_ls_cf2 (.clk(clk), .ce(cf_ce[2]), .we(cf_we[2]), .addr(cf_addr), .wdata(cf_wdata[2]), .rdata(cf_rdata[2]));
-  recon_sram_256x128 u_ls_cf3 (.clk(clk), .ce(cf_ce[3]), .we(cf_we[3]), .addr(cf_addr), .wdata(cf_wdata[3]), .rdata(cf_rdata[3]));
+  recon_sram_256x128 u_ls_yf0 (.clk(clk), .test_enable(scan_en), .ce(yf_ce[0]), .we(yf_we[0]), .addr(yf_addr), .wdata(yf_wdata[0]), .rdata(yf_rdata[0]));
+  recon_sram_256x128 u_ls_yf1 (.clk(clk), .test_enable(scan_en), .ce(yf_ce[1]), .we(yf_we[1]), .addr(yf_addr), .wdata(yf_wdata[1]), .rdata(yf_rdata[1]));
+  recon_sram_256x128 u_ls_yf2 (.clk(clk), .test_enable(scan_en), .ce(yf_ce[2]), .we(yf_we[2]), .addr(yf_addr), .wdata(yf_wdata[2]), .rdata(yf_rdata[2]));
+  recon_sram_256x128 u_ls_yf3 (.clk(clk), .test_enable(scan_en), .ce(yf_ce[3]), .we(yf_we[3]), .addr(yf_addr), .wdata(yf_wdata[3]), .rdata(yf_rdata[3]));
+  recon_sram_256x128 u_ls_cf0 (.clk(clk), .test_enable(scan_en), .ce(cf_ce[0]), .we(cf_we[0]), .addr(cf_addr), .wdata(cf_wdata[0]), .rdata(cf_rdata[0]));
+  recon_sram_256x128 u_ls_cf1 (.clk(clk), .test_enable(scan_en), .ce(cf_ce[1]), .we(cf_we[1]), .addr(cf_addr), .wdata(cf_wdata[1]), .rdata(cf_rdata[1]));
+  recon_sram_256x128 u_ls_cf2 (.clk(clk), .test_enable(scan_en), .ce(cf_ce[2]), .we(cf_we[2]), .addr(cf_addr), .wdata(cf_wdata[2]), .rdata(cf_rdata[2]));
+  recon_sram_256x128 u_ls_cf3 (.clk(clk), .test_enable(scan_en), .ce(cf_ce[3]), .we(cf_we[3]), .addr(cf_addr), .wdata(cf_wdata[3]), .rdata(cf_rdata[3]));
 
   // Reconstructed MB buffer, writer first
   // The reader's grant is the absence of a write in the same cycle.
@@ -785,6 +793,7 @@
 
   recon_sram_64x256 u_mbb_r (
     .clk(clk),
+    .test_enable(scan_en),
     .ce(rec_mbbr_ce | lf_mbbr_req),
     .we(rec_mbbr_ce & rec_mbbr_we),
     .addr(rec_mbbr_ce ? rec_mbbr_addr : lf_mbbr_addr),
@@ -797,6 +806,7 @@
 
   recon_sram_64x256 u_mbb_f (
     .clk(clk),
+    .test_enable(scan_en),
     .ce(lf_mbbf_ce | eg_mbbf_req),
     .we(lf_mbbf_ce & lf_mbbf_we),
     .addr(lf_mbbf_ce ? lf_mbbf_addr : eg_mbbf_addr),
--- a/recon_sram_128x64.sv
+++ b/recon_sram_128x64.sv
@@ -1,6 +1,13 @@
 // SRAM wrapper, 128x64
+// Release 1.4: the macro's clock passes through a clock gate. The gate opens
+// for each cycle with an access and for the one cycle after it. That extra
+// edge, taken with ce low, makes the macro's read data unknown one cycle
+// after the last access, as with a free-running clock, so the macro behaves
+// at its pins, cycle for cycle, as in release 1.3. In scan shift the gate
+// is open (test_enable).
 module recon_sram_128x64 (
   input  logic clk,
+  input  logic test_enable,
   input  logic ce,
   input  logic we,
   input  logic [6:0] addr,
@@ -8,8 +15,24 @@
   output logic [63:0] rdata
 );
 
-  fakeram7_128x64 u_macro (
+  logic ce_q;
+  logic clk_macro;
+
+  // An access in the cycle before
+  always_ff @(posedge clk) begin
+    ce_q <= ce;
+  end
+
+  // The macro's clock: open for an access and the cycle after it
+  recon_icg u_icg (
     .clk(clk),
+    .enable(ce | ce_q),
+    .test_enable(test_enable),
+    .clk_gated(clk_macro)
+  );
+
+  fakeram7_128x64 u_macro (
+    .clk(clk_macro),
     .ce_in(ce),
     .we_in(we),
     .addr_in(addr),
--- a/recon_sram_256x128.sv
+++ b/recon_sram_256x128.sv
@@ -1,6 +1,13 @@
 // SRAM wrapper, 256x128
+// Release 1.4: the macro's clock passes through a clock gate. The gate opens
+// for each cycle with an access and for the one cycle after it. That extra
+// edge, taken with ce low, makes the macro's read data unknown one cycle
+// after the last access, as with a free-running clock, so the macro behaves
+// at its pins, cycle for cycle, as in release 1.3. In scan shift the gate
+// is open (test_enable).
 module recon_sram_256x128 (
   input  logic clk,
+  input  logic test_enable,
   input  logic ce,
   input  logic we,
   input  logic [7:0] addr,
@@ -8,8 +15,24 @@
   output logic [127:0] rdata
 );
 
-  fakeram_256x128 u_macro (
+  logic ce_q;
+  logic clk_macro;
+
+  // An access in the cycle before
+  always_ff @(posedge clk) begin
+    ce_q <= ce;
+  end
+
+  // The macro's clock: open for an access and the cycle after it
+  recon_icg u_icg (
     .clk(clk),
+    .enable(ce | ce_q),
+    .test_enable(test_enable),
+    .clk_gated(clk_macro)
+  );
+
+  fakeram_256x128 u_macro (
+    .clk(clk_macro),
     .ce_in(ce),
     .we_in(we),
     .addr_in(addr),
--- a/recon_sram_64x256.sv
+++ b/recon_sram_64x256.sv
@@ -1,6 +1,13 @@
 // SRAM wrapper, 64x256
+// Release 1.4: the macro's clock passes through a clock gate. The gate opens
+// for each cycle with an access and for the one cycle after it. That extra
+// edge, taken with ce low, makes the macro's read data unknown one cycle
+// after the last access, as with a free-running clock, so the macro behaves
+// at its pins, cycle for cycle, as in release 1.3. In scan shift the gate
+// is open (test_enable).
 module recon_sram_64x256 (
   input  logic clk,
+  input  logic test_enable,
   input  logic ce,
   input  logic we,
   input  logic [5:0] addr,
@@ -8,8 +15,24 @@
   output logic [255:0] rdata
 );
 
-  fakeram7_64x256 u_macro (
+  logic ce_q;
+  logic clk_macro;
+
+  // An access in the cycle before
+  always_ff @(posedge clk) begin
+    ce_q <= ce;
+  end
+
+  // The macro's clock: open for an access and the cycle after it
+  recon_icg u_icg (
     .clk(clk),
+    .enable(ce | ce_q),
+    .test_enable(test_enable),
+    .clk_gated(clk_macro)
+  );
+
+  fakeram7_64x256 u_macro (
+    .clk(clk_macro),
     .ce_in(ce),
     .we_in(we),
     .addr_in(addr),
