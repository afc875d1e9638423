Whole sign-off on run 55, release 1.4
=====================================

Run 55 is release 1.4's layout: release 1.3's design with each SRAM's clock
gated by access, on a new layout of release 1.3's outline, pins and pin order
("Eidsvoll-RECON specification", sections Release 1.4 power and area and
Release 1.4 layout; ``runs/lowpower_layout.rst``). One whole ``signoff run
signoff/recon_lowpower.toml --record``, on the layout and bench of commit
9f2c015, judged it in both modes at SS, TT and FF with the SRAMs derated 45% and
their hold checks made 45% longer, and ended::

    SIGNOFF PASS recon_lowpower: 31 passed; not applicable: antenna, levels, record

It wrote the rows of ``recon_lowpower`` in ``runs/signoff.csv``, so the record
check was not compared. The run took about 37 minutes. ``frozen`` compared the
layout with release 1.3's outline-and-pins view (``views/eco2/recon_pins.def``):
0 changes of ports, pins, pin order and outline. ``equiv`` compared the final
netlist with release 1.4's synthesised netlist, ``rtl`` with release 1.4's
patched RTL, ``faults`` planted eight faults (release 1.3's seven and
``gate_first_access``) and saw each fail its bench run, and ``rebuilt`` held
``views/lowpower/`` equal to the views that ``make lowpower-views`` built. The
``sdc`` check took the early ``-cell_check`` derate of 1.45 on the three SRAM
masters (23 of 23 items). The project's own checks ran on the same layout
(``make lowpower-checks``, ``lowpower-latency``, ``lowpower-check-power-sources``,
``lowpower-hold-census``, ``lowpower-sram-slack``, ``check-lowpower-spares``,
``check-lowpower-faults``) and all passed.

Figures
-------

=========================  ================================  ===========================
figure                     run 55 (release 1.4)              run 39 (release 1.3)
=========================  ================================  ===========================
SRAM derate                45%, setup and hold checks 1.45   45%, setup checks 1.45
setup slack, SS            +30.3 ps (func), +287.8 ps        +27.5 ps, +301.8 ps
                           (shift)
hold slack, FF             +4.9 ps (both modes)              +6.8 ps
clock at TT                slew 41.7 ps                      40.9 ps
clock at SS, ``clk``       mean arrival 334.8 ps,            363.8 ps, 37.0 ps
                           port skew 45.3 ps
placed cells               105,020 (synthesis 87,710)        105,402 (87,209)
utilisation                51.60%                            51.63%
static IR drop             0.99% (6.94 mV at TT)             1.44% (10.06 mV)
power, workload, TT        110.8 mW; macros 77.0 mW of it,   154.0 mW, 119.4 mW
                           68.0 mW the allowance for IR
                           analysis (estimate)
clock network power        8.23 mW                           9.08 mW
wire length                1,346,980 um                      1,347,479 um
frozen                     ports, pins, pin order, outline   base layers, ports, pins,
                           against release 1.3: 0 changes    pin order, outline, clock
                                                             tree against run 36
router and DRC markers     0 and 0; LVS clean                the same
gate-level runs            24 of 24                          24 of 24
coverage                   99.42% of lines, 97.70% of        99.42%, 97.70%
                           branches
mutants                    93.3% (28 of 30), 95.0% (19 of    96.7%, 95.0%; survivors 7,
                           20 in control); survivors 7, 25,  95
                           96
faults                     8 of 8 planted faults caught      7 of 7
=========================  ================================  ===========================

Mutant 25 sets ``u_cb1.u_icg``'s enable to 1, so the macro is clocked every
cycle, as in release 1.3: no output changes, and no top-level bench can see it.
The unit bench ``sram_gate`` kills it (``make lowpower-mutant-kills``: the
bench passes on release 1.4's RTL and fails on the mutant in every shut cycle).
Mutants 7 and 96 are release 1.0's 7 and 95 (Known weaknesses, item 8), killed
by the unit benches ``clock`` and ``port`` (``make mutant-kills``).

Worst paths
-----------

Setup at SS, func: the worst paths start at the input ``axi_arready`` (550 ps
budget against the mean clock arrival) and end at ``u_refetch.queue_count[0]``
(+30.3 ps), ``u_refetch.queue_count[1]`` (+36.6 ps) and the enable of
``u_port_ar.u_icg_bank`` (+38.5 ps); the first register-to-register path runs
from ``u_seq.s1_mb[579]`` to ``u_rec.u_intra.part_low[10]`` (+41.4 ps). On run
39 the worst path ended in ``recon_mc``'s filter. The coefficient reads from
``u_cb0`` and ``u_cb1`` into ``u_itx`` keep +93.4 and +96.8 ps on the flow's
extraction (``make lowpower-sram-slack``), against +28.4 ps on run 36: the clock
plan takes their macros' clocks about 84 ps ahead of their writers.

Hold at FF: the worst paths run between ``u_itx.transpose2`` flops
(``transpose2[146]`` to ``[176]``, +4.9 ps), the same in both modes; the ECO
stage repaired them to its 3 ps margin on the flow's extraction. Every SRAM
input meets its 72.5 ps check.
