// SRAM pin probe for the latency monitor, release 1.7's copy for the wide line stores
// This is tb/recon_latency_probe.sv (locked) with release 1.7's rules for the
// fakeram7_256x256 line stores, which hold MB columns 2w and 2w+1 in word w
// ("Eidsvoll-RECON specification", section Release 1.7 wide derivative). It
// uses the package copy recon_latency_wide_pkg (9-bit MB columns) and serves
// u_ls_yi, u_ls_ci and u_mbb_r.
//
// Reads. recon_rec reads u_ls_yi at column x (the above read) and at x + 1
// (the above-right read) at consecutive edges. At an even x both are word x/2:
// the macro samples one word at two edges, and a probe that judges by the
// word alone counts one read of 3 cycles where the RTL makes two reads of 2
// (ninth design review, X2). The column's bit 0 does not reach the macro's
// pins. The probe therefore judges the above-right read by its edge: a run of
// u_ls_yi reads of one word at consecutive edges holds the above read at its
// first edge and the above-right read from its second edge on, unless the
// next word follows the run at once (an odd x: the run is the above read
// alone, and the next run is the above-right read). Each read keeps the
// locked rule: it counts from the edge before the first edge at which the
// macro samples it to the first later edge at which the macro samples no read
// of its word, so a read held for k edges counts k + 1. A held above read at
// an even x counts 2 and charges its hold to the above-right read; only a
// held lone read of an even last column counts one cycle short. u_ls_ci has
// one read an MB and keeps the locked rule unchanged.
//
// Turnaround. An even column's row 15 waits beside the macro and goes into
// the macro with its odd neighbour's (the row's last column, when even, goes
// alone), so u_ls_yi sees one write for two macroblocks. The probe keeps the
// even column's luma row group, which the next macroblock's group replaces in
// the package, and judges both at the write of their word by the package's
// own yi_write.
`timescale 1ns/1ps

module recon_latency_probe_wide (
  input logic       clk,
  input logic       ce,
  input logic       we,
  input logic [7:0] addr
);

  import recon_latency_wide_pkg::*;

  int store = STORE_OTHER;
  longint edges = 0;
  int forgets_seen = 0;

  // The run of reads of one word that the macro samples at consecutive edges
  bit reading = 0;
  bit read_right = 0;
  logic [7:0] read_address = '0;
  longint read_first = 0;
  int read_samples = 0;

  // The last complete group seen, and the even column's group that waits
  bit seen_open = 0;
  bit seen_known = 0;
  link_mb_t seen_mb = '0;
  longint seen_edge [4] = '{0, 0, 0, 0};
  bit held_open = 0;
  bit held_known = 0;
  link_mb_t held_mb = '0;
  longint held_edge [4] = '{0, 0, 0, 0};

  // Find the macro from the instance path, the same in RTL and netlists
  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    if (contains(path, "ls_yi")) store = STORE_YI;
    else if (contains(path, "ls_ci")) store = STORE_CI;
    else if (contains(path, "mbb_r")) store = STORE_MBB_R;
    probes[store]++;
  end

  // Close the run of reads at this edge, which samples no read of its word
  // A u_ls_yi run that the next word follows at once is the above read alone;
  // another run that opened a pair holds the above read at its first edge and
  // the above-right read from its second edge on.
  task automatic close_run(input bit next_word);
    if (store == STORE_YI && !read_right && !next_word) begin
      ls_read(store, 2, read_address);
      if (read_samples > 1) begin
        ls_split++;
        ls_read(store, int'(edges - read_first), read_address);
      end
    end else begin
      ls_read(store, int'(edges - (read_first - 1)), read_address);
    end
    reading = 0;
  endtask

  // Judge the held even column through the package, its group put in place
  // of the open one for the call
  task automatic judge_held(input logic [7:0] word);
    bit open_now;
    int rows_now;
    bit known_now;
    link_mb_t mb_now;
    longint edge_now [4];
    open_now = group_open;
    rows_now = group_rows;
    known_now = group_known;
    mb_now = group_mb;
    edge_now = row_edge;
    group_open = 1;
    group_rows = 4;
    group_known = held_known;
    group_mb = held_mb;
    row_edge = held_edge;
    yi_write({word, 1'b0});
    group_open = open_now;
    group_rows = rows_now;
    group_known = known_now;
    group_mb = mb_now;
    row_edge = edge_now;
    held_open = 0;
  endtask

  // Sample the pins as the macro does
  // A read of word A launched at edge n is sampled at edge n+1, and the word
  // stays on rd_out until an edge that samples no access or another address.
  always @(posedge clk) begin
    bit read_now;
    bit next_word;
    bit right_next;
    edges++;
    read_now = ce && !we;
    // A soft reset or a core reset ends the pairing; no group waits
    if (forgets != forgets_seen) begin
      forgets_seen = forgets;
      seen_open = 0;
      held_open = 0;
    end
    if (!live) begin
      reading = 0;
      seen_open = 0;
      held_open = 0;
    end else if (store == STORE_YI || store == STORE_CI) begin
      right_next = 0;
      if (reading && read_now && addr == read_address) begin
        read_samples++;
      end else if (reading) begin
        next_word = read_now && addr == read_address + 8'd1;
        right_next = store == STORE_YI && !read_right && next_word;
        close_run(next_word);
      end
      if (read_now && !reading) begin
        reading = 1;
        read_right = right_next;
        read_address = addr;
        read_first = edges;
        read_samples = 1;
      end
      if (store == STORE_YI) begin
        // A complete group that the next one replaced without a write waits
        if (group_open && group_rows == 4) begin
          seen_open = 1;
          seen_known = group_known;
          seen_mb = group_mb;
          seen_edge = row_edge;
        end else if (seen_open && group_open) begin
          seen_open = 0;
          held_open = 1;
          held_known = seen_known;
          held_mb = seen_mb;
          held_edge = seen_edge;
        end else if (!group_open) begin
          seen_open = 0;
        end
        // The write of word w: the held column 2w, then the open group's,
        // column 2w+1 or the row's lone last column 2w
        if (ce && we) begin
          if (held_open) judge_held(addr);
          yi_write(group_mb.mb_x[8:1] == addr ? group_mb.mb_x : {addr, 1'b1});
          seen_open = 0;
        end
      end
    end else if (store == STORE_MBB_R) begin
      if (ce && we) mbb_write(edges, int'(addr[4:0]));
    end
  end

endmodule
