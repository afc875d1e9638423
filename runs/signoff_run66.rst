Whole sign-off on run 66, release 1.5
=====================================

Run 66 is release 1.5's layout: release 1.4's design made to close with ``clk``
at 0.900 ns (1.11 GHz) at SS, on a new layout of release 1.3's outline, pins and
pin order ("Eidsvoll-RECON specification", sections Release 1.5 speed grade and
Release 1.5 layout; ``runs/fast_layout.rst``). One whole ``signoff run
signoff/recon_fast.toml --record``, on the flow and layout of commit 0300fd3 and
the views of b0083fd, judged it in both modes at SS, TT and FF with the SRAMs
derated 45% and their hold checks made 45% longer, and ended::

    SIGNOFF PASS recon_fast: 31 passed; not applicable: antenna, levels, record

It wrote the 21 rows of ``recon_fast`` in ``runs/signoff.csv``, so the record
check was not compared. The run took 28 minutes. ``frozen`` compared the layout
with release 1.3's outline-and-pins view (``views/eco2/recon_pins.def``): 0
changes of ports, pins, pin order and outline. ``equiv`` compared the final
netlist with release 1.5's synthesised netlist, ``rtl`` with release 1.5's
patched RTL (release 1.4's), ``faults`` planted release 1.4's eight faults and
saw each fail its bench run, and ``rebuilt`` held ``views/fast/`` equal to the
views that ``make fast-views`` built (11 of 11). The ``sdc`` check took the
clock at 0.9 ns, the crossings' bounds at 0.9 ns and the early ``-cell_check``
derate of 1.45 on the three SRAM masters (23 of 23 items); ``constrained``
found every path between the clocks bounded (19 of 19). The bench applied
``clk`` at 0.9 ns and ``hclk`` at 2.0, 3.1 and 9.7 ns (16 of 16). The project's
own checks ran on the same layout (``make fast-checks``, ``fast-latency``,
``fast-check-power-sources``, ``fast-hold-census``, ``fast-sram-slack``,
``check-fast-spares``, ``check-fast-faults``) and all passed.

Figures
-------

=========================  ================================  ===========================
figure                     run 66 (release 1.5, 0.900 ns)    run 55 (release 1.4, 1.000 ns)
=========================  ================================  ===========================
SRAM derate                45%, setup and hold checks 1.45   the same
setup slack, SS            +15.6 ps (func), +312.2 ps        +30.3 ps, +287.8 ps
                           (shift)
hold slack, FF             +1.7 ps (both modes)              +4.9 ps
speed from the worst       884.4 ps, 1.131 GHz (estimate)    969.7 ps, 1.031 GHz
setup slack at SS
clock at TT                slew 41.7 ps                      41.7 ps
clock at SS, ``clk``       mean arrival 336.6 ps,            334.8 ps, 45.3 ps
                           port skew 30.5 ps (limit 45)      (limit 50)
clock skew over all        145.0 ps                          130.8 ps
registers                
placed cells               104,060 (synthesis 86,718)        105,020 (87,710)
utilisation                51.50%                            51.60%
static IR drop             1.22% (8.52 mV at TT)             0.99% (6.94 mV)
power, workload, TT        115.3 mW at 1.11 GHz; macros      110.8 mW at 1.0 GHz, 77.0 mW
                           77.7 mW of it, 68.0 mW the        macros
                           allowance for IR analysis
                           (estimate)
clock network power        9.27 mW                           8.23 mW
leakage                    2.45 mW (macros 2.32 mW)          2.42 mW (macros 2.32 mW)
wire length                1,373,560 um                      1,346,980 um
frozen                     ports, pins, pin order, outline   the same
                           against release 1.3: 0 changes
router and DRC markers     0 and 0; LVS clean                the same
gate-level runs            24 of 24                          24 of 24
coverage                   99.42% of lines, 97.70% of        the same
                           branches
mutants                    93.3% (28 of 30), 95.0% (19 of    the same
                           20 in control); survivors 7, 25,
                           96
faults                     8 of 8 planted faults caught      8 of 8
=========================  ================================  ===========================

Run 55's leakage is sign-off's ``leakage_power_mw`` of its record run. The
release's RTL is release 1.4's, so sign-off draws the same mutants: survivor 25
(``u_cb1.u_icg``'s enable stuck at 1) is killed by the unit bench ``sram_gate``
on release 1.5's copy (``make fast-mutant-kills``), and mutants 7 and 96 by the
unit benches ``clock`` and ``port`` (``make mutant-kills``).

Worst paths
-----------

Setup at SS, func: the worst paths start at the input ``axi_arready`` (550 ps
budget against the mean clock arrival, 350 ps left in the 900 ps cycle) and end
at ``u_port_ar.valid_q`` (+15.6 ps) and the enable of ``u_port_ar.u_icg_bank``
(+27.1 ps); the first register-to-register paths run in ``recon_mc``'s filters,
``u_mc.g_vertical[1].u_filter.coef4[1]`` to ``right_q[12]`` (+29.7 ps). In
shift mode the worst path is the crossing bound from ``u_ahb.addr_q[4]`` into
``u_ahb.u_core.read_data_q[0]`` (+312.2 ps).

Hold at FF: the worst paths end in ``u_ingress``: ``u_seq.mb_y_q[2]`` into
``u_ingress.mb[581]`` (+1.7 ps) and ``u_port_ent.entry1_q[34]`` into
``u_ingress.frame[234]`` (+2.8 ps), the same in both modes. The ECO stage
repaired them to its 6 ps margin on the flow's extraction (+6.2 ps); sign-off's
extraction gives 4.5 ps less (Known weaknesses, item 38). Every SRAM input meets
its 72.5 ps check.
