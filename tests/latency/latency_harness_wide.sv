// Latency monitor around the bench, release 1.7 (wide line stores, frames up to 512 MB columns)
`timescale 1ns/1ps

// Release 1.7's copies of the locked monitor files, which latency.py does not
// list: the package and the link monitor with 9-bit MB columns, and the probe
// of the wide line stores. The locked files are compiled too, and unused.
`include "recon_latency_wide_pkg.sv"
`include "recon_latency_probe_wide.sv"
`include "recon_latency_mon_wide.sv"

module latency_harness;

  recon_tb tb ();

  // Watch the ports that carry the stream and the soft reset
  recon_latency_mon_wide u_latency (
    .clk(tb.clk), .rst_n(tb.rst_n), .ent_valid(tb.ent_valid), .ent_ready(tb.ent_ready), .ent_data(tb.ent_data),
    .hclk(tb.hclk), .ahb_hsel(tb.ahb_hsel), .ahb_haddr(tb.ahb_haddr), .ahb_htrans(tb.ahb_htrans),
    .ahb_hwrite(tb.ahb_hwrite), .ahb_hwdata(tb.ahb_hwdata), .ahb_hready(tb.ahb_hready)
  );

endmodule

// Probe the SRAM macros at their pins, the same modules in RTL and netlists
// The bench itself may not bind into the design, so the probes live here.
// The probes count cycles of the free clock, the bench's clk: a macro's clock
// pin is gated, and its edges stop between accesses.
// Release 1.7: the ten line stores are fakeram7_256x256 macros, two MB columns
// a word; the reconstructed MB buffer stays on fakeram7_64x256. One probe
// module serves both, with the wide package.
bind fakeram7_256x256 recon_latency_probe_wide u_latency_probe (.clk(latency_harness.tb.clk), .ce(ce_in), .we(we_in), .addr(addr_in));
bind fakeram7_64x256 recon_latency_probe_wide u_latency_probe (.clk(latency_harness.tb.clk), .ce(ce_in), .we(we_in), .addr({2'b00, addr_in}));
