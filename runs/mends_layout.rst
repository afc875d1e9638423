Mends of releases 1.6 and 1.7: runs 84 to 101
==============================================

Releases 1.6 and 1.7 carry the mends of ``eco/compact/rtl`` (seven patches)
and the bench cases of ``eco/compact/tb`` (four patches). This record gives
what each layout run changed and found, the whole sign-offs on them, and what
failed or went unchecked. Figures are the flow's own at SS with the 45% SRAM
derate unless they name sign-off.

What each run changed and found
-------------------------------

=====  =======  ===================================================  ===================================================
run    release  change                                               found
=====  =======  ===================================================  ===================================================
84     1.6      ``make compact`` with ``flow/recon.hresetn.sdc``     hresetn's 900 ps input delay against the 900 ps
                and the crossing bound kept into the reset           bound failed the synchroniser's recovery by
                synchroniser                                         217.4 ps
85     1.6      the bound dropped (removal check false into the      0 DRC; own checks passed; superseded by the
                synchroniser)                                        ``STATUS.busy`` change
86     1.7      line stores 2.97 um up, tapcell's 1 um halo in y:    sign-off ``frozen`` alone 4 of 4; 980 logic
                rows from y 2.16 um                                  cells in the rows under the stores; views
                                                                     comparison failed 2 of 168 arcs
87     1.7      soft placement blockage over the rows under the      views comparison 226 of 226
                stores
88     1.6      the final RTL (``STATUS.busy`` held after a          the ECO hung 263 port registers one by one from
                malformed beat)                                      the output net of ``u_port_r``'s pin gate; each
                                                                     hang made the rest 0.8 ps later, all ended
                                                                     180 ps late, the hold repair inserted 5,464
                                                                     buffers, routing ended with 2,981 violations and
                                                                     the extraction stopped (RCX-0577)
89     1.7      the final RTL (mends 1 to 6)                         0 DRC, setup +14.5 ps, hold +6.4 ps; whole
                                                                     sign-off failed ``clocks`` (below)
90     1.6      ``ECO_PORT_PER_NET`` = 4 (bdce5a2)                   setup +6.2 ps, hold +6.0 ps, 0 DRC; the bus
                                                                     plan failed 31 rows (rows of run 75); the
                                                                     four-state latency runs failed (below)
91     1.6      mend 7 and ``ECO_PORT_EARLY_PS`` = 40 (670466d)      setup +6.1 ps, hold +6.0 ps, 0 DRC; 63 port
                                                                     registers hung; 73 of the 128 registers of
                                                                     ``u_port_ent.data_q`` early by 57 to 70 ps
                                                                     left, their leaf nets at the cap of 4 hangs;
                                                                     whole sign-off failed ``clocks`` (below);
                                                                     7,082 hold buffers
92     1.7      the same (670466d)                                   setup +14.5 ps, hold +6.4 ps, 0 DRC;
                                                                     ``u_port_ar.valid_q`` (51.3 ps early) and 1
                                                                     late register hung; whole sign-off: OPEN only
                                                                     on ``placement``'s tool row (below)
93     1.6      trial: the SRAM clock plan judges its slew bounds    ``u_cb1`` hung at -4.1 ps input hold (run 91:
                against the leaf's own slew and the net's loads      -52.0 ps on its leaf); 7,244 hold buffers
                before the hang (6a9cccf, reverted in bb923c7)       against 7,082; not kept
94     1.6      ``ECO_PORT_EARLY_GROUP`` = 1: the early port         14 groups (128 registers) hung, worst 44.3 ps
                registers of one leaf net on one shared buffer       from the mean on the ECO's arrivals; setup
                (a456754)                                            +6.2 ps, hold +5.4 ps, 0 DRC; whole sign-off:
                                                                     SIGNOFF PASS (below); 7,129 hold buffers
95     1.6      release run of run 94: ``make signoff-1.6``          DEF, final netlist and GDS (stamps cleared)
                ``SIGNOFF_ARGS_1_6=--release`` in a fresh clone of   equal to run 94's; SIGNOFF PASS, 32 passed,
                5dba6b9 (``runs/release_1_6.rst``)                   record 22 of 22
96     1.6      trial: every hold repair buffers only the ends that  tree 4,819 hold buffers (run 94: 5,349),
                miss its margin (``HOLD_MISSED_ONLY``)               global route 1,592 (1,127), ECO 178 (653);
                                                                     setup +11.3 ps, hold +4.9 ps
97     1.6      trial: also u_port_ent's hung clock buffer at the    u_port_ent's unit from clknet_leaf_0_clk; 9
                driver of its net (``PORT_UNIT_AT_DRIVER``)          macros on the root; tree 3,015, global route
                                                                     797, ECO 41; setup +27.1 ps, hold +6.2 ps;
                                                                     sign-off ``--only clocks,slack,electrical``:
                                                                     setup +24.8 ps, hold +3.0 ps, port skew
                                                                     23.3 ps
98     1.6      trial: also the macro pin's own slew kept            ``u_cb1`` on clknet_2_2_0_clk at +3.4 ps input
                (``PLAN_PIN_SLEW_KEEP``)                             hold; census 2,743 hold buffers; setup +10.6
                                                                     ps, hold +5.9 ps; sign-off ``--only
                                                                     clocks,slack,electrical``: setup +18.6 ps,
                                                                     hold +0.02 ps (``u_ls_ci`` writes at the
                                                                     ECO's 6 ps margin), port skew 23.7 ps
99     1.6      trial: also ``ECO_HOLD_MARGIN`` = 10, on run 98's    ECO 357 hold buffers, 3,043 in all; setup
                route                                                +10.6 ps, hold +10.0 ps; sign-off ``--only
                                                                     slack``: hold +3.8 ps at FF
100    1.6      ``make compact`` with the four settings (6c84368)    DEF equal to run 99's; 0 DRC; census 3,043
                                                                     hold buffers; whole sign-off: SIGNOFF PASS
                                                                     (below); the bus plan rows written again
101    1.6      release run of run 100: ``make signoff-1.6``         DEF, final netlist and GDS (stamps cleared)
                ``SIGNOFF_ARGS_1_6=--release`` in a fresh clone of   equal to run 100's; SIGNOFF PASS, 32 passed,
                5b891f5 (``runs/release_1_6.rst``)                   record 22 of 22
=====  =======  ===================================================  ===================================================

Runs 96 to 99 were built in ``build/recon_compact_try`` (96 and 97) and
``build/recon_compact_try3`` (98, and 99 from its global route). Release
1.7's DEF stayed byte for byte the same under the flow of 6c84368 (``make
wide`` into ``build/recon_wide_chk``, MD5 82c35fae...), which release 1.7
builds with none of the four settings. Run 100 was built by ``make compact``
at 6c84368 and equals run 99 byte for byte (MD5
b297da2d5438b7e0990a11116dca1a63).

Runs 91 and 92 were built again at ce9d816 from empty build folders: the same
figures, and views equal byte for byte. Release 1.7's DEF stayed byte for byte
the same (md5 82c35fae1a1de26881caedc44158d693) after the ECO script took
``ECO_PORT_EARLY_GROUP``, which release 1.7 does not set. Run 94 was built
twice, in ``build/recon_compact_grp`` and ``build/recon_compact``, with equal
DEFs (md5 b1efcb363839d98ba7bc195794b17084).

Whole sign-offs
---------------

=====================  =================================  =================================  =================================  =================================  =================================
item                   run 89 (release 1.7, bdce5a2)      run 92 (release 1.7, ce9d816)      run 91 (release 1.6, ce9d816)      run 94 (release 1.6, a456754)      run 100 (release 1.6, 6c84368)
=====================  =================================  =================================  =================================  =================================  =================================
verdict                SIGNOFF FAIL, 29 passed            SIGNOFF OPEN, 30 passed            SIGNOFF FAIL, 30 passed            SIGNOFF PASS, 31 passed            SIGNOFF PASS, 31 passed
failed or open         ``clocks``: port skew 47.2 ps;     ``placement``: ``legal`` on its    ``clocks``: port skew 59.7 ps,     --                                 --
                       ``placement`` open                 tool row                           73 of 748 registers over 45 ps
setup, SS, func        +20.3 ps                           +20.3 ps                           +13.1 ps                           +13.0 ps                           +18.6 ps
setup, SS, shift       --                                 +174.1 ps                          +222.1 ps                          +222.1 ps                          +161.1 ps
hold, FF               +6.3 ps                            +6.3 ps                            +6.0 ps                            +4.7 ps                            +3.8 ps
port skew, SS          47.2 ps                            31.9 ps                            59.7 ps                            42.7 ps                            24.3 ps
clock slew, TT         --                                 41.8 ps                            34.6 ps                            34.6 ps                            36.0 ps
workload power, TT     157.68 mW                          157.69 mW                          114.58 mW                          114.37 mW                          113.85 mW
clock network power    --                                 9.98 mW                            9.20 mW                            8.98 mW                            8.96 mW
leakage, TT            --                                 2.45 mW                            2.44 mW                            2.44 mW                            2.44 mW
static IR drop         --                                 1.00% (6.99 mV)                    1.10%                              1.10% (7.71 mV)                    1.20% (8.40 mV)
faults                 16 of 16                           16 of 16                           8 of 8                             8 of 8                             8 of 8
gatesim                24 of 24                           24 of 24                           24 of 24                           24 of 24                           24 of 24
slack                  42 of 42                           42 of 42                           42 of 42                           42 of 42                           42 of 42
=====================  =================================  =================================  =================================  =================================  =================================

Each is ``signoff run signoff/recon_wide.toml --record`` or ``signoff run
signoff/recon_compact.toml --record`` (signoff 1.6d) on the layout that
``make wide`` or ``make compact`` built, with the views of ``views/wide`` or
``views/compact``. ``antenna`` and ``levels`` were N/A; ``record`` was N/A,
since each run wrote its figures to ``runs/signoff.csv``.

Excerpts of run 92's report::

    PASS  frozen       4 of 4 items passed
    PASS  clocks       16 of 16 items passed
    PASS  faults       16 of 16 items passed
    OPEN  placement    3 of 4 items passed
            error legal: check_placement gave no verdict [open: tool: ...]
    SIGNOFF OPEN recon_wide (not signed off): 30 passed; open: placement;
      not applicable: antenna, levels, record

Excerpt of run 94's report::

    PASS  clocks       16 of 16 items passed
    PASS  faults       8 of 8 items passed
    SIGNOFF PASS recon_compact: 31 passed; not applicable: antenna, levels,
      record

Excerpt of run 100's report::

    PASS  rebuilt      11 of 11 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  faults       8 of 8 items passed
    SIGNOFF PASS recon_compact: 31 passed; not applicable: antenna, levels,
      record

Run 100's record replaced run 94's rows of ``recon_compact`` in
``runs/signoff.csv``, as run 94's had replaced run 91's. Excerpt of run 91's report::

    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/clk: 0.059703 ns (at most 0.045),
            u_port_ent.data_q[38]$_DFF_P_/CLK at 0.219, mean 0.2787;
            73 of 748 port registers over
    SIGNOFF FAIL recon_compact (not signed off): 30 passed; failed: clocks;
      not applicable: antenna, levels, record

Sign-off's ``placement`` check on release 1.7
---------------------------------------------

``check_placement`` in openroad 26Q2, which ``placement``'s ``legal`` item
runs, stops on "vector::_M_range_check: __n (which is 512) >=
this->size() (which is 479)" on runs 89 and 92. The rows leave the 171 row
positions from y 2.97 to 49.14 um empty, between the three rows under the
line stores and the rows above them. The same database with a 10.8 um row
added at each empty position gave no violation, and laypnr's
``check_placement`` on the ECO stage's database passes (``make
check-wide-placement-legal``; its bad case, a cell moved a tenth of a site off
its site, fails). The item stays open on its 'tool:' row of
``signoff/pending``.

Port skew of release 1.6
------------------------

The ECO (``flow/eco_port_skew.tcl``) hangs port registers by their late
arrival at SS against the mean late arrival of every flop of ``clk``: 298.0
ps on run 91, where sign-off's mean of the arrivals midway between early and
late is 278.7 ps. Run 91's tree put 128 registers of ``u_port_ent.data_q`` on
14 leaf nets under the port's gate, 57 to 70 ps before the mean. With
``ECO_PORT_PER_NET`` = 4 the ECO hung four of them from each leaf net and
left the rest: sign-off found 73 over 45 ps. Run 94 hangs the early registers
of each leaf net together on one BUFx8 fed from that net, which takes their
pins off the net and adds one load to it; the ECO's arrivals put the worst of
the 14 groups at 44.3 ps from the mean, the others at 32.6 to 41.6 ps.
Sign-off's ``clocks`` gave 42.7 ps on run 94 (``--only clocks`` on the build
in ``build/recon_compact_grp``, then the whole sign-off), 16 of 16 items.

On run 100 the tree hangs ``u_port_ent``'s unit from clknet_leaf_0_clk with
its buffer at that net's driver (``PORT_UNIT_AT_DRIVER``): its 128 port
registers' mean late arrival is 287.5 ps at SS, against 229.5 ps on run 94
and the mean of every register, 288.5 ps. The ECO hangs four late port
registers (35.4 to 41.1 ps after its mean of 297.4 ps) and no group of
early ones. Sign-off's ``clocks`` gives 24.3 ps, 16 of 16 items.

The four-state latency runs of run 90
-------------------------------------

``make compact-latency`` failed on run 90 in two ways, both in the bench
runs and not in the layout:

1. ``res_hold`` in ``recon_itx`` fired 18 times after the soft resets that
   bench patch 3 sweeps over MB 2 of the ``errors`` run. The unit's clock
   ticks while the pipeline reset is up and may stop after it, so an attempt
   that started at the reset's last edge ended at the unit's next edge after
   the reset. This is fault 3's cause; mend 7 starts ``res_hold``,
   ``beat_held`` and ``a_pred_stable`` only at edges where the reset is low.
   Verilator's runs of the same bench had not fired it.
2. The ``reset`` runs failed "spurious interrupt": bench patch 4 held rst_n
   low for 1 and 2 hclk periods, below the interface's three, and set
   ``irq_quiet`` before ``ahb_irq`` had followed the ``IRQ_ENABLE`` write.
   The patch now holds rst_n for 3 and 4 periods and waits 2 hclk edges; both
   ``reset`` runs pass in four-state simulation (88 and 388 reads, each
   returning the value before the read or 0).

Hold buffers of release 1.6
---------------------------

The hold census (``make compact-hold-census``) counts 7,082 hold buffers on
run 91 and 7,129 on run 94, against 3,687 on run 75 and the specification's
4,977. Run 94's: 4,677 at SRAM inputs, 1,793 at flop D pins, 535 at scan
inputs and 124 other; its ECO added 47 more than run 91's at the flop D pins
and scan inputs after the group hangs. Release 1.6
now lays out its own netlist of the mended RTL, and the tree took another
shape: the SRAM clock plan left 11 of the 18 macros short of input hold, by
1.3 to 52.0 ps: ``u_cb1`` by 52.0 ps on its leaf, where every candidate net
gave its clock pin 60.1 ps of slew against the plan's 60 ps bound,
``u_ls_yi`` by 34.1 ps and ``u_mbb_f`` by 31.1 ps. The root net's loads were
at 116.7 ps of slew with a trunk relay on it, over the 110 ps bound. Run 93
judged both bounds against the state before the hang: 115 fewer buffers at
the tree stage, 162 more in all. Release 1.7's run 92 has 3,176.

Run 94's databases gave three causes, each traced before a trial:

1. Every hold repair padded ends that met hold. On run 94's tree database
   with its 5,349 tree-stage hold buffers taken out, ``u_cb0`` had no input
   under 5 ps of hold at FF, and ``u_cb0.u_macro/wd_in[10]`` met it by 15.5
   ps; ``repair_timing -hold -hold_margin 5`` on that database put five
   buffers on it (+121.8 ps), and 5,664 in all. With
   ``-hold_missed_only`` it left ``wd_in[10]`` at +12.6 ps and put 5,151.
   A margin just under 0 does not stop the padding (5,693).
2. ``u_port_ent``'s unit was hung from clknet_0_clk with its buffer beside
   the unit's gate, 129 um from the root: the root's loads reached 115.0 ps
   of slew at SS, over the clock plan's 110 ps bound, before any macro was
   tried, so every macro's candidates on the root were refused. The tree
   stage now stands that buffer at the driver of each net it tries.
3. ``u_cb1``'s gate drives its pin at 60.1 ps from every candidate net and
   from its leaf, over the plan's 60 ps bound: the plan refused every
   candidate and left it on its leaf 52.0 ps short. The plan now bounds a
   pin by the larger of 60 ps and its slew on its leaf.

Runs 96 to 99 took these one at a time (table above). With all three, the
ECO's last ends stood at its 6 ps margin, and sign-off read the worst
(``u_ls_ci`` writes from ``u_rec.row_blocks``) at +0.02 ps; the ECO keeps 10
ps in release 1.6. Run 100's census (``runs/hold_census_run100.rst``):
3,043 hold buffers, 1,327 at SRAM inputs, 1,239 at flop D pins, 460 at scan
inputs and 17 other, against the specification's 4,977. Its clock plan put
nine macros on the root through relays and ``u_cb1`` on clknet_2_2_0_clk;
``u_mbb_f`` stays 13.4 ps and ``u_ls_cf3`` 12.8 ps short of input hold at
the tree, and three others 1.3 to 8.8 ps (``u_ls_ci``, ``u_ls_cf2`` and
``u_ls_yf3``).

What failed or went unchecked
-----------------------------

1. Runs 84 and 88 produced no layout of record; runs 85, 90 and 94 were
   superseded; runs 93 and 96 to 99 were trials.
2. Run 89's whole sign-off failed ``clocks``; run 92's passed it. Run 91's
   failed ``clocks``; run 94's passed it.
3. ``placement``'s ``legal`` item on release 1.7 stays open on a tool row;
   the own check stands in.
4. Runs 91 and 94 missed the specification's 4,977 hold buffers (7,082 and
   7,129); run 100 meets it (3,043). Run 100's hold at FF is +3.8 ps at
   sign-off, against run 94's +4.7 ps.
5. ``make wide-latency`` on run 92 first failed one run, the final netlist's
   ``wideload`` with ``wideerrors``: the kernel's out-of-memory killer
   stopped poppy at 19.7 GB while a layout and a sign-off ran beside it. It
   was run again with less beside it and passed: latencies 2 and 3 cycles on the RTL and
   both netlists.
6. The own checks of ``make signoff``'s and ``make signoff-1.6``'s lists
   passed on runs 92 and 94, with the mutant kills (4 of 4 each) and the bad
   cases. ``make wide-checks-bad`` first failed: the constraints guard's
   default case dropped the first constraint file, now
   ``flow/recon.hresetn.sdc``, and kept the fast clock; 301f19e takes out
   ``flow/recon.fast.sdc`` by name, and the target passes.
7. Runs 95 and 101 are the release runs of runs 94 and 100 (SIGNOFF PASS,
   32 passed each, ``runs/release_1_6.rst``). No release run was made on
   run 92.
8. The own checks of ``make signoff-1.6``'s list passed on run 100: the bus
   plan after its rows were written again (22 held buses), the rest at the
   first attempt, ``make compact-latency`` among them (latencies 2 and 3
   cycles on the RTL and both netlists) and the fabric reset's two bad
   cases. ``make compact-mutant-kills`` (RTL only) and ``compact-checks-bad``
   were not run again on run 100.
