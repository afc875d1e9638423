Whole sign-off on run 36, release 1.2
=====================================

Run 36 is release 1.2's layout: release 1.1's netlist laid out again on release
1.1's outline and pins with the plan ``margin`` ("Eidsvoll-RECON
specification", section Release 1.2 layout; ``runs/margin_layout.rst``). One
whole ``signoff run signoff/recon_margin.toml --record``, on the layout of
commit f9953f6 (views and bus plan rows committed in 991b1ad), judged it in
both modes at SS, TT and FF with the SRAMs derated 45%, and ended::

    SIGNOFF PASS recon_margin: 31 passed; not applicable: antenna, levels, record

It wrote the rows of ``recon_margin`` in ``runs/signoff.csv``, so the record check
was not compared. The run took about 39 minutes. ``frozen`` compared the layout's
ports, pins, pin order and outline with release 1.1's outline-and-pins view
(``views/eco1/recon_pins.def``): 0 changes each. ``equiv`` compared the final
netlist with release 1.1's synthesised netlist, ``rtl`` with release 1.1's
patched RTL, ``faults`` planted release 1.1's four faults and saw each fail its
bench run, and ``rebuilt`` held ``views/margin/`` equal to the views that ``make
margin-views`` built. The project's own checks ran on the same layout (``make
margin-checks``, ``make margin-latency``, ``make margin-check-power-sources``,
``make margin-hold-census``) and all passed.

Figures
-------

=========================  ================================  ===========================
figure                     run 36 (release 1.2)              run 28 (release 1.1)
=========================  ================================  ===========================
SRAM derate                45%, setup checks 1.45            10%
setup slack, SS            +27.5 ps (func), +302.3 ps        +12.3 ps, +283.0 ps
                           (shift)                           (-64.0 ps at 45%, run 30)
hold slack, FF             +6.8 ps (both modes)              +7.1 ps
clock at TT                slew 40.9 ps                      26.0 ps
clock at SS, ``clk``       mean at the port flops 363.8 ps,  insertion 331.0 ps
                           port skew 37.0 ps
placed cells               105,402 (synthesis 87,568)        104,159 (87,568)
utilisation                51.63%                            51.41%
static IR drop             1.44% (10.06 mV at TT)            1.41% (9.90 mV)
power, workload, TT        154.0 mW, 119.4 mW of it in the   153.3 mW, 119.4 mW
                           macros (estimate)
router and DRC markers     0 and 0; LVS clean                the same
gate-level runs            24 of 24                          24 of 24
coverage                   99.32% of lines, 97.52% of        the same
                           branches
mutants                    93.3% (28 of 30), 95.0% (19 of    the same
                           20 in control); survivors 7, 23,
                           95
faults                     4 of 4 planted faults caught      4 of 4
=========================  ================================  ===========================

The survivors are release 1.1's: 7 and 95 are killed by unit benches (``make
mutant-kills``), 23 by ``tests/unit/ctl/ahb_core_eco1_tb.sv`` (``make
eco1-mutant-kills``). Sign-off's ``rtl`` check notes that 584 of 64,177 compare
points rest on 20,000 random cycles (``u_itx.assembled``).

Worst paths
-----------

1. Setup, SS: ``u_mc.g_horizontal[1].u_filter.coef4[1]`` to
   ``u_mc.g_horizontal[1].u_filter.right_q[13]``, +27.5 ps, a filter path inside
   ``recon_mc``. The worst coefficient read, ``u_cb1``'s read data to
   ``u_itx.high_b[10]``, keeps +28.4 ps: launch clock 346.6 ps, read 316.1 ps,
   select and adder chain 622.8 ps, capture clock 356.3 ps (specification,
   section Release 1.2 layout).
2. Hold, FF: ``u_rec.r_block[4]`` to ``u_rec.r_block[0]``'s scan input, +6.8 ps,
   a scan link within one clock leaf.
3. Hold, SS: the same link, +21.9 ps.
4. Port skew, SS: ``u_port_ar.bank_q[3]``, 37.0 ps after the mean of 750 port
   flops; ``pix_ready_q``, 53.7 ps late on run 34, has its own clock buffer.
