// SRAM pin probe for the latency monitor, on release 1.7's wide line stores
// A fakeram7_256x256 line store holds MB columns 2w and 2w+1 in word w. Reads
// are judged as by recon_latency_probe, word by word. An even column's row 15
// waits beside the macro and goes into the macro with its odd neighbour's
// (the row's last column, when even, goes alone), so u_ls_yi sees one write
// for two macroblocks. The probe keeps the even column's luma row group,
// which the next macroblock's group replaces in the monitor's package, and
// judges both at the write of their word by the package's own yi_write.
`timescale 1ns/1ps

module recon_latency_probe_wide (
  input logic       clk,
  input logic       ce,
  input logic       we,
  input logic [7:0] addr
);

  import recon_latency_pkg::*;

  int store = STORE_OTHER;
  longint edges = 0;
  bit reading = 0;
  logic [7:0] read_address = '0;
  longint read_first = 0;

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
    yi_write({word[6:0], 1'b0});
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
    edges++;
    if (!live) begin
      reading = 0;
      seen_open = 0;
      held_open = 0;
    end else if (store == STORE_YI || store == STORE_CI) begin
      if (reading && !(ce && addr == read_address)) begin
        ls_read(store, int'(edges - (read_first - 1)), read_address);
        reading = 0;
      end
      if (ce && !we && !reading) begin
        reading = 1;
        read_address = addr;
        read_first = edges;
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
          yi_write(group_mb.mb_x[7:1] == addr[6:0] ? group_mb.mb_x : {addr[6:0], 1'b1});
          seen_open = 0;
        end
      end
    end
  end

endmodule
