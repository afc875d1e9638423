Release 1.7: the ten line stores on fakeram7_256x256, two MB columns a word
Specification, section Release 1.7 wide derivative, parts 3 and 4. Word w
holds column 2w in bits 127:0 and column 2w+1 in bits 255:128. recon_ls_wide
(new, column interface: 9-bit column address, 128-bit data, last) keeps an
even column's write in a 128-bit pending register and writes it with the odd
column's in one access; the row's last column, when even, is written alone
into both halves. Reads take the word and select the half by column bit 0,
registered at the edge at which the macro takes the address: no added
station, so ls_read_latency and intra4_turnaround keep their bounds.
recon_sram_256x256 (new) is the macro wrapper, with release 1.4's access
clock gate (enable ce | ce_q, test enable scan_en). recon_rec and recon_lf
mark the write of the row's last column (yi_last, ci_last, yf_last,
cf_last). u_ls_yi, u_ls_ci, u_ls_yf0 to 3 and u_ls_cf0 to 3 keep their names;
the macro wrapper in each is u_macro, the macro in it u_macro. The unused
recon_sram_256x128 goes.

--- a/recon.sv
+++ b/recon.sv
@@ -229,11 +229,13 @@
   // Intra line stores
   logic yi_ce;
   logic yi_we;
+  logic yi_last;
   logic [8:0] yi_addr;
   logic [127:0] yi_wdata;
   logic [127:0] yi_rdata;
   logic ci_ce;
   logic ci_we;
+  logic ci_last;
   logic [8:0] ci_addr;
   logic [127:0] ci_wdata;
   logic [127:0] ci_rdata;
@@ -241,11 +243,13 @@
   // Filter line stores
   logic [3:0] yf_ce;
   logic [3:0] yf_we;
+  logic yf_last;
   logic [8:0] yf_addr;
   logic [3:0][127:0] yf_wdata;
   logic [3:0][127:0] yf_rdata;
   logic [3:0] cf_ce;
   logic [3:0] cf_we;
+  logic cf_last;
   logic [8:0] cf_addr;
   logic [3:0][127:0] cf_wdata;
   logic [3:0][127:0] cf_rdata;
@@ -622,11 +626,13 @@
     .mbbr_wdata(rec_mbbr_wdata),
     .yi_ce(yi_ce),
     .yi_we(yi_we),
+    .yi_last(yi_last),
     .yi_addr(yi_addr),
     .yi_wdata(yi_wdata),
     .yi_rdata(yi_rdata),
     .ci_ce(ci_ce),
     .ci_we(ci_we),
+    .ci_last(ci_last),
     .ci_addr(ci_addr),
     .ci_wdata(ci_wdata),
     .ci_rdata(ci_rdata)
@@ -646,11 +652,13 @@
     .mbbr_rdata(mbbr_rdata),
     .yf_ce(yf_ce),
     .yf_we(yf_we),
+    .yf_last(yf_last),
     .yf_addr(yf_addr),
     .yf_wdata(yf_wdata),
     .yf_rdata(yf_rdata),
     .cf_ce(cf_ce),
     .cf_we(cf_we),
+    .cf_last(cf_last),
     .cf_addr(cf_addr),
     .cf_wdata(cf_wdata),
     .cf_rdata(cf_rdata),
@@ -757,35 +765,39 @@
   );
 
   // Intra line stores
-  recon_sram_256x128 u_ls_yi (
+  // Release 1.7: every line store holds two MB columns a word of a 256x256
+  // macro (recon_ls_wide), for frames up to 512 MB columns wide.
+  recon_ls_wide u_ls_yi (
     .clk(clk),
     .test_enable(scan_en),
     .ce(yi_ce),
     .we(yi_we),
-    .addr(yi_addr[7:0]),
+    .last(yi_last),
+    .addr(yi_addr),
     .wdata(yi_wdata),
     .rdata(yi_rdata)
   );
 
-  recon_sram_256x128 u_ls_ci (
+  recon_ls_wide u_ls_ci (
     .clk(clk),
     .test_enable(scan_en),
     .ce(ci_ce),
     .we(ci_we),
-    .addr(ci_addr[7:0]),
+    .last(ci_last),
+    .addr(ci_addr),
     .wdata(ci_wdata),
     .rdata(ci_rdata)
   );
 
   // Filter line stores
-  recon_sram_256x128 u_ls_yf0 (.clk(clk), .test_enable(scan_en), .ce(yf_ce[0]), .we(yf_we[0]), .addr(yf_addr[7:0]), .wdata(yf_wdata[0]), .rdata(yf_rdata[0]));
-  recon_sram_256x128 u_ls_yf1 (.clk(clk), .test_enable(scan_en), .ce(yf_ce[1]), .we(yf_we[1]), .addr(yf_addr[7:0]), .wdata(yf_wdata[1]), .rdata(yf_rdata[1]));
-  recon_sram_256x128 u_ls_yf2 (.clk(clk), .test_enable(scan_en), .ce(yf_ce[2]), .we(yf_we[2]), .addr(yf_addr[7:0]), .wdata(yf_wdata[2]), .rdata(yf_rdata[2]));
-  recon_sram_256x128 u_ls_yf3 (.clk(clk), .test_enable(scan_en), .ce(yf_ce[3]), .we(yf_we[3]), .addr(yf_addr[7:0]), .wdata(yf_wdata[3]), .rdata(yf_rdata[3]));
-  recon_sram_256x128 u_ls_cf0 (.clk(clk), .test_enable(scan_en), .ce(cf_ce[0]), .we(cf_we[0]), .addr(cf_addr[7:0]), .wdata(cf_wdata[0]), .rdata(cf_rdata[0]));
-  recon_sram_256x128 u_ls_cf1 (.clk(clk), .test_enable(scan_en), .ce(cf_ce[1]), .we(cf_we[1]), .addr(cf_addr[7:0]), .wdata(cf_wdata[1]), .rdata(cf_rdata[1]));
-  recon_sram_256x128 u_ls_cf2 (.clk(clk), .test_enable(scan_en), .ce(cf_ce[2]), .we(cf_we[2]), .addr(cf_addr[7:0]), .wdata(cf_wdata[2]), .rdata(cf_rdata[2]));
-  recon_sram_256x128 u_ls_cf3 (.clk(clk), .test_enable(scan_en), .ce(cf_ce[3]), .we(cf_we[3]), .addr(cf_addr[7:0]), .wdata(cf_wdata[3]), .rdata(cf_rdata[3]));
+  recon_ls_wide u_ls_yf0 (.clk(clk), .test_enable(scan_en), .ce(yf_ce[0]), .we(yf_we[0]), .last(yf_last), .addr(yf_addr), .wdata(yf_wdata[0]), .rdata(yf_rdata[0]));
+  recon_ls_wide u_ls_yf1 (.clk(clk), .test_enable(scan_en), .ce(yf_ce[1]), .we(yf_we[1]), .last(yf_last), .addr(yf_addr), .wdata(yf_wdata[1]), .rdata(yf_rdata[1]));
+  recon_ls_wide u_ls_yf2 (.clk(clk), .test_enable(scan_en), .ce(yf_ce[2]), .we(yf_we[2]), .last(yf_last), .addr(yf_addr), .wdata(yf_wdata[2]), .rdata(yf_rdata[2]));
+  recon_ls_wide u_ls_yf3 (.clk(clk), .test_enable(scan_en), .ce(yf_ce[3]), .we(yf_we[3]), .last(yf_last), .addr(yf_addr), .wdata(yf_wdata[3]), .rdata(yf_rdata[3]));
+  recon_ls_wide u_ls_cf0 (.clk(clk), .test_enable(scan_en), .ce(cf_ce[0]), .we(cf_we[0]), .last(cf_last), .addr(cf_addr), .wdata(cf_wdata[0]), .rdata(cf_rdata[0]));
+  recon_ls_wide u_ls_cf1 (.clk(clk), .test_enable(scan_en), .ce(cf_ce[1]), .we(cf_we[1]), .last(cf_last), .addr(cf_addr), .wdata(cf_wdata[1]), .rdata(cf_rdata[1]));
+  recon_ls_wide u_ls_cf2 (.clk(clk), .test_enable(scan_en), .ce(cf_ce[2]), .we(cf_we[2]), .last(cf_last), .addr(cf_addr), .wdata(cf_wdata[2]), .rdata(cf_rdata[2]));
+  recon_ls_wide u_ls_cf3 (.clk(clk), .test_enable(scan_en), .ce(cf_ce[3]), .we(cf_we[3]), .last(cf_last), .addr(cf_addr), .wdata(cf_wdata[3]), .rdata(cf_rdata[3]));
 
   // Reconstructed MB buffer, writer first
   // The reader's grant is the absence of a write in the same cycle.
--- a/recon_lf.sv
+++ b/recon_lf.sv
@@ -27,6 +27,7 @@
   // Luma filter line stores
   output logic [3:0] yf_ce,
   output logic [3:0] yf_we,
+  output logic yf_last,
   output logic [8:0] yf_addr,
   output logic [3:0][127:0] yf_wdata,
   input  logic [3:0][127:0] yf_rdata,
@@ -34,6 +35,7 @@
   // Chroma filter line stores
   output logic [3:0] cf_ce,
   output logic [3:0] cf_we,
+  output logic cf_last,
   output logic [8:0] cf_addr,
   output logic [3:0][127:0] cf_wdata,
   input  logic [3:0][127:0] cf_rdata
@@ -448,10 +450,14 @@
 
   logic [8:0] store_address;
   assign store_address = (flushing | store_read) ? mb.mb_x : mb.mb_x - 9'd1;
+  // Release 1.7: the flush writes the row's last column, which the stores
+  // write alone when it is even (yf_last, cf_last)
   always_ff @(posedge clk) begin
     if (word_take | store_read) begin
       yf_addr <= store_address;
       cf_addr <= store_address;
+      yf_last <= flushing;
+      cf_last <= flushing;
     end
   end
 
--- /dev/null
+++ b/recon_ls_wide.sv
@@ -0,0 +1,64 @@
+// Line store of one MB column a 128-bit word, on a 256x256 macro
+// Release 1.7: word w of the macro holds MB columns 2w (bits 127:0) and 2w+1
+// (bits 255:128), each half in release 1.6's layout of its column. The macro
+// has no write mask, so an even column's write waits in pending_q and the odd
+// column's write takes both halves in one access. The last column of a row,
+// when even, is written alone at once into both halves (last high), so no
+// half holds stale data after a row. A waiting column is of the current MB
+// row and is never read: every read wants the row above. A read takes the
+// whole word; bit 0 of the column, taken at the edge at which the macro takes
+// the address, selects the half. The read keeps release 1.6's stations: the
+// address register launches at edge n, the macro takes it at n+1, and the
+// reader's input register captures the selected half at n+2.
+module recon_ls_wide (
+  input  logic clk,
+  input  logic test_enable,
+  input  logic ce,
+  input  logic we,
+  // The column is the last of its row
+  input  logic last,
+  input  logic [8:0] addr,
+  input  logic [127:0] wdata,
+  output logic [127:0] rdata
+);
+
+  logic wait_even;
+  logic macro_ce;
+  logic [255:0] macro_wdata;
+  logic [255:0] macro_rdata;
+  logic [127:0] pending_q;
+  logic half_q;
+
+  // An even column that is not the row's last waits for its odd neighbour
+  assign wait_even = we & ~addr[0] & ~last;
+  assign macro_ce = ce & ~wait_even;
+
+  always_ff @(posedge clk) begin
+    if (ce & wait_even) begin
+      pending_q <= wdata;
+    end
+  end
+
+  // Odd column with the waiting even one, or the lone last column twice
+  assign macro_wdata = addr[0] ? {wdata, pending_q} : {wdata, wdata};
+
+  // The half of the word that the read wants
+  always_ff @(posedge clk) begin
+    if (ce) begin
+      half_q <= addr[0];
+    end
+  end
+
+  assign rdata = half_q ? macro_rdata[255:128] : macro_rdata[127:0];
+
+  recon_sram_256x256 u_macro (
+    .clk(clk),
+    .test_enable(test_enable),
+    .ce(macro_ce),
+    .we(we),
+    .addr(addr[8:1]),
+    .wdata(macro_wdata),
+    .rdata(macro_rdata)
+  );
+
+endmodule
--- a/recon_rec.sv
+++ b/recon_rec.sv
@@ -31,6 +31,7 @@
   // Unfiltered luma line store
   output logic         yi_ce,
   output logic         yi_we,
+  output logic         yi_last,
   output logic [8:0]   yi_addr,
   output logic [127:0] yi_wdata,
   input  logic [127:0] yi_rdata,
@@ -38,6 +39,7 @@
   // Unfiltered chroma line store
   output logic         ci_ce,
   output logic         ci_we,
+  output logic         ci_last,
   output logic [8:0]   ci_addr,
   output logic [127:0] ci_wdata,
   input  logic [127:0] ci_rdata
@@ -372,15 +374,18 @@
 
   // Read and write the luma line store
   // Word mb_x is read before this MB writes it. Row 15 leaves with the last
-  // luma word, which holds rows 14 and 15.
+  // luma word, which holds rows 14 and 15. Release 1.7: the write of the
+  // row's last column is marked (yi_last), so that the store writes it alone.
   always_ff @(posedge clk) begin
     if (rst) begin
       yi_ce <= 1'b0;
       yi_we <= 1'b0;
+      yi_last <= 1'b0;
       yi_addr <= 9'd0;
     end else if (start) begin
       yi_ce <= !edge_top;
       yi_we <= 1'b0;
+      yi_last <= 1'b0;
       yi_addr <= mb.mb_x;
     end else if (prep == 4'd1) begin
       yi_ce <= !edge_top && !edge_last;
@@ -388,10 +393,12 @@
     end else if (luma_word && r_row == 2'd3) begin
       yi_ce <= 1'b1;
       yi_we <= 1'b1;
+      yi_last <= edge_last;
       yi_addr <= mb.mb_x;
     end else begin
       yi_ce <= 1'b0;
       yi_we <= 1'b0;
+      yi_last <= 1'b0;
     end
   end
 
@@ -412,6 +419,7 @@
   assign ci_ce = ci_read || ci_we;
   assign ci_we = chroma_word && r_block[2:0] == 3'd7;
   assign ci_addr = mb.mb_x;
+  assign ci_last = edge_last;
   assign ci_wdata = {chroma_pair[31:24], u_bottom};
 
   // Keep the above-left pixels for the next MB
--- a/recon_sram_256x128.sv
+++ /dev/null
@@ -1,43 +0,0 @@
-// SRAM wrapper, 256x128
-// Release 1.4: the macro's clock passes through a clock gate. The gate opens
-// for each cycle with an access and for the one cycle after it. That extra
-// edge, taken with ce low, makes the macro's read data unknown one cycle
-// after the last access, as with a free-running clock, so the macro behaves
-// at its pins, cycle for cycle, as in release 1.3. In scan shift the gate
-// is open (test_enable).
-module recon_sram_256x128 (
-  input  logic clk,
-  input  logic test_enable,
-  input  logic ce,
-  input  logic we,
-  input  logic [7:0] addr,
-  input  logic [127:0] wdata,
-  output logic [127:0] rdata
-);
-
-  logic ce_q;
-  logic clk_macro;
-
-  // An access in the cycle before
-  always_ff @(posedge clk) begin
-    ce_q <= ce;
-  end
-
-  // The macro's clock: open for an access and the cycle after it
-  recon_icg u_icg (
-    .clk(clk),
-    .enable(ce | ce_q),
-    .test_enable(test_enable),
-    .clk_gated(clk_macro)
-  );
-
-  fakeram_256x128 u_macro (
-    .clk(clk_macro),
-    .ce_in(ce),
-    .we_in(we),
-    .addr_in(addr),
-    .wd_in(wdata),
-    .rd_out(rdata)
-  );
-
-endmodule
--- /dev/null
+++ b/recon_sram_256x256.sv
@@ -0,0 +1,44 @@
+// SRAM wrapper, 256x256
+// Release 1.7: the macro of the line stores, two MB columns a word; its
+// column interface is recon_ls_wide. As in the other wrappers since release
+// 1.4, the macro's clock passes through a clock gate. The gate opens for each
+// cycle with an access and for the one cycle after it. That extra edge, taken
+// with ce low, makes the macro's read data unknown one cycle after the last
+// access, as with a free-running clock. In scan shift the gate is open
+// (test_enable).
+module recon_sram_256x256 (
+  input  logic clk,
+  input  logic test_enable,
+  input  logic ce,
+  input  logic we,
+  input  logic [7:0] addr,
+  input  logic [255:0] wdata,
+  output logic [255:0] rdata
+);
+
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
+    .clk(clk),
+    .enable(ce | ce_q),
+    .test_enable(test_enable),
+    .clk_gated(clk_macro)
+  );
+
+  fakeram7_256x256 u_macro (
+    .clk(clk_macro),
+    .ce_in(ce),
+    .we_in(we),
+    .addr_in(addr),
+    .wd_in(wdata),
+    .rd_out(rdata)
+  );
+
+endmodule
