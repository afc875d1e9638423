Whole sign-off on run 39, release 1.3
=====================================

Run 39 is release 1.3's layout: run 36's routed database (release 1.2) changed in
metal and via layers only, on release 1.2's spare cells ("Eidsvoll-RECON
specification", section Release 1.3 metal-only change; ``runs/eco2_layout.rst``).
One whole ``signoff run signoff/recon_eco2.toml --record``, on the layout and
bench of commit 9ecba72, judged it in both modes at SS, TT and FF with the SRAMs
derated 45%, and ended::

    SIGNOFF PASS recon_eco2: 31 passed; not applicable: antenna, levels, record

It wrote the rows of ``recon_eco2`` in ``runs/signoff.csv``, so the record check
was not compared. The run took about 44 minutes. ``frozen`` compared the
layout with run 36's routed DEF (``build/recon_margin/recon.def``): 0 changes of
the base layers, ports, pins, pin order, outline and clock tree, the last with
its 6 listed exceptions (the three spare flops under their spare names and
under the register names they take, each a new sink of ``clknet_leaf_54_clk``).
``equiv`` compared the final netlist with release 1.3's synthesised netlist,
``rtl`` with release 1.3's patched RTL, ``faults`` planted seven faults and saw
each fail its bench run, and ``rebuilt`` held ``views/eco2/`` equal to the views
that ``make eco2-views`` built. The project's own checks ran on the same layout
(``make eco2-checks``, ``eco2-latency``, ``eco2-check-power-sources``,
``eco2-hold-census``, ``check-eco2-spares``, ``check-eco2-frozen``, ``eco2-masks``)
and all passed.

Figures
-------

=========================  ================================  ===========================
figure                     run 39 (release 1.3)              run 36 (release 1.2)
=========================  ================================  ===========================
SRAM derate                45%, setup checks 1.45            the same
setup slack, SS            +27.5 ps (func), +301.8 ps        +27.5 ps, +302.3 ps
                           (shift)
hold slack, FF             +6.8 ps (both modes)              +6.8 ps
clock at TT                slew 40.9 ps                      40.9 ps
clock at SS, ``clk``       mean at the port flops 363.8 ps,  the same
                           port skew 37.0 ps
placed cells               105,402 (synthesis 87,209)        105,402 (87,568)
utilisation                51.63%                            51.63%
static IR drop             1.44% (10.06 mV at TT)            1.44% (10.06 mV)
power, workload, TT        154.0 mW, 119.4 mW of it in the   154.0 mW, 119.4 mW
                           macros (estimate)
wire length                1,347,479 um                      1,346,620 um
frozen                     13 cells renamed in place (13     ports, pins, pin order,
                           added and 13 removed by name),    outline against release
                           0 moved, 0 resized, 34 nets       1.1: 0 changes
                           rerouted
router and DRC markers     0 and 0; LVS clean                the same
gate-level runs            24 of 24                          24 of 24
coverage                   99.42% of lines, 97.70% of        99.32%, 97.52%
                           branches
mutants                    96.7% (29 of 30), 95.0% (19 of    93.3%, 95.0%; survivors 7,
                           20 in control); survivors 7, 95   23, 95
faults                     7 of 7 planted faults caught      4 of 4
=========================  ================================  ===========================

The synthesised cell count is release 1.3's reference netlist, which ``equiv``
compares with; the layout keeps release 1.2's cells.

Worst paths
-----------

1. Setup, SS: ``u_mc.g_horizontal[1].u_filter.coef4[1]`` to
   ``u_mc.g_horizontal[1].u_filter.right_q[13]``, +27.5 ps, the filter path
   inside ``recon_mc`` that bounds run 36. No path through a changed net comes
   near it: the flow's worst on the changed nets is +73.2 ps at SS
   (``runs/eco2_layout.rst``).
2. Hold, FF: ``u_rec.r_block[4]`` to ``u_rec.r_block[0]``'s scan input, +6.8 ps,
   as on run 36.
3. Setup, SS, shift: ``u_ahb.addr_q[5]`` to ``u_ahb.u_core.read_data_q[6]``,
   +301.8 ps.
4. Port skew, SS: ``u_port_ar.bank_q[3]``, 37.0 ps after the mean of 750 port
   flops, as on run 36.

Notes from the run
------------------

1. ``drc`` ran the deck on 162 of the die's 810 windows, as it does for every
   release; 66,651 markers lie in 15 rules that stock blocks break too and are
   not judged.
2. ``rtl`` proves 20,234 registers' clocks, resets and sets and 360 outputs equal to the
   patched RTL; 607 of 64,186 compare points (``u_itx.assembled``) rest on 20,000
   random cycles, not a full proof, as on run 36.
3. ``lvs``: the kit has no LVS deck; sign-off traced the GDS's metal and vias to
   the cells' pins and extracted no device.
4. The paths that touch the SRAMs are estimates: their timing views are typical
   only.
