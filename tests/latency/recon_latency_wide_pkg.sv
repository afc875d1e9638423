// Fixed-latency bookkeeping, release 1.7's copy for the wide line stores
// This is tb/recon_latency_pkg.sv (locked, compared by sign-off's lock check)
// with three changes for release 1.7 ("Eidsvoll-RECON specification", section
// Release 1.7 wide derivative): an MB column has 9 bits (link_mb_t.mb_x and
// yi_write's column), since frames reach 512 MB columns; ls_split counts the
// u_ls_yi reads of one word that the wide probe splits into an above and an
// above-right read; and forget() counts soft resets and core resets, so that
// the wide probe drops the even column that it holds for its odd neighbour's
// write. The locked file cannot change, and its 8-bit column loses the MB
// pairing past column 255.
// Only tests/latency/latency_harness_wide.sv uses this copy.
`timescale 1ns/1ps

// The link monitor and the macro probes share this state, so that no probe
// needs a hierarchical name.
package recon_latency_wide_pkg;

  // Limits of the requirements, in clk cycles
  localparam int LS_READ_LIMIT = 4;
  localparam int TURNAROUND_LIMIT = 3;

  // Shortest turnaround that the B_PRED loop allows
  // A block issues only after the block before has registered its pixels,
  // and issue, prediction and pixel registers take three edges.
  localparam int LOOP_MINIMUM = 3;

  // Macros that the probes watch
  localparam int STORE_OTHER = 0;
  localparam int STORE_YI = 1;
  localparam int STORE_CI = 2;
  localparam int STORE_MBB_R = 3;

  // A macroblock taken from the entropy link
  typedef struct packed {
    logic       bpred;
    logic [8:0] mb_x;
  } link_mb_t;

  // Core state, set by the link monitor
  bit live = 0;
  int forgets = 0;
  int probes [4] = '{0, 0, 0, 0};

  // Macroblocks taken and not yet seen at u_mbb_r, oldest first
  link_mb_t link_mbs [$];

  // Line-store reads
  int ls_reads [4] = '{0, 0, 0, 0};
  // Runs of one u_ls_yi word at consecutive edges split into two reads
  int ls_split = 0;
  int ls_worst = 0;

  // Luma row writes of the macroblock at u_mbb_r
  bit group_open = 0;
  bit group_known = 0;
  link_mb_t group_mb = '0;
  int group_rows = 0;
  longint row_edge [4] = '{0, 0, 0, 0};

  // Turnaround results
  int bpred_mbs = 0;
  int spans = 0;
  int span_worst = 0;
  int turnaround_worst = 0;
  int unmatched = 0;

  // Fail the run with a message
  function automatic void fail(input string message);
    $display("BENCH FAIL: latency monitor: %s (%0.1f ns)", message, $realtime);
    $error("latency monitor: %s", message);
  endfunction

  // Forget every macroblock in flight
  function automatic void forget();
    link_mbs.delete();
    group_open = 0;
    forgets++;
  endfunction

  // Record a finished line-store read
  // cycles counts from the edge that launched the read to the last edge at
  // which the macro still held its word.
  function automatic void ls_read(input int store, input int cycles, input logic [7:0] address);
    ls_reads[store]++;
    if (cycles > ls_worst) ls_worst = cycles;
    if (cycles > LS_READ_LIMIT)
      fail($sformatf("%s read of word %0d takes %0d cycles, limit %0d", store == STORE_YI ? "u_ls_yi" : "u_ls_ci",
                     address, cycles, LS_READ_LIMIT));
  endfunction

  // Note a write to u_mbb_r; luma word 2r is the first of subblock row r
  function automatic void mbb_write(input longint edge_count, input int word);
    if (word == 0) begin
      group_open = 1;
      group_rows = 1;
      row_edge[0] = edge_count;
      group_known = link_mbs.size() > 0;
      group_mb = group_known ? link_mbs.pop_front() : '0;
    end else if (group_open && group_rows < 4 && word == 2 * group_rows) begin
      row_edge[group_rows] = edge_count;
      group_rows++;
    end
  endfunction

  // Judge the macroblock whose row 15 goes to u_ls_yi at word mb_x
  // Between the writes of luma words 2r and 2r+2 lie the turnarounds from
  // block 4r+3 to block 4r+7, four of them.
  function automatic void yi_write(input logic [8:0] mb_x);
    int span;
    int bound;
    if (!group_open || group_rows != 4) begin
      group_open = 0;
      return;
    end
    group_open = 0;
    if (!group_known || group_mb.mb_x != mb_x) begin
      unmatched++;
      $display("latency monitor: MB at column %0d not paired with a header on the link, not measured (%0.1f ns)", mb_x,
               $realtime);
      return;
    end
    if (!group_mb.bpred) return;
    bpred_mbs++;
    for (int r = 0; r < 3; r++) begin
      span = int'(row_edge[r + 1] - row_edge[r]);
      bound = span - 3 * LOOP_MINIMUM;
      spans++;
      if (span > span_worst) span_worst = span;
      if (bound > turnaround_worst) turnaround_worst = bound;
      if (span < 4 * LOOP_MINIMUM)
        fail($sformatf("B_PRED MB at column %0d writes luma words %0d and %0d %0d cycles apart, under 4 x %0d",
                       mb_x, 2 * r, 2 * r + 2, span, LOOP_MINIMUM));
      else if (bound > TURNAROUND_LIMIT)
        fail($sformatf("B_PRED MB at column %0d writes luma words %0d and %0d %0d cycles apart: a turnaround may take %0d cycles, limit %0d",
                       mb_x, 2 * r, 2 * r + 2, span, bound, TURNAROUND_LIMIT));
    end
  endfunction

endpackage
