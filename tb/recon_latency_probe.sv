// SRAM pin probe for the latency monitor
`timescale 1ns/1ps

module recon_latency_probe (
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

  // Sample the pins as the macro does
  // A read of word A launched at edge n is sampled at edge n+1, and the word
  // stays on rd_out until an edge that samples no access or another address.
  always @(posedge clk) begin
    edges++;
    if (!live) begin
      reading = 0;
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
      if (store == STORE_YI && ce && we) yi_write(addr);
    end else if (store == STORE_MBB_R) begin
      if (ce && we) mbb_write(edges, int'(addr[4:0]));
    end
  end

endmodule

