// Fixed-latency monitor, release 1.7's copy for frames up to 512 MB columns
// This is tb/recon_latency_mon.sv (locked, compared by sign-off's lock check)
// with the frame header's 9-bit fields of release 1.7 ("Eidsvoll-RECON
// interface", section Differences from release 1.6): the MB columns less one
// are {beat0[28], beat0[102:95]} and the MB rows less one {beat0[27],
// beat0[94:87]}, and each MB keeps a 9-bit column. The locked monitor reads
// bits 102:95 and 94:87 alone, so on a frame over 256 columns it counts too
// few MBs a frame, loses its place in the link's grammar and pairs no MB with
// its header: the turnaround goes unmeasured. It uses the package copy
// recon_latency_wide_pkg and also reports the split reads of the wide probe.
// Only tests/latency/latency_harness_wide.sv uses this copy.
`timescale 1ns/1ps

module recon_latency_mon_wide (
  input logic         clk,
  input logic         rst_n,
  input logic         ent_valid,
  input logic         ent_ready,
  input logic [127:0] ent_data,
  input logic         hclk,
  input logic         ahb_hsel,
  input logic [11:0]  ahb_haddr,
  input logic [1:0]   ahb_htrans,
  input logic         ahb_hwrite,
  input logic [31:0]  ahb_hwdata,
  input logic         ahb_hready
);

  import recon_latency_wide_pkg::*;

  localparam logic [11:0] CTRL = 12'h004;

  // Judge the pins only once the core's own reset has acted
  localparam int LIVE_CYCLES = 8;

  typedef enum int {
    LINK_FRAME,
    LINK_FRAME_BEATS,
    LINK_HEADER,
    LINK_HEADER_BEATS,
    LINK_COEFFICIENTS,
    LINK_BROKEN,
    LINK_DISCARD
  } link_state_t;

  link_state_t state = LINK_FRAME;
  int since_reset = 0;
  int next_index = 0;
  int header_beats = 0;
  int width = 1;
  int frame_mbs = 0;
  int mb_index = 0;
  logic [24:0] coded = '0;
  int coded_block = 0;
  bit coded_half = 0;
  int links_bpred = 0;
  int links_below_top = 0;
  bit ctrl_write = 0;

  // Find the lowest coded block still to come
  function automatic int lowest(input logic [24:0] mask);
    for (int b = 0; b < 25; b++)
      if (mask[b]) return b;
    return 25;
  endfunction

  // Close a macroblock and step to the next
  task automatic next_macroblock();
    mb_index++;
    state = (mb_index == frame_mbs) ? LINK_FRAME : LINK_HEADER;
  endtask

  // Step to the next coefficient beat, or close the macroblock
  task automatic next_coefficient();
    if (!coded_half) begin
      coded_half = 1;
      return;
    end
    coded_half = 0;
    coded[coded_block] = 1'b0;
    coded_block = lowest(coded);
    if (coded_block == 25) next_macroblock();
  endtask

  // Follow the link's grammar
  // The unit discards every beat after a malformed one until a soft reset,
  // and after a soft reset until beat 0 of a frame message. Macroblocks
  // reach u_mbb_r in the order of their headers, also across frames, since
  // the port takes beats ahead of the drain.
  task automatic take(input logic [127:0] beat);
    logic [3:0] kind;
    logic [3:0] index;
    logic [3:0] ymode;
    logic [1:0] ref_frame;
    logic [24:0] mask;
    kind = beat[127:124];
    index = beat[123:120];
    if (state == LINK_BROKEN) return;
    if (kind == 4'd1 && index == 4'd0 && (state == LINK_FRAME || state == LINK_DISCARD)) begin
      width = int'({beat[28], beat[102:95]}) + 1;
      frame_mbs = width * (int'({beat[27], beat[94:87]}) + 1);
      mb_index = 0;
      next_index = 1;
      state = LINK_FRAME_BEATS;
      return;
    end
    case (state)
      LINK_FRAME_BEATS: begin
        if (kind != 4'd1 || int'(index) != next_index) begin
          state = LINK_BROKEN;
        end else if (next_index == 4) begin
          state = LINK_HEADER;
        end else begin
          next_index++;
        end
      end
      LINK_HEADER: begin
        ymode = beat[116:113];
        ref_frame = beat[110:109];
        mask = beat[108:84];
        if (kind != 4'd2 || index != 4'd0 || ymode > 4'd9 || (ymode <= 4'd4) != (ref_frame == 2'd0)
            || beat[117] != (mask == 25'd0)) begin
          state = LINK_BROKEN;
        end else begin
          link_mbs.push_back('{bpred: ymode == 4'd4, mb_x: 9'(mb_index % width)});
          if (ymode == 4'd4) links_bpred++;
          if (mb_index >= width) links_below_top++;
          header_beats = (ymode == 4'd9) ? 6 : 2;
          coded = mask;
          coded_block = lowest(mask);
          coded_half = 0;
          next_index = 1;
          state = LINK_HEADER_BEATS;
        end
      end
      LINK_HEADER_BEATS: begin
        if (kind != 4'd2 || int'(index) != next_index) begin
          state = LINK_BROKEN;
        end else if (next_index == header_beats - 1) begin
          if (coded_block == 25) next_macroblock();
          else state = LINK_COEFFICIENTS;
        end else begin
          next_index++;
        end
      end
      LINK_COEFFICIENTS: begin
        if (kind != 4'd3 || int'(beat[123:119]) != coded_block || beat[118] != coded_half) state = LINK_BROKEN;
        else next_coefficient();
      end
      LINK_FRAME: begin
        state = LINK_BROKEN;
      end
      default: begin
      end
    endcase
  endtask

  // Follow the core reset and the entropy link
  always @(posedge clk) begin
    if (!rst_n) begin
      since_reset = 0;
      live = 0;
      state = LINK_FRAME;
      forget();
    end else begin
      if (since_reset < LIVE_CYCLES) since_reset++;
      live = since_reset == LIVE_CYCLES;
      if (ent_valid && ent_ready) take(ent_data);
    end
  end

  // Watch for a soft reset written to CTRL
  // It aborts every macroblock in flight, and the link then discards beats.
  always @(posedge hclk) begin
    if (ctrl_write && ahb_hready) begin
      ctrl_write = 0;
      if (ahb_hwdata[1]) begin
        forget();
        state = LINK_DISCARD;
      end
    end
    if (ahb_hready) ctrl_write = ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_haddr == CTRL;
  end

  // Report the worst latencies; a monitor that measured nothing fails
  final begin
    string macros [4] = '{"", "u_ls_yi", "u_ls_ci", "u_mbb_r"};
    for (int store = STORE_YI; store <= STORE_MBB_R; store++)
      if (probes[store] != 1) fail($sformatf("%0d probes found on %s, expected 1", probes[store], macros[store]));
    $display("latency monitor: %0d u_ls_yi and %0d u_ls_ci reads, longest %0d cycles; %0d MBs below the top row on the link",
             ls_reads[STORE_YI], ls_reads[STORE_CI], ls_worst, links_below_top);
    $display("latency monitor: %0d B_PRED MBs measured of %0d on the link, %0d row spans, longest %0d cycles, turnaround at most %0d cycles; %0d MBs not paired",
             bpred_mbs, links_bpred, spans, span_worst, turnaround_worst, unmatched);
    $display("latency monitor: %0d u_ls_yi reads of one word at consecutive edges split into above and above-right reads",
             ls_split);
    if (ls_reads[STORE_YI] + ls_reads[STORE_CI] > 0) $display("FIGURE ls_read_cycles %0d", ls_worst);
    else if (links_below_top > 0) fail("no line-store read measured");
    if (spans > 0) $display("FIGURE intra_turnaround_cycles %0d", turnaround_worst);
    else if (links_bpred > 0) fail("no B_PRED turnaround measured");
  end

endmodule
