Whole sign-off on run 19, the closing layout
============================================

Run 19 is the frozen RTL (commit 22e70d0) laid out on the fixed outline by the
flow of commit a8e2ad3: the floorplan of runs 15 and 16, the scan chains stitched
again by clock leaf, the 20 ps hold margin at the SRAM clock pins alone and the
ECO stage on extracted wires ("Floorplan on the fixed outline", "Hold at its
cause"). One whole ``signoff run signoff/recon.toml -j 8 --record`` judged it, in
both modes at SS, TT and FF, and ended::

    SIGNOFF PASS recon: 29 passed; not applicable: frozen, antenna, levels, faults, record

It wrote ``runs/signoff.csv``; the record check was therefore not compared.
The run took 40 minutes. ``rebuilt`` held the committed views (``views/``) equal
to those that ``make views`` built from this layout. The project's own checks ran on the same layout
(``make checks``, ``make latency``, ``make check-power-sources``, ``make
flow-check``; the bus plan with sign-off's SS parasitics).

Figures
-------

======================  ============================================
figure                  run 19
======================  ============================================
die                     448.416 x 179.280 um, 80,392 um2, 2.501 : 1
setup slack, SS         +15.5 ps (func), +284.0 ps (shift)
hold slack, FF          +7.1 ps (both modes)
clock at TT             slew 26.0 ps; skew 25.0 ps; insertion 241.7 ps
clock at SS             insertion 329.2 ps (``clk``), 193.6 ps (``hclk``)
placed cells            103,407 (synthesis 87,758)
hold buffers            5,085 (``runs/hold_census_run19.rst``)
utilisation             51.32%
static IR drop          1.41% (9.89 mV at TT)
power, workload, TT     153.2 mW, of it 119.4 mW in the macros (estimate)
router and DRC markers  0 and 0; LVS clean
gate-level runs         24 of 24 (synthesized and final netlists)
coverage                99.32% of lines, 97.50% of branches
mutants                 96.7% (29 of 30) and 95.0% (19 of 20 in
                        control); survivors 7 and 95
======================  ============================================

Mutants 7 and 95 change nothing at the ports; unit benches kill both
(``make mutant-kills``; run record "Surviving mutants of run 14").

Worst paths
-----------

Setup at SS (0.63 V, 100 C), ``func`` mode, ``clk`` group, from sign-off's
``timing/func/SS/setup.rpt`` (times in ns)::

    Startpoint: u_cb0.u_macro   Endpoint: u_itx.low_b[46]$_DFFE_PP_
      0.3601 ^ u_cb0.u_macro/clk (fakeram7_128x64)
      0.5999 v u_cb0.u_macro/rd_out[33] (fakeram7_128x64)
      1.2387 ^ u_itx.low_b[46]$_DFFE_PP_/D       data arrival
      1.3090 ^ u_itx.low_b[46]$_DFFE_PP_/CLK     behind u_clkrst.u_icg_itx
      1.2542   data required time                 0.0155 slack (MET)

    Startpoint: u_cb0.u_macro   Endpoint: u_itx.low_b[47]$_DFFE_PP_
      1.2349 data arrival, 1.2549 required        0.0200 slack (MET)

    Startpoint: u_seq.s1_mb[583]$_DFF_P_   Endpoint: u_rec.u_intra.part_low[9]$_DFFE_PP_
      0.3556 ^ u_seq.s1_mb[583]$_DFF_P_/CLK       behind u_seq.u_icg_stage
      1.2305 ^ u_rec.u_intra.part_low[9]$_DFFE_PP_/D   data arrival
      1.3086 ^ u_rec.u_intra.part_low[9]$_DFFE_PP_/CLK behind u_clkrst.u_icg_rec
      1.2542   data required time                 0.0237 slack (MET)

What limits them:

1. The first two are the coefficient read: ``u_cb0``'s read data (240 ps from
   clock to ``rd_out`` in the SRAM's typical-only view, derated: an estimate)
   runs 138.6 um east to ``recon_itx``'s first stage, whose dequantised sum
   ends in a chain of ten full adders. The SRAM's clock pin hangs on the
   ungated tree and arrives at 360 ps; the ``u_itx`` flops, behind their unit
   clock gate, at 309 ps, so the path loses 51 ps of skew. ``u_cb0`` and
   ``u_cb1`` stand at x 100 to 151 um, west of ``recon_itx`` (x 268 um and
   east): the floorplan keeps them beside ``recon_ingress``, which writes
   them. The bus plan lists this read at 138.6 um, under the third.
2. The third is control: the stage-1 MB header in ``u_seq`` (launched at
   356 ps behind its stage clock gate) fans out through 28 cells to the intra
   predictor's partition select, captured at 309 ps behind ``u_icg_rec``; it
   loses 47 ps of skew between the two gated branches.

Hold at FF (0.77 V, 0 C), from ``timing/func/FF/hold.rpt`` and
``timing/shift/FF/hold.rpt``. The three worst are the same paths in both
modes, since the scan inputs' hold checks stand in ``func`` too::

    u_mc.in_bytes[49]$_DFFE_PP_/QN -> u_mc.row_bytes[17]$_DFFE_PP_/SI
      0.2056 data arrival; 0.0100 uncertainty, -0.0281 CRPR, 0.0073 library hold
      0.1985 data required                        0.0071 slack (MET)
    u_mc.in_bytes[18]$_DFFE_PP_/QN -> u_mc.row_bytes[52]$_DFFE_PP_/SI
      0.2055 data arrival, 0.1983 required        0.0071 slack (MET)
    u_itx.transpose2[242]$_DFFE_PP_/QN -> u_itx.transpose2[168]$_DFFE_PP_/SI
      0.2059 data arrival, 0.1988 required        0.0072 slack (MET)

What limits them: each is a scan link within one clock leaf
(``clkbuf_leaf_17__023193_`` for the first two), QN straight to SI with 0.1 ps
of wire. Clock-to-QN is 24.8 ps against the 10 ps hold uncertainty and the
7.3 ps SI hold time, so the link keeps 7.1 ps with no buffer. The ECO stage's
3 ps margin left these links as they are; the restitch put 17,997 of the
20,200 links inside one leaf, where none needs a buffer.

Own checks on run 19
--------------------

==========================  ==================================================
check                       result
==========================  ==================================================
utilisation                 51.3%, within 52% +- 2
slvt_share                  5.78%, within 25%
scan_chains                 16 chains of 1,263 to 1,264 flops, 0.08% apart
scan_flush                  all 16 chains shift
x_after_reset               no control output unknown after reset on the
                            RTL and both netlists
idle_power                  3.78% of the workload's standard-cell power at
                            TT, within 15%
clock_groups                31 groups at SS; skew 50.6 ps, insertion 239.5
                            ps (the check's own grouping)
bus_plan                    2 buses over 64 bits cross a third (149.5 um),
                            each as planned (SS, sign-off's parasitics)
latency                     line-store read 2 cycles, intra turnaround at
                            most 3, on the RTL and both netlists
check-power-sources         the committed feed points match the grid
flow-check                  die area and aspect, macros, pins, chains pass
restitch-bad                the restitch check stops a damaged copy
views                       241 comparisons of the views pass
==========================  ==================================================

The four exit criteria hold on run 19: sign-off passes at the slow and fast
corners (this run); simulation shows both fixed latencies on the netlists
(``make latency``); the idle ratio is measured with the bench's ``idle`` and
``workload`` runs (3.78%); and the bus plan matches the routed database
(``make check-bus_plan``, "Eidsvoll-RECON bus plan").
