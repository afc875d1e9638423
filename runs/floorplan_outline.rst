Floorplan on the fixed outline (runs 15 and 16)
===============================================

The limits fixed the outline at RTL freeze (commit 22e70d0): a die of at most
80,800 um2 at 2.475 to 2.525 : 1. Run 14's die, 436.32 x 177.12 um (2.46 : 1),
missed the aspect goal, and its floorplan sized the core from the netlist.
From run 15 on, ``flow/floorplan.tcl`` takes the outline as a figure of the
specification ("Eidsvoll-RECON specification", section Floorplan, which gives
the derivation) and stops if the die leaves the bounds.

=======================  =======================  =======================
figure                   run 14                   runs 15 and 16
=======================  =======================  =======================
die                      436.320 x 177.120 um     448.416 x 179.280 um
die area                 77,281 um2               80,392 um2
die aspect               2.463 : 1                2.501 : 1
core                     432.000 x 172.800 um     444.096 x 174.960 um
core area                74,650 um2               77,699 um2
=======================  =======================  =======================

What moved, and why
-------------------

1. Macros keep their x from the west edge. The windows (``u_rw_*``), the
   coefficient buffers and the ten line stores stand where run 14 had them:
   the data enter on the west (entropy link, AXI4 read data into the windows)
   and the windows, ``recon_mc``, ``recon_refetch``, ``recon_ingress`` and
   ``recon_rec`` fill the west and middle as before.
2. The 12.1 um of extra width goes to the east column. In run 14 the loop
   filter (about 27,000 cells) and the egress shared 87.8 um east of the last
   line store with ``u_mbb_f``; they now have 99.9 um. The global router's
   tightest spot in run 14 was over ``u_ls_cf3``'s north-east corner (124% at
   x 343 um, y 81 um), where the filter's wires to the last line-store channel
   turn east; in run 16 it is 122% at x 330 um, y 16 um.
3. The 2.16 um of extra height goes to the band between the south and north
   macro rows, which carries the west-to-east traffic. North macros move up
   2.16 um with the core's top edge; ``u_mbb_f`` moves east with the core's
   east edge.
4. Pin regions follow from the macros as before: entropy link and AXI4 on the
   west edge between the luma and chroma windows (y 51.0 to 128.3 um), the
   pixel link on the east edge below ``u_mbb_f``, ``clk`` and ``rst_n`` at the
   north edge's centre with AHB-Lite to their west and scan to their east.
5. ``recon_egress`` now has a region: 30 um wide along the east edge, from the
   south edge to 2 um below ``u_mbb_f`` (``flow/place.tcl``). It reads
   ``u_mbb_f``'s 256-bit words and drives the 256-bit pixel link, so both
   buses stay beside the pins. Run 14 placed it there unconstrained (x 418.7
   to 431.9 um for 80% of its flops); the region holds that place whatever the
   placer's seed.
6. The IR feed points were generated again from the new grid
   (``make power-sources``); ``signoff/recon.power.toml`` holds them, and
   ``make check-power-sources`` fails if it differs from the grid.

Figures
-------

=======================  ==========  ==========  ==========
figure                   run 14      run 15      run 16
=======================  ==========  ==========  ==========
placed setup, SS         +15.1 ps    +37.1 ps    +37.1 ps
utilisation, placed      52.52%      50.42%      50.42%
utilisation, final       54.38%      51.73%      51.34%
cells, final             112,666     106,483     103,434
=======================  ==========  ==========  ==========

Run 15 is the new floorplan with the tree stage of run 14, the SRAM-only
margin at global route and the ECO stage; run 16 adds the scan chains
stitched again by clock leaf ("Hold at its cause"). The own utilisation check
reads 51.3% on run 16 (52% +- 2: pass).
