{
  "top": "recon",
  "files": [
    "build/recon_wide/rtl/recon_pkg.sv",
    "build/recon_wide/rtl/recon.sv",
    "build/recon_wide/rtl/recon_ahb.sv",
    "build/recon_wide/rtl/recon_ahb_core.sv",
    "build/recon_wide/rtl/recon_clkrst.sv",
    "build/recon_wide/rtl/recon_dq.sv",
    "build/recon_wide/rtl/recon_dq_rom.sv",
    "build/recon_wide/rtl/recon_egress.sv",
    "build/recon_wide/rtl/recon_icg.sv",
    "build/recon_wide/rtl/recon_ingress.sv",
    "build/recon_wide/rtl/recon_intra.sv",
    "build/recon_wide/rtl/recon_itx.sv",
    "build/recon_wide/rtl/recon_itx_pass.sv",
    "build/recon_wide/rtl/recon_lf.sv",
    "build/recon_wide/rtl/recon_lf_edge.sv",
    "build/recon_wide/rtl/recon_ls_wide.sv",
    "build/recon_wide/rtl/recon_mc.sv",
    "build/recon_wide/rtl/recon_mc_filter.sv",
    "build/recon_wide/rtl/recon_port_ar.sv",
    "build/recon_wide/rtl/recon_port_rx.sv",
    "build/recon_wide/rtl/recon_rec.sv",
    "build/recon_wide/rtl/recon_refetch.sv",
    "build/recon_wide/rtl/recon_refetch_align.sv",
    "build/recon_wide/rtl/recon_seq.sv",
    "build/recon_wide/rtl/recon_sram_128x64.sv",
    "build/recon_wide/rtl/recon_sram_256x256.sv",
    "build/recon_wide/rtl/recon_sram_64x256.sv",
    "build/recon_wide/rtl/recon_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "recon_tb",
    "files": [
      "build/recon_wide/tb/recon_tb.sv",
      "build/recon_wide/tb/recon_tb_axi.sv",
      "build/recon_wide/tb/recon_tb_ahb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors",
      "eco/vectors",
      "tests/cases/wide"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +hclk_ns=2.0",
      "+test=intra +then=filter +hclk_ns=2.0",
      "+test=inter +then=split +hclk_ns=2.0",
      "+test=maxwidth +then=streams +hclk_ns=2.0",
      "+test=stalls +seed=7 +hclk_ns=2.0",
      "+test=errors +vectors=eco/vectors +hclk_ns=2.0",
      "+test=ahb +hclk_ns=3.1 +vectors=eco/vectors",
      "+test=idle +hclk_ns=2.0",
      "+test=reset +hclk_ns=2.0",
      "+test=reset +hclk_ns=9.7",
      "+test=wide +then=widereset +vectors=tests/cases/wide +hclk_ns=2.0",
      "+test=wideload +then=wideerrors +vectors=tests/cases/wide +hclk_ns=2.0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/recon.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "flow/recon.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RFC 6386, VP8 Data Format and Decoding Guide"
    ]
  }
}
