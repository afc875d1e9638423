Eidsvoll-RECON release notes
============================

This note holds the histories of releases 1.0 to 1.6 of ``recon``, newest
first: what each release changed and why, its targets and results, what it
closed and left open, and its make targets and CI. The block was laid out at
1.0 GHz up to release 1.4 and at 1.11 GHz (``clk`` 0.900 ns at SS) in release
1.5. The landed repository carries no tags; each release is named by its commit
and run. ``make signoff-1.6``, ``make signoff-1.5``, ``make signoff-1.4``, ``make signoff-1.3``,
``make signoff-1.2``, ``make signoff-1.1`` and ``make signoff-1.0`` rebuild
releases 1.6 to 1.0 from empty build folders and run all of their checks and
their sign-off configurations (``SIGNOFF_ARGS_1_5`` and so on). Release 1.7 is
in the README and "Eidsvoll-RECON specification", sections Release 1.7
wide derivative and Release 1.7 layout. The hand-off views are in
``views/compact/`` (1.6), ``views/fast/`` (1.5), ``views/lowpower/`` (1.4), ``views/eco2/`` (1.3),
``views/margin/`` (1.2), ``views/eco1/`` (1.1) and ``views/`` (1.0). The ``-bad``
targets of each release's checks run their bad cases.

Release 1.6
-----------

Release 1.6 carries the seven mends of ``eco/compact/rtl`` (README,
section State; "Eidsvoll-RECON integration", section Mends of releases 1.6
and 1.7). It lays out its own netlist of the mended RTL by the flow of
6c84368 as run 100 (``make compact``), whose views are in
``views/compact/``; ``runs/mends_layout.rst`` gives run 100, its whole
sign-off (SIGNOFF PASS, 31 passed) and the hold settings that took its hold
buffers to 3,043 against the specification's 4,977; run 101 released it
from a fresh clone (SIGNOFF PASS with ``--release``). Run 94, the layout
before those settings (7,129 hold buffers), was released from a fresh clone
as run 95 (SIGNOFF PASS with ``--release``, ``runs/release_1_6.rst``). The
text below is release 1.6 as run 75, before the mends, as it stood.

Release 1.6 was run 75, the compact derivative: release 1.5's design, with
``clk`` at 0.900 ns at SS, laid out on a die 356.40 x 179.28 um, 63,895 um2, at
65% utilisation, 20.5% less area than release 1.5's 80,392 um2 ("Eidsvoll-RECON
specification", section Release 1.6 compact derivative). Its layout is built by
the flow of commit 5ca06a7. Its sign-off: ``--record``: SIGNOFF PASS, 31 checks
(``runs/signoff_run75.rst``); ``--release`` by ``make signoff`` from a fresh
clone of aba29c3 (run 76): SIGNOFF PASS, 32 checks, record compared
(``runs/release_1_6.rst``). ``make signoff-1.6`` at commit f69afea rebuilds it,
and its views are in ``views/compact/`` at that commit. The text below is the README of release 1.6 (commit
58a696a), as it stood.

Targets and results
~~~~~~~~~~~~~~~~~~~

Release 1.6's figures come from run 75, built by the flow of commit 5ca06a7
and judged by its whole sign-off (``signoff run signoff/recon_compact.toml
--record``: SIGNOFF PASS, 31 checks; ``runs/signoff.csv``,
``runs/signoff_run75.rst``) and the project's own checks on the same layout.
Release run 76, from a fresh clone of commit aba29c3 (``make signoff
SIGNOFF_ARGS=--release``), rebuilt run 75 byte for byte, ran the own checks
with release 1.5's constraints and gave SIGNOFF PASS, 32 checks, with the
record equal (``runs/release_1_6.rst``); the idle ratios come from run 76.
Release 1.5's come from run 66 (``runs/signoff_run66.rst``). Bench figures
come from each release's RTL in Verilator. Paths and power through the SRAMs
rest on their typical-only views and are estimates.

==============================  ==============================  ================================  ================================
target                          limit                           release 1.6, run 75               release 1.5, run 66
==============================  ==============================  ================================  ================================
die area and height             64,000 um2 and 179.28 um (1.6)  63,895 um2, 356.400 x 179.280 um  80,392 um2, 448.416 x 179.280 um
utilisation (own check)         65% +- 2 (1.6), 52% +- 2 (1.5)  64.5%                             51.5%
setup at SS, ``clk`` 0.900 ns   0 or more, 45% SRAM derate      +30.8 ps func, +78.1 ps shift     +15.6 ps func, +312.2 ps shift
speed reached (estimate)        --                              869.2 ps, 1.150 GHz               884.4 ps, 1.131 GHz
hold at FF                      0 or more, both modes           +5.7 ps                           +1.7 ps
``hclk`` 2 ns, shift 10 ns      met at SS, TT and FF            met (``slack`` 42 of 42)          met
workload power at TT            123 mW at most, at 1.11 GHz     113.7 mW (68.0 mW allowance)      115.3 mW
idle to workload power          15% at most, cells and block    4.38% and 9.17%                   4.36% and 9.01%
SLVT share of cells             25% at most                     8.45% (LVT 13.34%)                9.19% (LVT 13.58%)
leakage at TT                   --                              2.44 mW                           2.45 mW
hold buffers                    4,977 at most (1.6)             3,687                             4,977
cells as placed, taps apart     --                              100,928                           104,060
wire length                     --                              1,017,484 um                      1,373,560 um
clock network                   port skew 45 ps, slew 60 ps TT  23.6 ps, 45.6 ps; 1,994 buffers,  30.5 ps, 41.7 ps; 2,038 buffers,
                                                                47 gates, 8.86 mW, 267.4 ps SS    47 gates, 9.27 mW, 336.6 ps SS
static IR drop                  1.5% (the block's share)        1.13%                             1.22%
scan                            16 chains within 5%, flush      1,264 to 1,265 flops, all flush   the same
four-state reset                no control output unknown       met on RTL and both netlists      the same
fixed latencies                 4 and 3 cycles at most          2 and 3 on RTL and netlists       the same
throughput, ``workload`` run    240 cycles an MB at most        148 cycles an MB                  148
routing                         M1 to M7, 0 DRC, LVS clean      M2 to M7, 0 and 0, clean          the same
ports and pin order             release 1.5's (``frozen``)      0 changes; west and east pins at  0 changes (ports, pins, order,
                                                                their y (``check-compact-pins``)  outline) against release 1.3
SRAM clocks                     gated                           18 gates; relays in the plan      18 gates
bus plan                        every bus over a third of die   20 held buses as planned          20 as planned
spare cells                     1,000 in 100 clusters           1,000 and 100 tie cells           the same
==============================  ==============================  ================================  ================================

Status
~~~~~~

1. Closed for release 1.6 (run 75): every target above; setup and hold in
   both modes at SS, TT and FF; every bench run on release 1.6's RTL and both
   netlists (24 of 24 gate-level runs); release 1.5's eight faults (8 of 8);
   coverage (99.42% of lines, 97.70% of branches) and mutants (93.3%, 95.0%)
   on release 1.6's RTL, survivor 25 killed by the unit bench ``sram_gate``
   (``make compact-mutant-kills``); equivalence; ``frozen`` on ports and pin
   order; views (``rebuilt`` 11 of 11); the project's own checks. The eighth
   design review's W1, W2, W3, W5, W7 and W8 are closed
   (``doc/design_review.rst``).
2. Open, and listed in "Eidsvoll-RECON specification", section Known
   weaknesses (53 items): the east line stores and ``u_mbb_f`` stay short of
   input hold after the SRAM clock plan and keep their hold buffers (item 46,
   review W4); the clock gates' fence over ``u_cb0`` and the coefficient
   buffers' channel (item 48, W6); the census takes uncounted buffers of a
   near-miss step (item 45); the relays toggle at idle (item 47); the placer
   sets its own density (item 49); the south row's strips without rows (item
   50); the hold buffers into ``u_ingress`` (item 51); the speed is an
   estimate (item 52); the own timing checks first read their default
   constraints, and no check compares them with sign-off's (item 53); the CI
   dry run of aba29c3 took 32 minutes 14 seconds, over the 20-minute aim; and the items that releases 1.0 to 1.5 keep.
3. The RTL of commit 22e70d0 stays frozen; functional changes go in as
   patches in ``eco/``. Release 1.6 needs none (``eco/compact/rtl`` is empty).

``doc/release_notes.rst`` gives what releases 1.0 to 1.5 changed, closed and
left open, and their targets.

Building and testing
~~~~~~~~~~~~~~~~~~~~

``make test`` is the CI command (``tests/ci.sh``). It runs the model's unit
tests, the unit benches, the unit-bench kills of release 1.0's mutants 7 and
95 (survivors 7 and 96 of release 1.6's draw), sign-off's ``lock``,
``design``, ``bench``, ``coverage`` and ``mutants`` on the sources, ``lock``
and ``design`` of releases 1.1 to 1.5 on their patched copies (with
``bench``, the copied faults and the mutant kill for 1.4 and 1.5, the mutant
kill for 1.1), and the same of release 1.6 (``compact-source``,
``compact-faults``, ``compact-function``, ``compact-mutant-kills``). It then
lays out release 1.6 to placement and runs the equivalence proof, the early
constraint check, the floorplan and scan check with its bad copies, the
feed-point check and the restitch check's bad case on it, and counts passed
and failed steps. Nothing gave way: both release 1.5's and release 1.6's
benches run (the same RTL with the same bench, one per configuration). A dry
run of ``.ci/run`` in a fresh clone of commit f69afea, with an empty ``HOME``
and the specification's lock beside it, passed 29 of 29 steps in 15 minutes 42
seconds while a release attempt shared the machine; a dry run of commit
aba29c3 passed 29 of 29 in 32 minutes 14 seconds alone on the machine, over
the 20-minute aim (``runs/release_1_6.rst``). The later
commits change documents and records only.

``make compact`` builds release 1.6 in ``build/recon_compact`` from release
1.5's synthesised netlist (``make fast-synth``); ``make compact-trial`` is the
trial through global route; ``compact-place``, ``compact-cts`` and
``compact-route`` stop on the way. The ``compact-`` targets mirror release
1.5's ``fast-`` ones (views, checks, latency, hold census, SRAM slack, spares,
faults, mutant kills), with ``check-compact-pins`` for the pins that the row
keeps. ``make signoff`` rebuilds and signs off release 1.6 from empty build
folders (``SIGNOFF_ARGS=--release`` applies the release bars); ``make
signoff-1.5`` to ``signoff-1.0`` rebuild the earlier releases.

Release 1.5
-----------

Release 1.5 is run 66, a new layout of release 1.4's design at ``clk`` 0.900 ns,
by the flow and layout of 0300fd3 with the views of b0083fd. Its sign-off:
``--record``: SIGNOFF PASS, 31 checks (``runs/signoff_run66.rst``);
``--release`` by ``make signoff`` from a fresh clone of df64945 (run 67):
SIGNOFF PASS, 32 checks, record compared (``runs/release_1_5.rst``).

It is release 1.4's design made to close with the core clock ``clk`` at 0.900
ns (1.11 GHz) at SS, the chip's faster speed grade, on a new layout of release
1.3's outline, pins and pin order ("Eidsvoll-RECON specification", sections
Release 1.5 speed grade and Release 1.5 layout; "Eidsvoll-RECON integration
notes", section Changes from release 1.4 to 1.5). It changes no behaviour at the
ports or registers, cycle for cycle: its RTL is release 1.4's, with no patch of
its own. What changed from release 1.4, and why:

1. The constraints: ``clk`` at 900 ps and every crossing bound at 900 ps, one
   core period (``flow/recon.fast.sdc``, read ahead of each mode's file). A scan
   input whose chain starts on ``hclk`` flops is timed on ``hclk``, since the
   nearest ``clk`` edge lies 100 ps before an ``hclk`` edge. The bench's runs
   set ``hclk`` to 2.0 ns (``eco/fast/design.json``), since the locked bench
   otherwise runs it at twice ``clk``'s period.
2. The netlist is synthesised for 900 ps at effort high (86,718 cells against
   87,710), and the layout places and repairs at 900 ps: run 55 timed at 900 ps
   had 161 failing endpoints (-69.7 ps); run 66 has none (+15.6 ps), with
   13.58% LVT and 9.19% SLVT cells against 11.28% and 6.48%.
3. Port timing as sign-off times it: global route and the ECO read the SDC
   again on their wires, so that the port budgets count from the register that
   sign-off picks (seventh design review, V1). Sign-off's port skew bound is 5%
   of the period, 45 ps: the tree stage hangs a late gated port group from 25 ps,
   and the ECO hangs each port register that the extracted wires leave more
   than 30 ps late (``flow/eco_port_skew.tcl``).
4. Hold at the input ports, the largest class of hold buffers at flop D pins:
   the tree stage moves each receiving port's unit (input registers and FIFO
   entries) 25 ps before the mean clock arrival, as one
   (``flow/cts_fast.tcl``). Hold buffers fall from 5,227 to 4,977.

``signoff/recon_fast.toml`` is release 1.5's configuration, with the locked
limits ``signoff/recon_fast.limits.toml`` (release 1.4's with ``clk`` and the
crossings' longest bound at 0.9 ns); its design file is
``eco/fast/design.json``, and ``eco/fast/rtl`` holds no patch. Run 66's DEF
and final netlist (SHA-256 ``752b59e1...`` and ``649ddf51...``) came out byte
for byte in the release run; run 55's, run 39's and run 36's DEFs came out byte
for byte (``744c3aea...``, ``f22b8c01...``, ``92a643b5...``) in rebuilds after
release 1.5's changes to shared scripts (``runs/release_1_5.rst``).

Release 1.5's files are its copied faults and design file (``eco/fast/``), its
make rules (``eco/fast.mk``, ``eco/fast_checks.mk``), and the run records
``runs/fast_layout.rst``, ``runs/signoff_run66.rst``,
``runs/hold_census_run66.rst``, ``runs/hold_branches_run55.rst``,
``runs/hold_branches_run66.rst`` and ``runs/release_1_5.rst``.

Layout
~~~~~~

Run 66's routed layout, release 1.5 (``runs/runs.csv``), is drawn north up by
``make fast-picture``. Data flow from the entropy link and AXI4 pins on the west
edge to the pixel link pins on the east edge. The reference windows ``u_rw_*``
stand in the west, the ten line stores ``u_ls_*`` along the south edge, and
``u_cb0``, ``u_cb1``, ``u_mbb_r`` and ``u_mbb_f`` on the north edge, with
``recon_ingress``, ``recon_dq`` and ``recon_itx`` around the coefficient
buffers. The cells are coloured by top-level unit: a flop by the unit in its
name, any other cell by the unit of the nearest flops on its nets (132 cells
reach none); the SRAM wrappers' gates, flops and buffers are grey beside their
macros, and spare cells black. The power straps on M5 to M7 are drawn faint,
and signal wires are left out.

Targets and results
~~~~~~~~~~~~~~~~~~~

Release 1.5's figures come from run 66, built by the flow of commit 0300fd3 and
judged by the whole sign-off run recorded in ``runs/signoff.csv`` and
``runs/signoff_run66.rst`` and by the project's own checks on the same layout
(``make fast-checks`` and the targets that release 1.5's ``make signoff`` runs).
Release 1.4's come from run 55 (``runs/signoff_run55.rst``). Bench figures come
from each release's RTL in Verilator. Figures of paths and power through the
SRAMs rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 26 24 26 24

   * - target
     - limit
     - release 1.5, run 66
     - release 1.4, run 55
   * - core clock ``clk``, setup at SS (0.63 V, 100 C), 45% SRAM derate
     - 0.900 ns in release 1.5 (1.000 ns before), slack 0 or more
     - +15.6 ps at 0.900 ns (func; from ``axi_arready``), +312.2 ps (shift): met
     - +30.3 ps at 1.000 ns, +287.8 ps
   * - the speed the layout reaches
     - an estimate from the worst setup slack at SS
     - 884.4 ps, 1.131 GHz
     - 969.7 ps, 1.031 GHz
   * - hold at FF (0.77 V, 0 C)
     - slack 0 or more
     - +1.7 ps in both modes: met
     - +4.9 ps
   * - fabric clock ``hclk``
     - 2.000 ns
     - met at every corner in both modes (sign-off ``slack``, 42 of 42)
     - the same
   * - workload power at TT (sign-off)
     - 123 mW at most (release 1.4's budget to the chip)
     - 115.3 mW at 1.11 GHz: met. Macros 77.7 mW of it (9.7 mW Liberty, 68.0 mW
       the allowance for IR analysis)
     - 110.8 mW at 1.0 GHz (77.0 mW macros)
   * - idle to workload power at TT
     - 15% at most, standard cells and block with the macros' Liberty power
     - 4.36% and 9.01% (own check ``idle_power``): met. 65.46% with the 68.0
       mW allowance added at idle (Known weaknesses, item 32)
     - 3.99% and 8.75%; 65.49% with release 1.5's check (its record: 3.69%,
       9.09%, 68.01%; item 42)
   * - SLVT share of cells
     - 25% at most
     - 9.19% (LVT 13.58%); leakage 2.45 mW at TT, 2.32 mW of it the macros'
     - 6.48% (11.28%); 2.42 mW
   * - hold buffers, SRAM hold checks at 72.5 ps
     - release 1.4's 5,227 at most
     - 4,977: met (SRAM inputs 2,075, flop D 2,224, SI 626, ports 5, other 47;
       ``runs/hold_census_run66.rst``; by branch ``runs/hold_branches_run66.rst``)
     - 5,227 (1,796, 2,799, 609, 1, 22)
   * - cells as placed (taps apart)
     - utilisation 52% +- 2
     - 104,060, 1,100 spare and tie cells of them; 86,718 synthesised;
       utilisation 51.5%: met
     - 105,020; 51.6%
   * - clock network
     - port skew 5% of the period (45 ps at 0.9 ns), clock slew 60 ps at most at
       TT
     - 2,038 clock buffers and 47 gates; 9.27 mW; mean insertion delay 336.6 ps
       at SS; port skew 30.5 ps; slew 41.7 ps: met
     - 2,031 and 47; 8.23 mW; 334.8 ps; 45.3 ps (limit 50); 41.7 ps
   * - throughput, ``workload`` run
     - 240 cycles an MB or fewer
     - 148 cycles an MB (157 over the inter frames)
     - 148 (157)
   * - static IR drop per rail
     - 3% at most (the block's share: 1.5%)
     - 1.22% (8.52 mV at TT)
     - 0.99% (6.94 mV)
   * - scan
     - 16 chains within 5%
     - 16 chains of 1,264 to 1,265 flops (0.08%); every chain flushes
     - the same
   * - four-state reset
     - no control output unknown after reset
     - met on the RTL and both netlists (own check ``x_after_reset``)
     - met
   * - fixed latencies
     - line-store read 4 cycles, intra 4x4 turnaround 3 cycles
     - 2 and 3 cycles on the RTL and the synthesised and final netlists
       (``make fast-latency``)
     - 2 and 3
   * - routing
     - signals on M1 to M7
     - M2 to M7; 0 router and 0 DRC markers; LVS clean
     - the same
   * - outline, ports, pins, pin order
     - release 1.3's
     - 0 changes (sign-off ``frozen`` against ``views/eco2/recon_pins.def``);
       die 448.416 x 179.280 um, 80,392 um2, 2.501 : 1
     - the same
   * - SRAM clocks
     - gated, as release 1.4
     - 18 gates, each beside its macro; the macros' clock plan at 900 ps
     - 18
   * - bus plan
     - every bus of 64 bits or more whose longest bit crosses a third of the
       die, by every bit
     - 20 held buses, each as planned (``runs/bus_plan_fast.csv``), rows
       written by release 1.2's rule from run 66's table
     - 20
   * - spare cells
     - 1,000 in 100 clusters, with their tie cells
     - 1,000 and 100 tie cells (``views/fast/recon_spares.csv``)
     - the same

Status
~~~~~~

1. Closed for release 1.5 (run 66): setup at 0.900 ns and hold in both modes at
   SS, TT and FF with the 45% derate and the SRAM hold checks at 72.5 ps;
   ``hclk`` at 2 ns and shift at 10 ns; every bench run on release 1.5's RTL
   with ``clk`` at 0.9 ns and on both netlists (24 of 24 gate-level runs);
   release 1.4's eight planted faults (sign-off ``faults``, 8 of 8); coverage
   (99.42% of lines, 97.70% of branches) and mutants (93.3% and 95.0%) on
   release 1.5's RTL, survivor 25 killed by the unit bench ``sram_gate`` on
   release 1.5's copy; equivalence with release 1.5's netlist and RTL; the
   ``[frozen]`` table against release 1.3's outline and pins; crossings and
   their 900 ps bounds; slew, capacitance and clocks (port skew within 45 ps);
   placement, routing, grid, power, IR, DRC and LVS; the views' comparisons
   (``rebuilt``, 11 of 11); the project's own checks (utilisation with the
   spare cells, SLVT share, scan chains and flush, four-state reset, idle
   power, bus plan by every bit, clock groups, netlist latencies, feed points,
   hold census, SRAM slack, spare list, copied faults). Every target of the
   release is met (Targets and results). The seventh design review's findings
   V1 to V8 are closed ("Eidsvoll-RECON design review").
2. Open, and listed in "Eidsvoll-RECON specification", section Known weaknesses
   (44 items): hold at FF keeps +1.7 ps on run 66 (item 38); the input ports'
   hold buffers stay, 1,343 of them (item 39); the ECO's port register step
   estimates its new nets (item 40); the bench's ``hclk`` is set in the design
   file (item 41); the checks' own extraction carried less wire load until
   release 1.5, which moves release 1.4's idle figures (item 42); two checks
   read the SDC before the wires (item 43); the speed of 884.4 ps is an
   estimate (item 44); the block idle ratio with the IR allowance counted (item
   32); the clock plan does not score the gates' enable paths (item 33); the
   45% derate is a figure from the kit's logic cells; mutants 7 and 96 are
   killed only by unit benches; the size is 2.1 times the 50,000-cell estimate;
   the model has not been compared with an independent VP8 decoder; and the
   items that releases 1.0 to 1.4 keep. Release 1.4's hold buffer target of
   3,030 (item 31) stays open for release 1.4; release 1.5's own target, 5,227
   or fewer, is met.
3. The RTL of commit 22e70d0 stays frozen; a functional change goes in as
   patches in ``eco/`` (release 1.1), ``eco/eco2/`` (release 1.3) and
   ``eco/lowpower/`` (release 1.4). Release 1.5 needs none (``eco/fast/rtl`` is
   empty).

Building and testing
~~~~~~~~~~~~~~~~~~~~

``make fast`` builds release 1.5 in ``build/recon_fast``: ``fast-source`` copies
release 1.4's patched copy, ``fast-synth`` synthesises it for 900 ps, and the
stages follow release 1.4's with the tree of ``flow/cts_fast.tcl`` and the ECO's
port register step; ``fast-place``, ``fast-cts`` and ``fast-route`` stop on the
way, and ``make fast-trial`` lays out release 1.4's netlist with release 1.4's
flow at 900 ps. The ``fast-`` targets mirror the ``lowpower-`` ones of release
1.4 (``fast-views``, ``fast-checks``, ``fast-latency``, ``fast-hold-census``,
``fast-sram-slack``, ``fast-spares``, ``fast-faults``, ``fast-mutant-kills``),
and ``make hold-branches BUILD=...`` traces a layout's hold buffers at flop D
pins to their clock branches (``flow/hold_branches.tcl``). Release 1.5's ``make
signoff`` rebuilt release 1.5 from empty build folders, ran all of its checks
and its sign-off configuration (``SIGNOFF_ARGS=--release`` applies the release
bars).

CI runs ``lock``, ``design`` and ``bench`` of release 1.5's configuration on
its patched copy with the check of its copied faults and the kill of its mutant
25, as of release 1.4's (its bench with ``clk`` at 0.9 ns). Release 1.4's and
release 1.5's benches both run: the same RTL with ``clk`` at 1.0 and
at 0.9 ns. A dry run of ``.ci/run`` in a fresh clone of commit df64945, with an
empty ``HOME`` and the specification's lock beside it, passed 25 of 25 steps in
13 minutes 54 seconds, 95 s of it in release 1.5's four steps, while release
1.5's release run shared the machine (``runs/release_1_5.rst``); the later
commits of release 1.5 change documents and records only.

Release 1.4
-----------

Release 1.4 is run 55, a new layout of release 1.3's design with the SRAM clocks
gated, by the flow and layout of 9f2c015. Its sign-off: ``--record``: SIGNOFF
PASS, 31 checks (``runs/signoff_run55.rst``); ``--release`` by ``make signoff``
from a fresh clone of 1b8ec5d (run 56): SIGNOFF PASS, 32 checks, record compared
(``runs/release_1_4.rst``). Its figures stand beside release 1.5's in section
Release 1.5, Targets and results.

It is release 1.3's design on a new layout of the same outline, pins and pin
order, for power and area ("Eidsvoll-RECON specification", sections
Release 1.4 power and area and Release 1.4 layout; "Eidsvoll-RECON integration
notes", section Changes from release 1.3 to 1.4). It changes no behaviour at the
ports or registers, cycle for cycle. What changed from release 1.3, and why:

1. The macros' clocks stop when idle. In release 1.3 every SRAM wrapper took the
   free-running ``clk``, and the kit's SRAM view charges the clock pin's energy
   at every edge, so an idle block drew 50.7 mW in its macros' Liberty power.
   Each wrapper now gates its macro's clock with the project's clock-gate
   wrapper, open for each access and the cycle after it (so the macro's read
   data go unknown one cycle after the last access, as before), and open in
   scan shift. The macros' Liberty power falls from 51.4 to 9.0 mW on the
   workload and to their 2.3 mW of leakage at idle.
2. The macros' clocks are planned. Each gate stands beside its macro; the tree
   stage times each gate's clock on its leaf and on a buffer of its own from
   each net up its branch, and keeps the one with the largest least margin over
   hold at the inputs (72.5 ps, the view's 50 ps made 45% longer), hold of the
   read paths, and setup of writes and reads at SS with the 45% derate. Hold
   buffers at SRAM inputs fall from 3,783 to 1,796.
3. The SRAM hold checks carry the 45% derate too (an early ``-cell_check``
   derate of 1.45 in ``flow/recon.lowpower.sdc``, which sign-off's ``sdc``
   check accepts).

The RTL of commit 22e70d0, release 1.1's patches in ``eco/``, release 1.3's in
``eco/eco2/`` and the bench stay as they are; release 1.4's RTL change is the
patch in ``eco/lowpower/rtl``, with its own design file
``eco/lowpower/design.json`` and release 1.3's bench unchanged.
``signoff/recon_lowpower.toml`` is release 1.4's configuration, with the locked
limits ``signoff/recon_lowpower.limits.toml`` (release 1.3's, the 45% SRAM
derate included).

Release 1.4's files are its patch, faults and design file (``eco/lowpower/``),
its make rules (``eco/lowpower.mk``, ``eco/lowpower_checks.mk``), and the run
records ``runs/lowpower_layout.rst``, ``runs/signoff_run55.rst``,
``runs/hold_census_run55.rst`` and ``runs/release_1_4.rst``.

``make lowpower`` builds release 1.4 in ``build/recon_lowpower``:
``lowpower-source`` applies the patch of ``eco/lowpower`` to release 1.3's
patched copy, ``lowpower-synth`` synthesises it, and the stages follow release
1.2's with the tree of ``flow/cts_lowpower.tcl``; ``lowpower-place``,
``lowpower-cts`` and ``lowpower-route`` stop on the way. ``make
lowpower-views`` writes the hand-off views; ``make lowpower-checks`` runs the
project's own checks (``checks/README.rst``); ``make lowpower-latency`` the
netlist latency monitor; ``make lowpower-hold-census`` the hold buffer census;
``make lowpower-sram-slack`` the slack of every SRAM's read and write; ``make
lowpower-duty`` each macro's access and clock duty; ``make lowpower-spares`` and
``check-lowpower-spares`` the spare list; ``make lowpower-faults`` and
``check-lowpower-faults`` the copied faults.

CI runs ``lock``, ``design`` and ``bench`` of release 1.4's configuration on its
patched copy with the check of its copied faults and the kill of its mutant 25.
To keep CI within its 20-minute aim, release 1.3's bench gives way to release
1.4's: release 1.4's bench is release 1.3's, unchanged, and ``make signoff-1.3``
runs it on release 1.3's RTL in full.

Release 1.3
-----------

Release 1.3 is run 39, the metal-only ECO on run 36, by the flow and views of
bf2478a and the bench of 9ecba72. Its sign-off: ``--record``: SIGNOFF PASS, 31
checks (``runs/signoff_run39.rst``); ``--release`` by ``make signoff`` from a
fresh clone of d72f8c0 (run 40): SIGNOFF PASS, 32 checks, record compared
(``runs/release_1_3.rst``).

Release 1.3's files are its RTL and bench patches, faults and design file
(``eco/eco2/``) and its make rules (``eco/eco2.mk``). ``make eco2`` builds
release 1.3 on run 36's routed database in ``build/recon_eco2``; ``make
eco2-views`` writes its hand-off views and ``make eco2-checks`` runs the
project's own checks. CI runs ``lock`` and ``design`` of release 1.3. Release
1.1's bench gave way in release 1.3 to keep CI within its 20-minute aim.

Release 1.2
-----------

Release 1.2 is run 36, a new layout of release 1.1's netlist, by the flow of
f9953f6 with the views and plan of 991b1ad. Its sign-off: ``--record``: SIGNOFF
PASS, 31 checks (``runs/signoff_run36.rst``); ``--release`` from a clean rebuild
of 991b1ad (run 37): SIGNOFF PASS, 32 checks, record compared
(``runs/release_1_2.rst``).

Release 1.2's make rules are ``eco/margin.mk``. ``make margin`` builds release
1.2 in ``build/recon_margin``; ``make margin-views`` writes its hand-off views
and ``make margin-checks`` runs the project's own checks. CI runs ``lock`` and
``design`` of release 1.2.

Release 1.1
-----------

Release 1.1 is run 28, the ECO on run 19, by 90b4cab with its records
(d9ec79e). Its sign-off: ``--record``: SIGNOFF PASS, 31 checks
(``runs/signoff_run28.rst``); ``--release`` from a clean rebuild of 90b4cab:
SIGNOFF PASS, 32 checks (``runs/release_1_1.rst``), and again from a clean
rebuild at 3260c12, after release 1.2's changes (``runs/release_1_2.rst``).

Release 1.1's files are its RTL and bench patches, the registers it changes and
the care values of its netlist derivation (``eco/``), and its make rules
(``eco/eco1.mk``). ``make eco1`` builds release 1.1 on release 1.0's layout;
``make eco1-views`` writes its hand-off views and ``make eco1-checks`` runs the
project's own checks. CI runs ``lock`` and ``design`` of release 1.1's
configuration on its patched copy with the kill of its mutant 23.

Release 1.0
-----------

Release 1.0 is run 19 of the RTL frozen at 22e70d0, by 1d94985. Its sign-off:
SIGNOFF PASS, 29 checks (``runs/signoff_run19.rst``); ``--release``, 30 checks,
from fresh clones of 9b7fd2c (``runs/release_1_0.rst``), of 90b4cab
(``runs/release_1_1.rst``) and at 3260c12, after release 1.2's changes
(``runs/release_1_2.rst``).

``make gds`` builds release 1.0's layout from the RTL, one stage at a time
(synthesis, floorplan, scan, power grid, placement, clock tree, routing, fill,
ECO, GDS), each stage redone only when the content of its inputs changes.
``make views`` writes its hand-off views and ``make checks`` runs the project's
own checks (``checks/README.rst``).
