Release 1.4 layout
==================

Runs 41 to 55 lay out release 1.4's design, release 1.3's RTL with each SRAM's
clock gated by access (``eco/lowpower/rtl``), on release 1.3's outline, pins and
pin order, with release 1.2's floorplan (``make lowpower``, ``eco/lowpower.mk``).
Run 55 is the release layout. Its whole sign-off passes
(``runs/signoff_run55.rst``). Figures are sign-off's for run 39 (release 1.3,
``signoff run signoff/recon_eco2.toml --record``) and run 55 (``signoff run
signoff/recon_lowpower.toml --record``) unless a row names a project check. Paths
through the SRAMs rest on their typical-only views and are estimates.

Before and after
----------------

================================================  ==============  ==============
figure                                            run 39          run 55
================================================  ==============  ==============
workload power at TT                              154.0 mW        110.8 mW
  macros, Liberty view                            51.41 mW        8.98 mW
  macros, allowance for IR analysis               68.00 mW        68.00 mW
  registers and latches                           17.67 mW        17.83 mW
  clock buffers                                   8.97 mW         8.05 mW
  combinational cells                             7.20 mW         7.29 mW
  hold buffers                                    0.62 mW         0.47 mW
  clock gates                                     0.11 mW         0.19 mW
workload energy of the bench's run                18,099.5 nJ     13,024.1 nJ
standard cells at idle, TT (``idle_power``)       1.146 mW        1.038 mW
standard-cell idle ratio (``idle_power``)         3.99%           3.69%
block idle ratio, macros' Liberty power           65.25%          9.09%
block idle ratio, allowance added                 81.27%          68.01%
hold buffers (census)                             6,061           5,227
  at SRAM inputs                                  3,783           1,796
  at flop D pins                                  1,550           2,799
  at scan inputs (SI)                             678             609
  at output ports                                 18              1
  other                                           32              22
clock network power (``clock_power_mw``)          9.08 mW         8.23 mW
clock buffers                                     2,129           2,031
clock gates                                       29              47
mean insertion delay to the registers, SS         363.8 ps        334.8 ps
port skew, worst corner (limit 50 ps)             37.0 ps         45.3 ps
clock slew at the registers, TT (limit 60 ps)     40.9 ps         41.7 ps
clock skew over every register                    94.7 ps         130.8 ps
cells as placed, taps apart                       105,402         105,020
cells synthesised (reference netlist)             87,209          87,710
setup at SS, func                                 +27.5 ps        +30.3 ps
setup at SS, shift                                +301.8 ps       +287.8 ps
hold at FF, both modes                            +6.8 ps         +4.9 ps
static IR drop at TT                              1.44%           0.99%
utilisation (own check, 52% +- 2)                 51.6%           51.6%
SLVT share (own check, 25% at most)               4.72%           6.48%
wire length                                       1,347,479 um    1,346,980 um
================================================  ==============  ==============

The static IR drop is 10.06 mV on run 39 and 6.94 mV on run 55. Power by group is summed from sign-off's ``power/instances.tsv`` by
``tools/power_groups.py``. The idle rows come from the project check
``idle_power`` (``make lowpower-checks``), which runs the bench's idle run and a 2
us slice of its workload run in the four-state simulator on the final netlist.
The allowance for IR analysis is the requirements' 4 mW and 2 mW a macro, which
sign-off adds whatever the activity. The hold census is
``runs/hold_census_run55.rst`` (``make lowpower-hold-census``).

The mean insertion delay is sign-off's ``clock_latency_ns``: the mean, over
every register of ``clk``, of the midway between early and late arrival at SS.
Earlier records (``runs/signoff_run36.rst``, ``runs/signoff_run39.rst``) called
the same 363.8 ps the mean at the port flops; sign-off's port skew holds each
port register within 50 ps of it, and run 55's lie within 45.3 ps. The tree's
mean insertion delay fell 29.0 ps at SS: the 18 SRAM clock pins, the
tree builder's latest sinks on run 36's placement, now stand behind their gates
(specification, section Release 1.4 power and area, The tree's deeper delay
since run 34).

Runs
----

=====  ========================================================================
run    change and finding
=====  ========================================================================
41     First tree with the gates. The tree builder put a BUFx12f 46 um from
       ``u_cb0`` on its gated net: 112.8 ps of slew at the pin. The plan now
       removes buffers between a gate and its macro.
42     ``u_cb0``'s pin at 50.5 ps against a bound of 50 (now 60 ps at SS for a
       macro pin); ``u_ls_yf0``'s gate legalised 30 um away, since the 15 um
       channel between ``u_ls_yf0`` and ``u_ls_yf1`` has no free row. The gates
       now stand above or below their macros.
43     Plan by forecast: advance = hold need at FF x 1.35, guard 10 ps. 2,861
       hold buffers at the tree.
44     Guard 25 ps. ``u_ls_cf1``, advanced 53 ps at SS, lost 20 ps of hold at
       FF: the long wire to a net up the branch. Forecasts dropped; each
       candidate is timed.
45     Timed plan without the read paths' hold: most macros at the root, about
       150 ps before their writers; 8,900 hold buffers at the readers.
46     Four slacks scored: input hold 9 to 78 ps at the tree (``u_mbb_f``
       -7.6 ps); 2,615 hold buffers at the tree.
47     First full layout: 5,648 hold buffers; placement 634 (610 at SRAM inputs,
       with ideal clocks), global route 2,214 (1,792 at SRAM inputs from the
       extra 20 ps margin at the SRAMs).
48     Placement's hold buffers removed at the tree; no extra SRAM margin at
       global route: 4,798 hold buffers, 104,621 cells. Whole sign-off FAIL:
       port skew 79.6 ps at SS (355 of 750 port registers over 50 ps of the mean
       of every register), hold -7.4 ps at FF on ``axi_rdata`` into
       ``u_port_r.data_q``, and the new fault's header. Power 110.67 mW.
49     Port registers held to the mean of every register, gates of late port
       groups hung: 5,839 hold buffers. Sign-off ``slack`` 42 of 42, ``clocks``
       FAIL (39 over at SS, ``u_rw_y0.ce_q`` +113.9 ps); 11 hung loads took
       ``clknet_2_0__f_clk`` to 165 ps of slew. A second build gave the same DEF.
50     The tree builder's skew bound raised to 70 ps, as its message CTS-0911
       suggests: tree 269 to 372 ps, skew 102.9 ps, 7,395 hold buffers at the
       tree. Stopped; the bound is back at 40 ps.
51     Slew at a hung buffer's input held to 50 ps: the SRAM plan kept most
       macros on their leaves, 6,494 hold buffers.
52     Port step moved ahead of the SRAM plan but read before the placed wires
       were estimated; its hangs made port flops later. Discarded.
53     Port step timed on placed wires, input slew 60 ps: four port registers
       over 50 ps at SS in the flow's reading, three of them chain heads.
54     Chain ends taken near the mean; a hang kept only where it comes nearer the
       mean: one register over (``u_clkrst.u_core_rst_stage2``, +72.7 ps), left
       on its leaf since the tree's upper nets run at 45 to 75 ps.
55     Input slew bound 80 ps at SS: port skew within 50 ps at every corner;
       whole sign-off SIGNOFF PASS, 31 checks. The release layout.
=====  ========================================================================

Runs 41 to 46 and 50 stopped at the tree, and 52 was discarded after routing.
Runs 53 and 54 were judged by the flow's own reading of port skew on their
extracted wires, a debugging step whose script is not committed: sign-off alone
judges port skew. The reading gave sign-off's figure to 0.1 ps on run 49.

What failed or went unchecked
-----------------------------

1. The hold buffer target, 3,030 or fewer, is not met: 5,227 on run 55. Runs
   47, 48 and 55 gave 5,648, 4,798 and 5,227. The SRAM inputs fell from 3,783
   to 1,796; the flop D pins rose from 1,550 to 2,799, with the tree's larger
   spread (clock skew 130.8 ps against 94.7 ps). The rise is not traced to
   single branches.
2. The block's idle ratio with the allowance for IR analysis added is 68.01%,
   not within 15%. With the macros' Liberty power it is 9.09%.
3. Eight macros keep less than the plan's 20 ps on some side (specification,
   section Release 1.4 layout). The plan does not score the gates' enable
   paths; sign-off's setup check times them and passes.
4. A trial with the regions lifted at the tree (the traced cause of the deeper
   tree) was not laid out.
5. The views check compares the Liberty models with the timer to 0.3%. On run
   49, whose ``u_core_rst_stage2`` hung on a net of 165 ps slew, one arc
   differed by 0.52%; run 55's views pass all 226 comparisons.
