Release 1.5 layout
==================

Runs 57 to 66 lay out release 1.5: release 1.4's design, its RTL unchanged, made
to close with ``clk`` at 0.900 ns (1.11 GHz) at SS, on release 1.3's outline,
pins and pin order, with release 1.2's floorplan and release 1.4's SRAM clock
gates and clock plan (``make fast``, ``eco/fast.mk``). Run 57 is the trial ahead
of the plan ("Eidsvoll-RECON specification", section Release 1.5 speed grade).
Run 66 is the release layout; its whole sign-off passes
(``runs/signoff_run66.rst``). Figures are sign-off's for run 55 (release 1.4,
``signoff run signoff/recon_lowpower.toml --record``) and run 66 (``signoff run
signoff/recon_fast.toml --record``) unless a row names a project check or a
script. Paths through the SRAMs rest on their typical-only views and are
estimates.

Setup at 0.900 ns by class
--------------------------

Run 55 as laid out, timed at 900 ps on its own SS parasitics, against run 66 on
its own, both by ``flow/setup_classes.tcl`` (laypnr, SS, the constraints of
``flow/recon.fast.sdc``; every endpoint with ``CHECK_SLACK_MAX=100000``). Each
cell gives the endpoints that fail, the worst slack and the total negative
slack, in ps.

==========================  ===========================  ======================
class                       run 55 at 900 ps             run 66
==========================  ===========================  ======================
input-port budgets          6, -69.7, -275.6             0, +15.9, 0
output-port budgets         0, +30.2, 0                  0, +22.9, 0
SRAM reads                  3, -6.6, -13.0               0, +32.3, 0
SRAM writes                 0, +13.7, 0                  0, +49.1, 0
``u_mc``                    98, -48.4, -1,940.6          0, +27.5, 0
``u_rec``                   12, -59.1, -249.8            0, +47.4, 0
``u_itx``                   38, -34.7, -449.0            0, +36.6, 0
``u_lf``                    1, -4.8, -4.8                0, +36.5, 0
``u_refetch``               3, -6.4, -17.4               0, +47.5, 0
``u_ingress``               0, +68.1, 0                  0, +30.0, 0
``u_seq``                   0, +20.1, 0                  0, +77.5, 0
``u_port_ent``              0, +59.7, 0                  0, +48.5, 0
other units and wrappers    0, +74.9 or more, 0          0, +84.0 or more, 0
crossings                   0, +187.8, 0                 0, +305.9, 0
clock gates' enables        0, +51.5, 0                  0, +101.9, 0
all                         161, -69.7, -2,950.2         0, +15.9, 0
==========================  ===========================  ======================

Sign-off gives run 66 +15.6 ps at SS (``axi_arready`` into
``u_port_ar.valid_q``). The paths were fixed by the flow at 900 ps, with no RTL
change:

1. ``axi_arready`` into ``u_refetch.queue_count[0]`` (run 55: -69.7 ps): its four
   hold buffers of 1,000 ps (123.6 ps) are gone; the new placement and the hold
   repair at 900 ps keep the path's setup.
2. ``u_mc``, ``u_rec``, ``u_itx``, ``u_lf`` and ``u_refetch``: synthesis for 900
   ps at effort high (86,718 cells against 87,710), timing-driven placement
   and repair at 900 ps, with more LVT and SLVT cells (below). The launch and
   capture skews that run 55 had against these paths (12 to 62 ps) are the
   tree's; the tree keeps the same spread (clock skew 145.0 ps against
   130.8 ps).
3. SRAM reads: the clock plan times each macro at 900 ps; the worst read keeps
   +32.3 ps.

Before and after
----------------

================================================  ===============  ===============
figure                                            run 55           run 66
================================================  ===============  ===============
``clk`` period signed off                         1.000 ns         0.900 ns
setup at SS, func                                 +30.3 ps         +15.6 ps
setup at SS, shift                                +287.8 ps        +312.2 ps
hold at FF, both modes                            +4.9 ps          +1.7 ps
speed from the worst setup slack (estimate)       969.7 ps         884.4 ps
workload power at TT                              110.8 mW         115.3 mW
  macros, Liberty view                            8.98 mW          9.71 mW
  macros, allowance for IR analysis               68.00 mW         68.00 mW
  registers and latches                           17.83 mW         19.78 mW
  clock buffers                                   8.05 mW          9.06 mW
  combinational cells                             7.29 mW          8.04 mW
  hold buffers                                    0.47 mW          0.52 mW
  clock gates                                     0.19 mW          0.21 mW
leakage at TT (sign-off)                          2.42 mW          2.45 mW
  of it, standard cells                           0.10 mW          0.13 mW
standard-cell idle ratio (``idle_power``)         3.99%            4.36%
block idle ratio, macros' Liberty power           8.75%            9.01%
block idle ratio, allowance added                 65.49%           65.46%
cells as placed, taps apart                       105,020          104,060
  RVT                                             86,365 (82.24%)  80,362 (77.23%)
  LVT                                             11,849 (11.28%)  14,130 (13.58%)
  SLVT (own check ``slvt_share``, 25% at most)    6,806 (6.48%)    9,568 (9.19%)
cells synthesised (reference netlist)             87,710           86,718
utilisation (own check, 52% +- 2)                 51.6%            51.5%
hold buffers (census)                             5,227            4,977
  at SRAM inputs                                  1,796            2,075
  at flop D pins                                  2,799            2,224
  at scan inputs (SI)                             609              626
  at output ports                                 1                5
  other                                           22               47
clock network power (``clock_power_mw``)          8.23 mW          9.27 mW
clock buffers                                     2,031            2,038
clock gates                                       47               47
mean insertion delay to the registers, SS         334.8 ps         336.6 ps
port skew, worst corner                           45.3 ps (50)     30.5 ps (45)
clock slew at the registers, TT (limit 60 ps)     41.7 ps          41.7 ps
clock skew over every register                    130.8 ps         145.0 ps
static IR drop at TT                              0.99%            1.22%
wire length                                       1,346,980 um     1,373,560 um
================================================  ===============  ===============

Power by group is summed from sign-off's ``power/instances.tsv`` by
``tools/power_groups.py``; run 66's is at 1.11 GHz, run 55's at 1.0 GHz. The
idle rows come from the project check ``idle_power`` with release 1.5's
scripts, on each run's extracted wires read back as SPEF; run 55's record gave
3.69%, 9.09% and 68.01% with the extraction handed to the timer directly
(Known weaknesses, item 42). Run 66's idle run has ``clk`` at 0.9 ns. The
standard cells' leakage is
sign-off's total less the macros' 2.32 mW. The cell counts by threshold voltage
are taken from each DEF, taps, fill, decap and macros apart. The port skew row
gives each release's limit, 5% of its period. The mean insertion delay is
sign-off's ``clock_latency_ns``: the mean, over every register of ``clk``, of the
midway between early and late arrival at SS. It is release 1.4's within 1.8 ps,
since release 1.5 keeps the floorplan, the tree builder's settings and the clock
plan. The builder pads every branch to the latest: on run 66 these are the
subtrees of ``u_clkrst.u_icg_dq`` and ``u_clkrst.u_icg_ingress``, mean late
arrivals 451.3 and 444.8 ps at SS (project check ``clock_groups``), whose
gates stand in the fence beside the ``clk`` pin.

Hold buffers by branch
----------------------

``flow/hold_branches.tcl`` traces each hold buffer of class flop D pins to the
launch and capture registers of the worst hold path through it, at FF on each
run's own FF parasitics, with the SDC read on the wires
(``runs/hold_branches_run55.rst``, ``runs/hold_branches_run66.rst``). The
largest pairs of first clock gates (buffers, FF skew in ps):

==========================================================  ============  ============
launch gate to capture gate                                 run 55        run 66
==========================================================  ============  ============
input port to ``u_port_r.u_icg_pin``                        1,457, 36.1   875, 17.6
input port to ``u_port_ent.u_icg_pin``                      502, 30.0     468, 28.1
``u_port_ent.u_icg_entry0`` and ``entry1`` to               under 10      343, 83.8
``u_clkrst.u_icg_ingress``
``u_ls_ci.u_icg`` to ``u_clkrst.u_icg_rec``                 264, 112.7    76, 95.0
``u_clkrst.u_icg_rec`` within itself                        153, 0.1      203, 0.4
``u_clkrst.u_icg_lf`` within itself                         107, 2.9      under 20
``u_port_r.u_icg_entry1`` to ``u_clkrst.u_icg_refetch``     98, 52.2      under 10
``u_ls_yi.u_icg`` to ``u_clkrst.u_icg_rec``                 23, 112.0     64, 118.9
``u_ls_yf1.u_icg`` to ``u_clkrst.u_icg_lf``                 under 20      57, 108.5
==========================================================  ============  ============

What the trace shows, and what the flow fixed at the cause:

1. Most of these buffers sit on input ports. The inputs are timed against the
   register nearest the mean clock arrival, which shares no clock path with
   the input registers, so the check takes no reconvergence credit, and the
   input registers' gates sat 30 to 36 ps after that register at FF. The tree
   stage now moves each receiving port's unit (the input registers' gate and
   the gates of the FIFO entries that they write) as one, 25 ps before the
   mean: 1,959 buffers on these paths became 1,343.
2. Moving the input registers' gate alone (runs 58, 60 and 63) moved the need
   onto their FIFO entries; moving the unit moves it onto the entries' readers
   in ``u_ingress``, whose gate is the latest of the units (343 buffers).
3. The SRAM readers (``u_ls_*`` into ``u_rec`` and ``u_lf``) keep their
   buffers: the clock plan takes each line store's clock about 100 ps ahead of
   its readers to give its writes and input hold their margins at 900 ps.
4. 557 of run 66's 2,224 meet hold at FF without their buffers (690 of 2,799 on
   run 55); the tree stage put them in on placed wires, and no stage removes a
   hold buffer that the routed wires make needless.

The census by class is ``runs/hold_census_run66.rst``.
Runs
----

=====  ========================================================================
run    change and finding
=====  ========================================================================
57     The trial: release 1.4's netlist, placed, its tree built and routed by
       release 1.4's flow with only the period, the crossing bounds and the
       scan-input exception changed (``make fast-trial FAST_TRIAL_STAGE=gds``).
       Tree stage +0.5 ps at SS. Sign-off ``slack``: setup +28.5 ps at SS, hold
       -10.8 ps at SS at ``axi_rdata`` into ``u_port_r.data_q`` (21, 40 and 48
       endpoints at SS, TT and FF). ``constrained``: no bound on ``scan_in[6]``
       and ``scan_in[7]`` into ``hclk`` ``SI`` pins, since a false path gives
       none. ``clocks``: port skew 53.3 ps against 45 ps (5% of the period),
       slew 61.7 ps at TT. 4,986 hold buffers (the census stopped: six
       tree-stage buffers were taken out by a later repair). An earlier
       tree-stage attempt without the scan exception left the setup repair on
       the 100 ps path from ``scan_in[6]`` (-716 ps for ``hclk``).
58     Netlist synthesised for 900 ps at effort high; input registers' gates of
       ``u_port_r`` and ``u_port_ent`` hung 25 ps before the mean (moved 30.1
       and 20.9 ps). Sign-off ``slack`` 42 of 42 (+25.2 ps setup, +5.4 ps hold);
       4,176 hold buffers, 354 of them from ``u_port_r``'s inputs into its FIFO
       entries. Its ``clocks`` check read an SDC edited during the run and
       stopped; not judged.
59     Run 58 with ``ingress_region`` and ``itx_region`` taken off for the tree
       (Known weaknesses, item 37): mean arrival 318.8 ps against 321.0 ps at
       SS, 5,071 hold buffers. Not taken.
60     Scan inputs into ``hclk`` chain heads timed on ``hclk``. The new
       placement left ``u_port_r``'s inputs 40 ps late, and the early step moved
       them 70 ps: 6,751 hold buffers, 1,830 from ``u_port_r``'s inputs into its
       entries.
61     Each unit's entry gates hung to follow its input gate: the nets up their
       branches gave -18.5 ps or nothing against the -65.1 ps asked. Not kept.
62     No early step; gated port groups hung from 25 ps late; the SDC read
       again on the wires at global route and in the ECO (review V1). Sign-off
       ``slack`` 42 of 42 (+14.0 ps setup, +5.4 ps hold); 6,608 hold buffers:
       the clock plan left ``u_rw_c0``, ``u_rw_y0`` and ``u_rw_y1`` on their
       leaves, 54.6 ps short of input hold, since every net up their branches
       ran over 80 ps of slew at a hung buffer's input.
63     Bound at a hung buffer's input 110 ps: the plan moved every macro, but
       the port step hung ``u_port_r``'s input gate 43 ps early alone: 7,135
       hold buffers (1,355 on ``axi_rdata`` inputs, 1,035 into the entries).
64     The receiving ports' units moved as one: the input gate hung 25 ps before
       the mean and both entry gates put on its new clock net (``u_port_r``
       365.1 to 309.3 ps, ``u_port_ent`` 360.5 to 334.7 ps at SS, mean 325.0
       ps); 4,797 hold buffers. Sign-off: hold -0.5 ps at FF at
       ``u_port_ent.entry0_q[110]`` into ``u_ingress.mb[566]``; port skew 72.1
       ps at SS (``u_ingress.frame[307]``, a chain end; four registers over);
       ``constrained``, ``sdc`` and ``exceptions`` pass.
65     Run 64 to the finish, the ECO keeping 6 ps of hold: 4,918 hold buffers,
       sign-off ``slack`` 42 of 42 (+7.3 ps setup, +2.0 ps hold). A second
       build from scratch gave the same DEF and netlist byte for byte.
66     Run 64 to the finish, the ECO hanging each port register more than 30 ps
       late on the extracted wires before its repairs: five hung
       (``u_port_ar.valid_q``, ``u_port_ent.ready_q``, ``u_port_ent.valid_q``,
       ``pix_ready_q``, ``u_ingress.frame[307]``). 4,977 hold buffers; sign-off
       ``slack`` and ``clocks`` pass. The release layout.
=====  ========================================================================

Runs 59, 61 and 63 were judged by the flow's figures and the hold census. The
port skew readings of runs 65 and 66 before sign-off came from a debugging
script that is not committed; sign-off alone judges port skew. Runs 62 to 66
share one placement, since the stages whose inputs did not change were kept.

What failed or went unchecked
-----------------------------

1. Hold at FF keeps +1.7 ps on run 66. The ECO keeps 6 ps on its own
   extraction, and sign-off's extraction gives up to 4.5 ps less.
2. The hold buffers at the input ports stay (1,343 on 387 inputs); the move of
   the receiving ports' units took 616 of them and put 343 on the entries'
   readers.
3. The trial of Known weaknesses, item 37 (regions taken off for the tree) did
   not help on release 1.5's placement (run 59).
4. The flow's readings of port skew on runs 64 to 66 came from a debugging
   script that is not committed; sign-off judged port skew on runs 57, 64 and
   66.
5. The speed from the worst setup slack, 884.4 ps, is an estimate: no layout
   was closed or signed off at that period.
6. ``checks/bus_plan_bits.tcl`` and ``flow/sram_slack.tcl`` read the SDC before
   the parasitics (Known weaknesses, item 43).
