Release 1.7: the wide bench runs
The bench reads the 9-bit MB column and row and the 14-bit luma stride of the
frame header ({beat0[28], [102:95]}, {beat0[27], [94:87]}, {beat0[26],
[86:74]}), the 9-bit tile position ({hdr[27], [15:8]}, {hdr[28], [23:16]}) and
ERROR_POS bits 19 and 20 ("Eidsvoll-RECON specification", section Release 1.7
wide derivative, The header extension). A release 1.6 stream has 0 in each
added bit, so the existing runs read what they read before. Three tests are
added; each compares every tile with the vectors of model/gen_vectors.py
--release 1.7 (+vectors=tests/cases/wide):
- wide: frames 1920, 8192, 4112 and 1920 pixels wide, 3 MB rows each, then
  32 x 4320 (270 MB rows); key frames, normal and simple filters, B_PRED with
  all ten 4x4 modes in the last column; the frame switches narrow to wide and
  wide to narrow. The 1080p frames keep 3 of their 68 MB rows, for the bench's
  time.
- wideload: a 7680 x 48 inter frame of whole-MB motion with a luma stride of
  8,192 bytes; prints FIGURE wide_mb_cycles (cycles per MB from the first
  entropy beat offered to the last pixel beat, as the workload run's
  mb_cycles) and FIGURE wideload_start_ns and wideload_end_ns for power.
- widereset: the vectors of wide; rst_n falls in row 1 of the 8192-wide frame
  after column 307 is taken, and the 4112-wide frame then streams from the
  reset. With +then=widereset it follows another run from both resets.

--- tb/recon_tb.sv
+++ tb/recon_tb.sv
@@ -385,7 +385,7 @@
       taken_frame[0] = beat;
       taken_frame_known = 0;
       taken_frame_beat = 0;
-      taken_width = int'(beat[102:95]) + 1;
+      taken_width = int'({beat[28], beat[102:95]}) + 1;
       taken_mb_left = 0;
       taken_mbs_done = 0;
     end else if (beat[127:124] == 4'd1 && int'(beat[123:120]) == taken_frame_beat + 1 && taken_frame_beat < 4) begin
@@ -446,7 +446,7 @@
           default: if (luma != 16 || chroma != 8) fail($sformatf("one-row tile with %0d/%0d rows", luma, chroma));
         endcase
         tile_length = 1 + luma / 2 + chroma / 2;
-        tile_number = int'(pix_data[23:16]) * taken_width + int'(pix_data[15:8]) + 1;
+        tile_number = int'({pix_data[28], pix_data[23:16]}) * taken_width + int'({pix_data[27], pix_data[15:8]}) + 1;
         tile_beat = 0;
         in_tile = 1;
       end
@@ -720,8 +720,8 @@
       if (beat[127:120] != 8'h10) fail($sformatf("vectors: entropy beat %0d is not frame beat 0", i));
       if (frames >= FRAME_MAX) fail("vectors: too many frames");
       frame_beat[frames] = i;
-      frame_width[frames] = int'(beat[102:95]) + 1;
-      frame_height[frames] = int'(beat[94:87]) + 1;
+      frame_width[frames] = int'({beat[28], beat[102:95]}) + 1;
+      frame_height[frames] = int'({beat[27], beat[94:87]}) + 1;
       frame_key[frames] = int'(beat[116]);
       frame_stream[frames] = int'(beat[119:117]);
       frame_mb[frames] = mbs;
@@ -791,7 +791,7 @@
     rst_n = 0;
     hresetn = 0;
     test = name;
-    base = name;
+    base = stream_of(name);
     first_valid_cycle = -1;
     first_valid_ns = 0;
     mark_index = -1;
@@ -799,10 +799,15 @@
     pix_stalls = 0;
     gaps_held = 0;
     load_vectors();
-    u_axi.load_image(name);
+    u_axi.load_image(base);
     power_up();
   endtask
 
+  // The vectors of a run: widereset takes those of wide
+  function automatic string stream_of(input string name);
+    return (name == "widereset") ? "wide" : name;
+  endfunction
+
   // Check the counters and flags after a clean stream
   task automatic check_clean_end(input int mb_count, input bit exact_stalls);
     logic [31:0] data;
@@ -826,6 +831,7 @@
     logic [31:0] data;
     logic [31:0] busy_cycles;
     int waits;
+    if (test == "wide" || test == "wideload") check_wide_vectors();
     if (test == "stalls") begin
       ent_gaps = 1;
       frame_gaps = 1;
@@ -884,6 +890,93 @@
       $display("FIGURE workload_start_ns %0d", $rtoi(first_valid_ns));
       $display("FIGURE workload_end_ns %0d", $rtoi(last_pix_ns) + 1);
     end
+
+    // Release 1.7: the sustained rate on a wide frame, and its window for power
+    if (test == "wideload") begin
+      $display("FIGURE wide_mb_cycles %0d", (window + mbs - 1) / mbs);
+      $display("FIGURE wideload_start_ns %0d", $rtoi(first_valid_ns));
+      $display("FIGURE wideload_end_ns %0d", $rtoi(last_pix_ns) + 1);
+    end
+  endtask
+
+  // Release 1.7: the wide runs must hold what they are for, or fail
+  // wide: a frame of more than 256 MB columns, an odd-width one among them,
+  // and frames of at most 256 next to them; wideload: wide frames of whole-MB
+  // inter MBs alone.
+  task automatic check_wide_vectors();
+    int wide;
+    int odd;
+    int narrow;
+    wide = 0;
+    odd = 0;
+    narrow = 0;
+    for (int f = 0; f < frames; f++) begin
+      if (frame_width[f] > 256) wide = wide + 1;
+      if (frame_width[f] > 256 && frame_width[f] % 2 == 1) odd = odd + 1;
+      if (frame_width[f] <= 256) narrow = narrow + 1;
+      if (frame_height[f] < 3) fail($sformatf("vectors: frame %0d has %0d MB rows, the wide runs need 3", f, frame_height[f]));
+    end
+    if (wide == 0) fail("vectors: no frame wider than 256 MB columns");
+    if (test == "wide" && (odd == 0 || narrow == 0)) fail("vectors: the wide run needs an odd-width wide frame and a narrow frame");
+    if (test == "wideload") begin
+      if (narrow != 0) fail("vectors: the wide workload holds a frame of 256 MB columns or fewer");
+      for (int m = 0; m < mbs; m++)
+        if (ent_mem[mb_beat[m]][110:109] == 0 || ent_mem[mb_beat[m]][116:113] == 4'd9)
+          fail($sformatf("vectors: MB %0d of the wide workload is intra or SPLITMV", m));
+    end
+    $display("  %0d frames wider than 256 MB columns, %0d of odd width, %0d of 256 or fewer", wide, odd, narrow);
+  endtask
+
+  // Release 1.7: a core reset in mid-row of a wide frame, then a frame decoded right
+  // The widest frame streams, its tiles compared, until the bench has taken
+  // the MB three fifths along its second row (column 307 of 512), past
+  // column 255; rst_n falls there. The first odd-width wide frame then
+  // streams from the reset and every tile must match: no line-store half or
+  // pending column of the stopped frame may reach it.
+  task automatic run_widereset();
+    int fa;
+    int fb;
+    int stop_mb;
+    int waits;
+    logic [31:0] data;
+    fa = -1;
+    fb = -1;
+    for (int f = 0; f < frames; f++) begin
+      if (frame_height[f] >= 3 && (fa < 0 || frame_width[f] > frame_width[fa])) fa = f;
+      if (fb < 0 && frame_width[f] > 256 && frame_width[f] % 2 == 1) fb = f;
+    end
+    if (fa < 0 || frame_width[fa] <= 256 || fb < 0) fail("vectors: no wide frame and odd-width wide frame for the wide reset run");
+    stop_mb = frame_width[fa] + (3 * frame_width[fa]) / 5;
+    if (stop_mb % frame_width[fa] < 256) fail("bench: the wide reset point is not past column 255");
+
+    $display("cycle %0d: frame %0d (%0d x %0d MBs), rst_n after MB (%0d, 1) is taken", cycle, fa,
+             frame_width[fa], frame_height[fa], stop_mb % frame_width[fa]);
+    queue_frames(fa, fa);
+    while (taken_mbs_done < stop_mb) begin
+      wait_cycles(1);
+      if (pix_pointer >= pix_end) fail("frame ended before the wide reset point");
+    end
+    if (tile_number == 0) fail("no tile of the wide frame before the reset");
+    $display("cycle %0d: rst_n low, %0d tiles of frame %0d compared, tile beat %0d", cycle, tile_number, fa, tile_beat);
+    irq_quiet = 1;
+    sync_clk();
+    rst_n = 0;
+    pix_mode = PIX_NONE;
+    program_read = program_write;
+    wait_cycles(20);
+    reg_read(ERROR_POS, data, waits);
+    if (data != 0) fail($sformatf("ERROR_POS in core reset: %h", data));
+    sync_clk();
+    $display("cycle %0d: rst_n high, then frame %0d (%0d x %0d MBs)", cycle, fb, frame_width[fb], frame_height[fb]);
+    queue_frames(fb, fb);
+    rst_n = 1;
+    wait_cycles(100);
+    irq_quiet = 0;
+    reg_expect(IRQ_STATUS, 32'h0, 32'hffffffff);
+    wait_done(CYCLE_LIMIT);
+    wait_cycles(200);
+    $display("cycle %0d: all %0d tiles of frame %0d match", cycle, tile_number, fb);
+    check_clean_end(frame_width[fb] * frame_height[fb], 0);
   endtask
 
   // Corrupt frame f at macroblock m in one of several ways
@@ -973,7 +1066,7 @@
       wait_taken(20 * (frame_end[k] - frame_beat[k]) + 2000);
       wait_cycles(100);
       reg_expect(ERROR, 32'h1, 32'hffffffff);
-      reg_expect(ERROR_POS, {1'b1, 12'h0, 3'(frame_stream[k]), 8'(y), 8'(x)}, 32'hffffffff);
+      reg_expect(ERROR_POS, {1'b1, 10'h0, 1'(y >> 8), 1'(x >> 8), 3'(frame_stream[k]), 8'(y), 8'(x)}, 32'hffffffff);
       reg_expect(STATUS, 32'h9, 32'h9);
       reg_expect(IRQ_STATUS, 32'h2, 32'h2);
       expect_irq(1);
@@ -1032,7 +1125,7 @@
       wait_taken(20 * (frame_end[smallest] - frame_beat[smallest]) + 2000);
       wait_cycles(100);
       reg_expect(ERROR, 32'h1, 32'hffffffff);
-      reg_expect(ERROR_POS, {1'b1, 12'h0, 3'(frame_stream[smallest]), 8'(y), 8'(x)}, 32'hffffffff);
+      reg_expect(ERROR_POS, {1'b1, 10'h0, 1'(y >> 8), 1'(x >> 8), 3'(frame_stream[smallest]), 8'(y), 8'(x)}, 32'hffffffff);
       reg_expect(STATUS, 32'h8, 32'h8);
       reg_expect(IRQ_STATUS, 32'h2, 32'h2);
       expect_irq(1);
@@ -2028,7 +2121,7 @@
     void'($value$plusargs("test=%s", test));
     vectors = "tb/vectors";
     void'($value$plusargs("vectors=%s", vectors));
-    base = test;
+    base = stream_of(test);
     void'($value$plusargs("stream=%s", base));
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
@@ -2110,7 +2203,8 @@
     load_vectors();
     power_up();
     case (test)
-      "workload", "intra", "inter", "split", "filter", "maxwidth", "streams", "stalls": run_stream();
+      "workload", "intra", "inter", "split", "filter", "maxwidth", "streams", "stalls", "wide", "wideload": run_stream();
+      "widereset": run_widereset();
       "errors": run_errors();
       "ahb": run_ahb();
       "idle": run_idle();
@@ -2122,7 +2216,8 @@
     // Runs that only stream their vectors can share one bench run this way.
     if ($value$plusargs("then=%s", next)) begin
       restart(next);
-      run_stream();
+      if (next == "widereset") run_widereset();
+      else run_stream();
     end
 
     // Finish
--- tb/recon_tb_axi.sv
+++ tb/recon_tb_axi.sv
@@ -137,13 +137,13 @@
     logic [39:0] row_bytes;
     bit found;
     geometry = frame_beats[0];
-    columns = int'(geometry[102:95]) + 1;
-    rows = int'(geometry[94:87]) + 1;
+    columns = int'({geometry[28], geometry[102:95]}) + 1;
+    rows = int'({geometry[27], geometry[94:87]}) + 1;
     found = 0;
     for (int plane = 0; plane < 3; plane++) begin
       for (int reference = 0; reference < 3; reference++) begin
         plane_base = frame_beats[2 + plane][119 - 40 * reference -: 40];
-        stride = (plane == 0) ? 40'(geometry[86:74]) : 40'(geometry[73:61]);
+        stride = (plane == 0) ? 40'({geometry[26], geometry[86:74]}) : 40'(geometry[73:61]);
         row_bytes = (plane == 0) ? 40'(16 * columns) : 40'(8 * columns);
         row_bytes = ((row_bytes + 31) / 32) * 32;
         if (stride != 0 && address >= plane_base) begin
@@ -191,7 +191,8 @@
     void'($value$plusargs("vectors=%s", vectors));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("latency=%d", latency));
-    base = test;
+    // Release 1.7: the run widereset takes the vectors of run wide
+    base = (test == "widereset") ? "wide" : test;
     void'($value$plusargs("stream=%s", base));
     random_state = 32'h9e3779b9 ^ 32'(seed * 7919);
     if (random_state == 0) random_state = 1;
