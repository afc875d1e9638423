Release 1.2 layout: runs 30 to 36
=================================

Release 1.2 lays out release 1.1's RTL again, on release 1.1's outline and
pins, so that the block meets timing with the SRAMs derated 45% ("Eidsvoll-RECON
specification", sections Constraints and Release 1.2 layout). ``make margin``
builds it in ``build/recon_margin`` with release 1.0's flow, stage for stage, at
8 threads; one pass from the netlist to the GDS took about 9 minutes. Run 30
measured release 1.1 at 45%; runs 31 to 35 are the attempts that decided the
layout; run 36 is release 1.2's layout.

Measure first: release 1.1 at 45% (run 30)
------------------------------------------

``signoff run signoff/recon_margin.toml --only slack -D
layout=build/recon_eco1`` timed run 28's routed layout with release 1.2's
constraints. Setup fails at SS alone: 32 of 43,218 endpoints, worst -64 ps, -913.9
ps in all. TT and FF pass, and hold passes at every corner (+7.1 ps at FF).
``flow/sram_slack.tcl`` (``make margin-sram-slack SRAM_SLACK_DEF=...``) on
sign-off's parasitics sorts the failing endpoints; it counts one endpoint more,
since it reads the kit's Liberty where sign-off reads its own copy:

==================  =========  ==========  ==========
class               endpoints  worst (ps)  total (ps)
==================  =========  ==========  ==========
from an SRAM        33         -64.9       -943.8
into an SRAM        0          none        none
the rest            0          none        none
==================  =========  ==========  ==========

Every failing endpoint is a ``u_itx.low_b`` flop read from ``u_cb0`` or ``u_cb1``.
The worst path: ``u_cb0``'s clock pin at 363 ps, the read 316 ps, the read data
150 um to ``u_itx``, its select and 10 full adders 639 ps, against the capture
clock at 309 ps. The paths into the two buffers keep +176.6 and +186.6 ps, every
other SRAM read at least +193.7 ps and every other write at least +112.2 ps.

This decided the plan. The floorplan could shorten only the 150 um of wire,
which leaves about 25 ps with the flop's setup (design review S3). The rest had
to come from the 54 ps of clock skew between the buffers and their reader, and
the writes into the buffers had 176.6 ps to give. No other SRAM path needed a
move, so no other macro moved.

What each run changed and found
-------------------------------

All slacks are at SS with the 45% derate; placement figures use ideal clocks
and placement wires, the others the flow's extraction unless they name
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - run
     - change
     - result
   * - 30
     - run 28 timed with release 1.2's constraints
     - sign-off setup -64 ps at SS; the table above
   * - 31
     - ``u_cb0`` and ``u_cb1`` 22 um east; regions holding the flops of
       ``u_ingress`` (west of the buffers' channel) and of ``u_itx`` and
       ``u_dq`` (east of it)
     - the regions first overlapped the clock gates' fence, and the legaliser
       found no row for the 8 gates (DPL-0036); the itx region now goes round
       the fence. The global placer then kept every other cell out of the
       regions: ``u_itx``'s gates stood east of its region (median x 238 um) and
       the area under the buffers stayed empty. ``u_cb0``'s read +33.7 ps at
       placement, against -39.3 ps on run 19's placement timed alike
   * - 32
     - the regions hold their units whole: the flops by name, the gates by the
       units of their neighbours (``flow/unit_of.tcl``)
     - the coefficient path stands in one cluster at x 98 to 198 um; reads
       +29.2 ps (``u_cb0``) and +33.7 ps (``u_cb1``) at placement, writes +293.3
       and +319.3 ps; 96,263 cells placed
   * - 33
     - after the tree, the buffers' clock pins hung straight on a net up their
       branch of the tree
     - ``u_cb0``'s clock pin had 166 ps of slew (limit 50 ps at the tree, 60 ps
       at TT in sign-off): dropped at the tree
   * - 34
     - a BUFx8 of their own for the two clock pins, fed from the net up the
       branch whose arrival lies nearest 100 ps before the leaf
       (``flow/cts_margin.tcl``); 1,000 spare cells
     - flow +24.3 ps, hold +5.2 ps, DRC 0, 103,294 cells. A second build gave
       the same DEF byte for byte. Sign-off slack +32.3 ps (SS), hold +5.2 ps
       (FF); sign-off's clocks check failed: ``pix_ready_q`` 53.7 ps after the
       mean clock arrival of the port flops at SS (limit 50 ps), 2 of 749 over
   * - 35
     - a buffer of their own also for the ungated port flops more than 25 ps
       late by the flow's estimate: ``pix_ready_q`` and
       ``u_port_ent.ready_q``; the buffers' own buffers join the region they
       stand in, so they stay beside the pins
     - flow +34.1 ps, hold +6.4 ps, 103,407 cells, 3,630 hold buffers. Whole
       sign-off: 30 checks passed, setup +44.2 ps (SS), hold +6.3 ps (FF),
       clocks passed; ``sdc`` failed, since the early ``-cell_check`` derate
       of 0.55 shortens the SRAM hold times, a derate that helps
   * - 36
     - the SRAMs' setup checks derated 1.45 (``-cell_check -late``), their
       hold checks not derated
     - release 1.2's layout; figures below

Run 36 against run 28
---------------------

Run 28 is release 1.1's layout, timed at 45% in run 30; run 36 is release
1.2's. Sign-off figures come from each run's whole sign-off (run 28: the
record of release 1.1; run 36: ``signoff run signoff/recon_margin.toml
--record``), flow figures from the flow's own extraction, own checks from
``make margin-checks`` and ``make eco1-checks``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - run 28 (release 1.1)
     - run 36 (release 1.2)
   * - synthesised cells, SRAMs apart
     - 87,568
     - 87,568 (the same netlist)
   * - placed cells, fill and taps apart
     - 104,159
     - 105,402
   * - hold buffers (cells ``hold<N>``)
     - 5,114
     - 6,061
   * - setup repair buffers (cells ``rebuffer<N>``)
     - 6,315
     - 6,170
   * - slew repair buffers (cells ``load_slew<N>``)
     - 1,832
     - 2,144
   * - clock buffers
     - 2,118
     - 2,129
   * - spare cells, tie cells
     - 0, 0
     - 1,000, 100
   * - setup WNS at SS with 45%, sign-off
     - -64.0 ps (run 30)
     - +27.5 ps
   * - setup TNS at SS with 45%, sign-off
     - -913.9 ps, 32 endpoints (run 30)
     - 0 ps
   * - worst coefficient read at SS with 45%, sign-off
     - -64.0 ps (``u_cb0``)
     - +28.4 ps (``u_cb1``)
   * - hold WNS at FF, sign-off
     - +7.1 ps
     - +6.8 ps
   * - SLVT share, own check
     - 6.26%
     - 4.72%
   * - utilisation, own check
     - 51.4%
     - 51.6%
   * - workload power at TT, sign-off
     - 153.3 mW
     - 154.0 mW
   * - idle power over workload power, own check
     - 3.81%
     - 3.97%
   * - static IR drop, sign-off
     - 1.41% (9.90 mV)
     - 1.44% (10.06 mV), at ``u_cb0``
   * - DRC, sign-off
     - clean
     - clean (0 violations of 258 rules)
   * - port skew at SS, sign-off
     - within 50 ps
     - 37.0 ps (``u_port_ar.bank_q[3]``)
   * - held buses, bus plan by every bit
     - 20 (checked against a draft)
     - 20, each as planned

The slack of each SRAM's read and write at SS with 45%, and hold at FF with
the SRAMs' early side at 0.55, from ``flow/sram_slack.tcl`` with release 1.2's
constraints on sign-off's parasitics of each run (run 30 for run 28; run 36's
whole sign-off; in ps):

====================  ==========  ==========  ==========  ==========
SRAM, path            setup r28   setup r36   hold r28    hold r36
====================  ==========  ==========  ==========  ==========
``u_cb0`` read             -64.9       +47.4      +102.7       +55.0
``u_cb0`` write           +176.6      +172.7       +37.9       +54.0
``u_cb1`` read             -46.4       +25.4      +100.0       +64.7
``u_cb1`` write           +186.6      +223.8       +41.6       +43.0
``u_ls_yi`` read          +437.2      +351.8      +112.6      +133.0
``u_ls_yi`` write         +389.6      +407.3       +25.8       +30.6
``u_ls_ci`` read          +478.7      +392.1       +93.4      +110.5
``u_ls_ci`` write         +378.7      +197.3       +29.0       +28.1
``u_ls_yf0`` read         +219.2      +112.9      +113.3      +151.4
``u_ls_yf0`` write        +392.5      +320.9       +42.9       +28.9
``u_ls_yf1`` read         +367.9      +208.6      +101.1      +129.9
``u_ls_yf1`` write        +328.7      +302.4       +37.9       +26.5
``u_ls_yf2`` read         +235.5       +82.8      +109.7      +124.0
``u_ls_yf2`` write        +403.6      +306.4       +37.6       +36.4
``u_ls_yf3`` read         +274.0      +172.9      +111.5      +132.4
``u_ls_yf3`` write        +346.9      +319.5       +41.2       +30.9
``u_ls_cf0`` read         +193.7      +263.5      +123.9      +143.4
``u_ls_cf0`` write        +376.5      +328.3       +28.8       +23.8
``u_ls_cf1`` read         +275.3      +218.2      +115.2      +131.0
``u_ls_cf1`` write        +404.8      +323.8       +27.1       +29.3
``u_ls_cf2`` read         +288.3      +296.3       +97.8      +121.4
``u_ls_cf2`` write        +425.8      +350.8       +27.6       +29.4
``u_ls_cf3`` read         +362.8      +304.8       +92.8      +117.6
``u_ls_cf3`` write        +384.4      +404.5       +31.7       +27.9
``u_mbb_r`` read          +371.4      +204.6      +103.4      +120.6
``u_mbb_r`` write         +170.6      +143.7       +29.1       +28.5
``u_mbb_f`` read          +422.6      +413.7      +107.0       +91.7
``u_mbb_f`` write         +112.2       +76.7       +25.8       +25.2
``u_rw_y0`` read          +299.3      +324.3      +113.3      +106.1
``u_rw_y0`` write         +198.7      +215.9       +27.0       +28.1
``u_rw_y1`` read          +296.8      +283.5      +114.6      +106.2
``u_rw_y1`` write         +205.0      +208.3       +26.5       +23.0
``u_rw_c0`` read          +294.7      +248.5      +105.9      +115.0
``u_rw_c0`` write         +187.9      +181.0       +32.5       +27.8
``u_rw_c1`` read          +273.9      +238.1      +111.2      +114.3
``u_rw_c1`` write         +210.7      +207.0       +28.3       +36.6
====================  ==========  ==========  ==========  ==========

The script reads the kit's Liberty where sign-off reads its own copy, so its
worst coefficient read on run 36 (``u_cb1``, +25.4 ps) lies 3.0 ps under
sign-off's (+28.4 ps). Every SRAM path meets at both corners on run 36; the
least are ``u_ls_yf2``'s read, +82.8 ps at SS, and ``u_rw_y1``'s write, +23.0 ps
of hold at FF.

Hold at its cause
-----------------

The hold census of run 36 (``runs/hold_census_run36.rst``, ``make
margin-hold-census``) counts 6,061 hold buffers, against run 19's 5,085:

==============================  =========  =========  =========
endpoint class                  run 19     run 35     run 36
==============================  =========  =========  =========
SRAM inputs                     2,919      1,515      3,783
flop D                          1,497      1,355      1,550
scan inputs (SI, lockups)       570        498        678
other                           99         30         32
ports                           0          0          18
total                           5,085      3,630      6,061
==============================  =========  =========  =========

The SRAM inputs are the cause. Run 35 derated the SRAMs' hold checks by 0.55
and needed 1,515 buffers there; sign-off refused that derate, and run 36, with
the view's hold times, needs 3,783. Against run 19 the SRAM inputs take 864
more: run 36's clock tree reaches the port flops at a mean of 363.8 ps at SS
against about 303 ps on run 34, and every SRAM input whose data come from a
flop on a shorter branch than the macro's clock pin needs the difference in
delay. The tree's depth was not traced further. Flop D and scan inputs stay
within 181 of run 19.

What failed or went unchecked
-----------------------------

1. Run 34's sign-off failed its clocks check (port skew 53.7 ps at SS) and run
   35's its ``sdc`` check (an early ``-cell_check`` derate); both are mended
   in the flow and run 36 passes.
2. The hold buffers rose to 6,061 from run 19's 5,085 (above). A tree that
   balances the SRAM clock pins with the flops that write them was not tried.
3. ``flow/sram_slack.tcl`` classes endpoints by whether a path starts or ends
   on an SRAM pin; it is an own analysis script, not a check, and no bad case
   was run for it.
4. The regions and the port-flop buffers are judged at the tree with placed
   wires; their figures after routing come from sign-off alone.
5. The bus plan's rows are written by rule from run 36's own table
   (``tools/bus_plan_rows.py``): the check holds a rebuild or a later change
   of this layout to them, and it cannot show that another floorplan would
   have given shorter buses.
6. Sign-off's ``rtl`` check passed with 584 of 64,177 compare points resting
   on 20,000 random cycles (``u_itx.assembled``), as its note says.
7. The SRAMs' hold checks are not derated (specification, section
   Constraints).
