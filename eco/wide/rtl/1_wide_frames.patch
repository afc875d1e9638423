Release 1.7: frames up to 512 MB columns and 512 MB rows
Specification, section Release 1.7 wide derivative, parts 1 and 2. Frame
beat 0 bits 28, 27 and 26, reserved before, give the top bits of
mb_cols_minus1, mb_rows_minus1 and y_stride (14 bits); uv_stride stays 13
bits. Every counter, register, field and address that holds an MB column or
row grows from 8 to 9 bits: mb_t.mb_x and mb_y, frame_t, the sequencer's
position, next position and error position, the ingress error position, the
egress tile header (bit 27 column bit 8, bit 28 row bit 8), ERROR_POS (bit 19
column bit 8, bit 20 row bit 8), the line-store column addresses of recon_rec
and recon_lf, and the reference fetch's window origin, plane limits, 9-bit
plane stride, row clamp and address product (the product starts from stride
bit 8 times the row, so the multiply keeps its four cycles). A release 1.6
stream has 0 in every added bit and decodes bit for bit as before. The line
stores keep their 256x128 macros here (column bits 7 to 0); patch 2 replaces
them.

--- a/recon.sv
+++ b/recon.sv
@@ -115,16 +115,16 @@
   logic frame_load;
   logic pipe_empty;
   logic ingress_start;
-  logic [7:0] s0_mb_x;
-  logic [7:0] s0_mb_y;
+  logic [8:0] s0_mb_x;
+  logic [8:0] s0_mb_y;
   logic s0_slot;
   logic s0_last;
   logic ingress_busy;
   logic hdr_valid;
   mb_t ingress_mb;
   logic ingress_error;
-  logic [7:0] ingress_error_mb_x;
-  logic [7:0] ingress_error_mb_y;
+  logic [8:0] ingress_error_mb_x;
+  logic [8:0] ingress_error_mb_y;
   logic ingress_stall;
   logic refetch_start;
   logic refetch_split_start;
@@ -229,24 +229,24 @@
   // Intra line stores
   logic yi_ce;
   logic yi_we;
-  logic [7:0] yi_addr;
+  logic [8:0] yi_addr;
   logic [127:0] yi_wdata;
   logic [127:0] yi_rdata;
   logic ci_ce;
   logic ci_we;
-  logic [7:0] ci_addr;
+  logic [8:0] ci_addr;
   logic [127:0] ci_wdata;
   logic [127:0] ci_rdata;
 
   // Filter line stores
   logic [3:0] yf_ce;
   logic [3:0] yf_we;
-  logic [7:0] yf_addr;
+  logic [8:0] yf_addr;
   logic [3:0][127:0] yf_wdata;
   logic [3:0][127:0] yf_rdata;
   logic [3:0] cf_ce;
   logic [3:0] cf_we;
-  logic [7:0] cf_addr;
+  logic [8:0] cf_addr;
   logic [3:0][127:0] cf_wdata;
   logic [3:0][127:0] cf_rdata;
 
@@ -762,7 +762,7 @@
     .test_enable(scan_en),
     .ce(yi_ce),
     .we(yi_we),
-    .addr(yi_addr),
+    .addr(yi_addr[7:0]),
     .wdata(yi_wdata),
     .rdata(yi_rdata)
   );
@@ -772,20 +772,20 @@
     .test_enable(scan_en),
     .ce(ci_ce),
     .we(ci_we),
-    .addr(ci_addr),
+    .addr(ci_addr[7:0]),
     .wdata(ci_wdata),
     .rdata(ci_rdata)
   );
 
   // Filter line stores
-  recon_sram_256x128 u_ls_yf0 (.clk(clk), .test_enable(scan_en), .ce(yf_ce[0]), .we(yf_we[0]), .addr(yf_addr), .wdata(yf_wdata[0]), .rdata(yf_rdata[0]));
-  recon_sram_256x128 u_ls_yf1 (.clk(clk), .test_enable(scan_en), .ce(yf_ce[1]), .we(yf_we[1]), .addr(yf_addr), .wdata(yf_wdata[1]), .rdata(yf_rdata[1]));
-  recon_sram_256x128 u_ls_yf2 (.clk(clk), .test_enable(scan_en), .ce(yf_ce[2]), .we(yf_we[2]), .addr(yf_addr), .wdata(yf_wdata[2]), .rdata(yf_rdata[2]));
-  recon_sram_256x128 u_ls_yf3 (.clk(clk), .test_enable(scan_en), .ce(yf_ce[3]), .we(yf_we[3]), .addr(yf_addr), .wdata(yf_wdata[3]), .rdata(yf_rdata[3]));
-  recon_sram_256x128 u_ls_cf0 (.clk(clk), .test_enable(scan_en), .ce(cf_ce[0]), .we(cf_we[0]), .addr(cf_addr), .wdata(cf_wdata[0]), .rdata(cf_rdata[0]));
-  recon_sram_256x128 u_ls_cf1 (.clk(clk), .test_enable(scan_en), .ce(cf_ce[1]), .we(cf_we[1]), .addr(cf_addr), .wdata(cf_wdata[1]), .rdata(cf_rdata[1]));
-  recon_sram_256x128 u_ls_cf2 (.clk(clk), .test_enable(scan_en), .ce(cf_ce[2]), .we(cf_we[2]), .addr(cf_addr), .wdata(cf_wdata[2]), .rdata(cf_rdata[2]));
-  recon_sram_256x128 u_ls_cf3 (.clk(clk), .test_enable(scan_en), .ce(cf_ce[3]), .we(cf_we[3]), .addr(cf_addr), .wdata(cf_wdata[3]), .rdata(cf_rdata[3]));
+  recon_sram_256x128 u_ls_yf0 (.clk(clk), .test_enable(scan_en), .ce(yf_ce[0]), .we(yf_we[0]), .addr(yf_addr[7:0]), .wdata(yf_wdata[0]), .rdata(yf_rdata[0]));
+  recon_sram_256x128 u_ls_yf1 (.clk(clk), .test_enable(scan_en), .ce(yf_ce[1]), .we(yf_we[1]), .addr(yf_addr[7:0]), .wdata(yf_wdata[1]), .rdata(yf_rdata[1]));
+  recon_sram_256x128 u_ls_yf2 (.clk(clk), .test_enable(scan_en), .ce(yf_ce[2]), .we(yf_we[2]), .addr(yf_addr[7:0]), .wdata(yf_wdata[2]), .rdata(yf_rdata[2]));
+  recon_sram_256x128 u_ls_yf3 (.clk(clk), .test_enable(scan_en), .ce(yf_ce[3]), .we(yf_we[3]), .addr(yf_addr[7:0]), .wdata(yf_wdata[3]), .rdata(yf_rdata[3]));
+  recon_sram_256x128 u_ls_cf0 (.clk(clk), .test_enable(scan_en), .ce(cf_ce[0]), .we(cf_we[0]), .addr(cf_addr[7:0]), .wdata(cf_wdata[0]), .rdata(cf_rdata[0]));
+  recon_sram_256x128 u_ls_cf1 (.clk(clk), .test_enable(scan_en), .ce(cf_ce[1]), .we(cf_we[1]), .addr(cf_addr[7:0]), .wdata(cf_wdata[1]), .rdata(cf_rdata[1]));
+  recon_sram_256x128 u_ls_cf2 (.clk(clk), .test_enable(scan_en), .ce(cf_ce[2]), .we(cf_we[2]), .addr(cf_addr[7:0]), .wdata(cf_wdata[2]), .rdata(cf_rdata[2]));
+  recon_sram_256x128 u_ls_cf3 (.clk(clk), .test_enable(scan_en), .ce(cf_ce[3]), .we(cf_we[3]), .addr(cf_addr[7:0]), .wdata(cf_wdata[3]), .rdata(cf_rdata[3]));
 
   // Reconstructed MB buffer, writer first
   // The reader's grant is the absence of a write in the same cycle.
--- a/recon_egress.sv
+++ b/recon_egress.sv
@@ -64,12 +64,12 @@
   logic issue;
 
   // Choose the tiles of this MB
-  assign has_tile_a = (mb.mb_x != 8'd0);
+  assign has_tile_a = (mb.mb_x != 9'd0);
   assign has_tile_b = (mb.mb_x == frame.mb_cols_minus1);
 
   // Size the tile by its row
-  assign single_row = (frame.mb_rows_minus1 == 8'd0);
-  assign first_row = (mb.mb_y == 8'd0);
+  assign single_row = (frame.mb_rows_minus1 == 9'd0);
+  assign first_row = (mb.mb_y == 9'd0);
   assign last_row = (mb.mb_y == frame.mb_rows_minus1);
   assign last_tile = tile_b_q & last_row;
 
@@ -94,15 +94,21 @@
   end
 
   // Build the header beat
+  // Release 1.7: bits 28 and 27, 0 before, hold the top bits of the row and
+  // the column
+  logic [8:0] tile_x;
+  assign tile_x = tile_b_q ? mb.mb_x : mb.mb_x - 9'd1;
   assign header = {
     chroma_rows,
     luma_rows,
-    5'd0,
+    3'd0,
+    mb.mb_y[8],
+    tile_x[8],
     last_tile,
     last_row,
     first_row,
-    mb.mb_y,
-    tile_b_q ? mb.mb_x : mb.mb_x - 8'd1,
+    mb.mb_y[7:0],
+    tile_x[7:0],
     5'd0,
     frame.stream_id
   };
--- a/recon_ingress.sv
+++ b/recon_ingress.sv
@@ -17,8 +17,8 @@
 
   // Macroblock hand-off
   input  logic start,
-  input  logic [7:0] mb_x,
-  input  logic [7:0] mb_y,
+  input  logic [8:0] mb_x,
+  input  logic [8:0] mb_y,
   input  logic slot,
   input  logic last_in_frame,
   output logic busy,
@@ -37,8 +37,8 @@
 
   // Errors and stalls
   output logic error,
-  output logic [7:0] error_mb_x,
-  output logic [7:0] error_mb_y,
+  output logic [8:0] error_mb_x,
+  output logic [8:0] error_mb_y,
   output logic stall_ent
 );
 
@@ -273,9 +273,11 @@
       frame.segmentation_enabled <= in_data[105];
       frame.segment_abs <= in_data[104];
       frame.mode_ref_lf_delta_enabled <= in_data[103];
-      frame.mb_cols_minus1 <= in_data[102:95];
-      frame.mb_rows_minus1 <= in_data[94:87];
-      frame.y_stride <= in_data[86:74];
+      // Release 1.7: bits 28, 27 and 26, reserved before, extend the width,
+      // the height and the luma stride by a top bit each
+      frame.mb_cols_minus1 <= {in_data[28], in_data[102:95]};
+      frame.mb_rows_minus1 <= {in_data[27], in_data[94:87]};
+      frame.y_stride <= {in_data[26], in_data[86:74]};
       frame.uv_stride <= in_data[73:61];
       frame.base_q_index <= in_data[60:54];
       frame.y1dc_delta <= in_data[53:49];
@@ -307,8 +309,8 @@
   // Latch the position at start
   always_ff @(posedge clk) begin
     if (rst) begin
-      mb.mb_x <= 8'd0;
-      mb.mb_y <= 8'd0;
+      mb.mb_x <= 9'd0;
+      mb.mb_y <= 9'd0;
     end else if (state == IDLE && start) begin
       mb.mb_x <= mb_x;
       mb.mb_y <= mb_y;
@@ -320,7 +322,7 @@
 
   always_ff @(posedge clk) begin
     if (state == IDLE && start) begin
-      mb.first_in_frame <= (mb_x == 8'd0) && (mb_y == 8'd0);
+      mb.first_in_frame <= (mb_x == 9'd0) && (mb_y == 9'd0);
       mb.last_in_frame <= last_in_frame;
       mb.slot <= slot;
       last_mb <= last_in_frame;
--- a/recon_lf.sv
+++ b/recon_lf.sv
@@ -27,14 +27,14 @@
   // Luma filter line stores
   output logic [3:0] yf_ce,
   output logic [3:0] yf_we,
-  output logic [7:0] yf_addr,
+  output logic [8:0] yf_addr,
   output logic [3:0][127:0] yf_wdata,
   input  logic [3:0][127:0] yf_rdata,
 
   // Chroma filter line stores
   output logic [3:0] cf_ce,
   output logic [3:0] cf_we,
-  output logic [7:0] cf_addr,
+  output logic [8:0] cf_addr,
   output logic [3:0][127:0] cf_wdata,
   input  logic [3:0][127:0] cf_rdata
 );
@@ -64,8 +64,8 @@
   logic top_row;
   logic last_col;
   logic last_row;
-  assign left_col = mb.mb_x == 8'd0;
-  assign top_row = mb.mb_y == 8'd0;
+  assign left_col = mb.mb_x == 9'd0;
+  assign top_row = mb.mb_y == 9'd0;
   assign last_col = mb.mb_x == frame.mb_cols_minus1;
   assign last_row = mb.mb_y == frame.mb_rows_minus1;
 
@@ -446,8 +446,8 @@
   end
   assign mbbf_we = mbbf_ce;
 
-  logic [7:0] store_address;
-  assign store_address = (flushing | store_read) ? mb.mb_x : mb.mb_x - 8'd1;
+  logic [8:0] store_address;
+  assign store_address = (flushing | store_read) ? mb.mb_x : mb.mb_x - 9'd1;
   always_ff @(posedge clk) begin
     if (word_take | store_read) begin
       yf_addr <= store_address;
--- a/recon_pkg.sv
+++ b/recon_pkg.sv
@@ -46,9 +46,9 @@
     logic segmentation_enabled;
     logic segment_abs;
     logic mode_ref_lf_delta_enabled;
-    logic [7:0] mb_cols_minus1;
-    logic [7:0] mb_rows_minus1;
-    logic [12:0] y_stride;
+    logic [8:0] mb_cols_minus1;
+    logic [8:0] mb_rows_minus1;
+    logic [13:0] y_stride;
     logic [12:0] uv_stride;
     logic [6:0] base_q_index;
     logic signed [4:0] y1dc_delta;
@@ -74,8 +74,8 @@
 
   // Macroblock descriptor
   typedef struct packed {
-    logic [7:0] mb_x;
-    logic [7:0] mb_y;
+    logic [8:0] mb_x;
+    logic [8:0] mb_y;
     logic first_in_frame;
     logic last_in_frame;
     logic slot;
--- a/recon_rec.sv
+++ b/recon_rec.sv
@@ -31,14 +31,14 @@
   // Unfiltered luma line store
   output logic         yi_ce,
   output logic         yi_we,
-  output logic [7:0]   yi_addr,
+  output logic [8:0]   yi_addr,
   output logic [127:0] yi_wdata,
   input  logic [127:0] yi_rdata,
 
   // Unfiltered chroma line store
   output logic         ci_ce,
   output logic         ci_we,
-  output logic [7:0]   ci_addr,
+  output logic [8:0]   ci_addr,
   output logic [127:0] ci_wdata,
   input  logic [127:0] ci_rdata
 );
@@ -56,8 +56,8 @@
 
   assign inter = is_inter(mb.ymode);
   assign bpred = mb.ymode == MODE_B;
-  assign edge_top = mb.mb_y == 8'd0;
-  assign edge_left = mb.mb_x == 8'd0;
+  assign edge_top = mb.mb_y == 9'd0;
+  assign edge_left = mb.mb_x == 9'd0;
   assign edge_last = mb.mb_x == frame.mb_cols_minus1;
 
   // Count the preparation steps
@@ -377,14 +377,14 @@
     if (rst) begin
       yi_ce <= 1'b0;
       yi_we <= 1'b0;
-      yi_addr <= 8'd0;
+      yi_addr <= 9'd0;
     end else if (start) begin
       yi_ce <= !edge_top;
       yi_we <= 1'b0;
       yi_addr <= mb.mb_x;
     end else if (prep == 4'd1) begin
       yi_ce <= !edge_top && !edge_last;
-      yi_addr <= mb.mb_x + 8'd1;
+      yi_addr <= mb.mb_x + 9'd1;
     end else if (luma_word && r_row == 2'd3) begin
       yi_ce <= 1'b1;
       yi_we <= 1'b1;
--- a/recon_refetch.sv
+++ b/recon_refetch.sv
@@ -94,11 +94,11 @@
   logic signed [13:0] vector_col;
   logic signed [14:0] origin_x;
   logic signed [14:0] origin_y;
-  logic [6:0] first_word_x;
-  logic [11:0] last_x;
-  logic [11:0] clamped_y;
-  logic [13:0] clamped_y3;
-  logic [19:0] product;
+  logic [7:0] first_word_x;
+  logic [12:0] last_x;
+  logic [12:0] clamped_y;
+  logic [14:0] clamped_y3;
+  logic [21:0] product;
   logic plan_two;
   logic [5:0] plan_shift;
   logic [4:0] plan_last;
@@ -113,8 +113,8 @@
   logic [1:0] window_plane;
   logic window_chroma;
   logic chroma_split;
-  logic [11:0] window_bx;
-  logic [11:0] window_by;
+  logic [12:0] window_bx;
+  logic [12:0] window_by;
   logic [4:0] window_width_m1;
   logic [4:0] window_rows;
   logic [1:0] window_dest;
@@ -122,9 +122,9 @@
   logic window_last;
   logic [3:0] vector_index;
   mv_t sum_vector;
-  logic [11:0] plane_xmax;
-  logic [11:0] plane_ymax;
-  logic [7:0] plane_stride;
+  logic [12:0] plane_xmax;
+  logic [12:0] plane_ymax;
+  logic [8:0] plane_stride;
   logic [34:0] plane_base;
   logic signed [16:0] twice_row;
   logic signed [16:0] twice_col;
@@ -135,7 +135,7 @@
   logic signed [15:0] last_offset_wide;
   logic signed [15:0] last_span;
   logic [1:0] multiplier_bits;
-  logic [19:0] partial;
+  logic [21:0] partial;
 
   // Hand-off slot
   logic hand_valid;
@@ -150,8 +150,8 @@
   logic hand_group_end;
   logic hand_split;
   logic signed [14:0] hand_y;
-  logic [11:0] hand_ymax;
-  logic [7:0] hand_stride;
+  logic [12:0] hand_ymax;
+  logic [8:0] hand_stride;
   logic hand_gate;
   logic hand_take;
 
@@ -162,8 +162,8 @@
   logic issue_second;
   logic [4:0] issue_rows;
   logic signed [14:0] issue_y;
-  logic [11:0] issue_ymax;
-  logic [7:0] issue_stride;
+  logic [12:0] issue_ymax;
+  logic [8:0] issue_stride;
   logic issue_cross;
   logic issue_push;
   logic issue_row_done;
@@ -274,11 +274,11 @@
       window_by = {1'b0, descriptor.mb_y, 3'd0};
     end
     if (plan_split && !window_chroma) begin
-      window_bx = window_bx + {8'd0, window_index, 2'd0};
-      window_by = window_by + {7'd0, window_group, 2'd0};
+      window_bx = window_bx + {9'd0, window_index, 2'd0};
+      window_by = window_by + {8'd0, window_group, 2'd0};
     end else if (plan_split) begin
-      window_bx = window_bx + {9'd0, window_index[0], 2'd0};
-      window_by = window_by + {9'd0, window_index[1], 2'd0};
+      window_bx = window_bx + {10'd0, window_index[0], 2'd0};
+      window_by = window_by + {10'd0, window_index[1], 2'd0};
     end
     if (plan_split) begin
       window_width_m1 = 5'd8;
@@ -322,11 +322,11 @@
     if (window_chroma) begin
       plane_xmax = {1'b0, frame.mb_cols_minus1, 3'h7};
       plane_ymax = {1'b0, frame.mb_rows_minus1, 3'h7};
-      plane_stride = frame.uv_stride[12:5];
+      plane_stride = {1'b0, frame.uv_stride[12:5]};
     end else begin
       plane_xmax = {frame.mb_cols_minus1, 4'hf};
       plane_ymax = {frame.mb_rows_minus1, 4'hf};
-      plane_stride = frame.y_stride[12:5];
+      plane_stride = frame.y_stride[13:5];
     end
     // Bases of last, golden and altref at index 0, 1 and 2
     case ({window_plane, descriptor.ref_frame})
@@ -363,6 +363,8 @@
   end
 
   // Multiply two stride bits a step
+  // Release 1.7: the product starts from stride bit 8 times the row (PLAN_ALIGN),
+  // so the four steps take bits 7 to 0 as before, in as many cycles.
   always_comb begin
     case (plan_count)
       2'd0: multiplier_bits = plane_stride[7:6];
@@ -371,9 +373,9 @@
       default: multiplier_bits = plane_stride[1:0];
     endcase
     case (multiplier_bits)
-      2'd1: partial = {8'd0, clamped_y};
-      2'd2: partial = {7'd0, clamped_y, 1'b0};
-      2'd3: partial = {6'd0, clamped_y3};
+      2'd1: partial = {9'd0, clamped_y};
+      2'd2: partial = {8'd0, clamped_y, 1'b0};
+      2'd3: partial = {7'd0, clamped_y3};
       default: partial = '0;
     endcase
   end
@@ -439,38 +441,38 @@
             if (origin_x < 0) begin
               first_word_x <= '0;
             end else if (origin_x > 15'(plane_xmax)) begin
-              first_word_x <= plane_xmax[11:5];
+              first_word_x <= plane_xmax[12:5];
             end else begin
-              first_word_x <= origin_x[11:5];
+              first_word_x <= origin_x[12:5];
             end
             if (end_x < 0) begin
               last_x <= '0;
             end else if (end_x > 15'(plane_xmax)) begin
               last_x <= plane_xmax;
             end else begin
-              last_x <= end_x[11:0];
+              last_x <= end_x[12:0];
             end
             if (origin_y < 0) begin
               clamped_y <= '0;
             end else if (origin_y > 15'(plane_ymax)) begin
               clamped_y <= plane_ymax;
             end else begin
-              clamped_y <= origin_y[11:0];
+              clamped_y <= origin_y[12:0];
             end
             plan_phase <= PLAN_ALIGN;
           end
           PLAN_ALIGN: begin
-            plan_two <= (first_word_x != last_x[11:5]);
+            plan_two <= (first_word_x != last_x[12:5]);
             clamped_y3 <= {2'd0, clamped_y} + {1'b0, clamped_y, 1'b0};
             plan_phase <= PLAN_MULTIPLY;
             plan_count <= 2'd0;
-            product <= '0;
+            product <= plane_stride[8] ? {9'd0, clamped_y} : '0;
           end
           PLAN_MULTIPLY: begin
             // Align shift and last pixel use plan_two, settled one cycle ago
             plan_shift <= 6'(clamped_delta + 16'sd21);
             plan_last <= (last_span > 16'sd31) ? 5'd31 : last_span[4:0];
-            product <= {product[17:0], 2'd0} + partial;
+            product <= {product[19:0], 2'd0} + partial;
             plan_count <= plan_count + 2'd1;
             if (plan_count == 2'd3) begin
               plan_phase <= PLAN_ADDRESS;
--- a/recon_seq.sv
+++ b/recon_seq.sv
@@ -17,8 +17,8 @@
 
   // Stage S0, ingress
   output logic ingress_start,
-  output logic [7:0] s0_mb_x,
-  output logic [7:0] s0_mb_y,
+  output logic [8:0] s0_mb_x,
+  output logic [8:0] s0_mb_y,
   output logic s0_slot,
   output logic s0_last,
   input  logic ingress_busy,
@@ -26,8 +26,8 @@
   input  logic hdr_valid,
   input  mb_t ingress_mb,
   input  logic ingress_error,
-  input  logic [7:0] ingress_error_mb_x,
-  input  logic [7:0] ingress_error_mb_y,
+  input  logic [8:0] ingress_error_mb_x,
+  input  logic [8:0] ingress_error_mb_y,
   input  logic ingress_stall,
 
   // Reference fetch, S0 prefetch and S1 split groups
@@ -113,8 +113,8 @@
   logic s1_start_q;
   logic lf_start_q;
   logic egress_start_q;
-  logic [7:0] mb_x_q;
-  logic [7:0] mb_y_q;
+  logic [8:0] mb_x_q;
+  logic [8:0] mb_y_q;
   logic slot_q;
   logic last_q;
   logic clk_stage;
@@ -125,13 +125,13 @@
   logic others_idle;
   logic bubble;
   logic step;
-  logic [7:0] next_x;
-  logic [7:0] next_y;
+  logic [8:0] next_x;
+  logic [8:0] next_y;
   logic error_malformed_q;
   logic error_axi_q;
   logic error_valid_q;
-  logic [7:0] error_x_q;
-  logic [7:0] error_y_q;
+  logic [8:0] error_x_q;
+  logic [8:0] error_y_q;
   logic [2:0] error_stream_q;
   logic malformed_now;
   logic axi_now;
@@ -173,8 +173,8 @@
   assign step = advance | bubble;
 
   // Step the MB position in raster order
-  assign next_x = (first_pending_q | (mb_x_q == frame.mb_cols_minus1)) ? 8'd0 : mb_x_q + 8'd1;
-  assign next_y = first_pending_q ? 8'd0 : ((mb_x_q == frame.mb_cols_minus1) ? mb_y_q + 8'd1 : mb_y_q);
+  assign next_x = (first_pending_q | (mb_x_q == frame.mb_cols_minus1)) ? 9'd0 : mb_x_q + 9'd1;
+  assign next_y = first_pending_q ? 9'd0 : ((mb_x_q == frame.mb_cols_minus1) ? mb_y_q + 9'd1 : mb_y_q);
 
   // Track the open frame and the stages
   always_ff @(posedge clk) begin
@@ -359,7 +359,9 @@
 
   assign error_malformed = error_malformed_q;
   assign error_axi = error_axi_q;
-  assign error_pos = {error_valid_q, 12'd0, error_stream_q, error_y_q, error_x_q};
+  // Release 1.7: bits 20 and 19, which read 0 before, hold the top bits of
+  // the row and the column
+  assign error_pos = {error_valid_q, 10'd0, error_y_q[8], error_x_q[8], error_stream_q, error_y_q[7:0], error_x_q[7:0]};
   assign error_event = error_event_q;
 
   // Count cycles, tiles and stalls
