Release 1.5: release run from a fresh clone (run 67)
====================================================

Release 1.5 is run 66, release 1.4's design on a new layout made to close with
``clk`` at 0.900 ns at SS ("Eidsvoll-RECON specification", sections Release 1.5
speed grade and Release 1.5 layout; ``runs/fast_layout.rst``). This record gives
its release run, the CI dry run, and what stands for the earlier releases after
release 1.5's changes.

Release 1.5 from a fresh clone (run 67)
---------------------------------------

A fresh clone of commit df64945, with ``build/`` linked to an empty folder and
the specification's lock beside it, ran one command::

    make signoff SIGNOFF_ARGS=--release

Commit df64945 holds ``runs/signoff.csv`` with release 1.5's rows, which the
release bars compare with. Its later commits change documents and records
only. ``make signoff`` removed the build folders, rebuilt the patched copies of
releases 1.1, 1.3, 1.4 and 1.5 and release 1.5's layout (``make fast``), wrote
the views, ran the project's own checks, and then ``signoff run
signoff/recon_fast.toml --release``. The whole command took 60 minutes (``time``: 59:39.11 elapsed): the layout
to GDS took 5 minutes, the views and the project's own checks about 27 more
while a CI dry run shared the machine, and sign-off the last 30.

Results:

1. The rebuilt DEF and final netlist equal run 66's byte for byte (SHA-256
   ``752b59e1...`` and ``649ddf51...``). The GDS equals run 66's apart from the
   time stamps of its BGNLIB and BGNSTR records (SHA-256 with those stamps
   cleared: ``9c23dc99...``).
2. The views pass their 226 comparisons, and the committed ``views/fast/``
   equals the built views (sign-off ``rebuilt``).
3. Every own check passes: utilisation 51.5% with 1,000 spare cells, SLVT 9.19%,
   16 chains of 1,264 to 1,265 flops that flush, no unknown control output after
   reset on the RTL and both netlists, idle power 4.36%, bus plan 20 held buses
   as planned, clock groups at SS and FF (49 groups), latencies 2 and 3 cycles
   on the RTL and both netlists, feed points, the hold census (4,977 buffers),
   the SRAM slack table, the spare list and the eight copied faults. The
   committed ``runs/bus_plan_fast.csv`` came out unchanged, and the clone's
   checkout held no changed file afterwards.
4. Sign-off ended::

       SIGNOFF PASS recon_fast: 32 passed; not applicable: antenna, levels

   with the record compared, 23 of 23 figures equal to ``runs/signoff.csv``
   (setup +15.6 ps at 0.9 ns, hold +1.7 ps, power 115.3 mW, 86,718 synthesised
   cells, among them), faults 8 of 8, gate-level runs 24 of 24 and ``rebuilt``
   11 of 11.

CI dry run
----------

A fresh clone of commit df64945 ran ``.ci/run`` with an empty ``HOME`` and the
specification's lock beside it, while the release run shared the machine: 25 of
25 steps passed in 13 minutes 54 seconds (``time``: 13:54.00 elapsed), 95 s of
it in release 1.5's four steps (``fast-source``, ``fast-faults``,
``fast-function`` with its bench at 0.9 ns, ``fast-mutant-kills``). The later
commits change documents and records only.

Earlier releases after release 1.5's changes
--------------------------------------------

Release 1.5 changed scripts that the earlier releases share, each with a
default that keeps the earlier releases: ``flow/recon.func.sdc`` and
``flow/recon.crossings.sdc`` take the period and the crossing bound from
settings (1,000 ps unless ``flow/recon.fast.sdc`` sets them), and time scan
inputs on ``hclk`` only when asked; ``tools/synth.tcl`` takes its effort from
``SYNTH_EFFORT`` (medium); ``flow/route.tcl`` and ``flow/eco.tcl`` read the SDC
again on the wires and keep 6 ps of hold only when asked, and the ECO takes
hand edits only from ``ECO_EDITS``, as before;
``flow/cts_lowpower.tcl`` hangs a gated port group from 40 ps late and moves no
port unit unless asked, and ``flow/clock_hang.tcl`` bounds a hung buffer's input
at 80 ps unless asked; the latency monitor takes the design file's period
(1.0 ns for releases 1.0 to 1.4); the views report ten paths for each output and
compare the earliest or latest. A rebuild of run 55 (``make lowpower``) with the
final scripts gave its DEF byte for byte (SHA-256 ``744c3aea...``), and so did a
rebuild of run 36 (``make margin``, ``92a643b5...``); release 1.4's views pass
their 226 comparisons with the new comparison. ``checks/load_design.tcl`` now
writes its extraction and reads it back, which moves the figures of own checks
that extract for themselves: run 55's idle ratio reads 3.99% against its
record's 3.69% (Known weaknesses, item 42); every such check still passes.
A rebuild of run 39, release 1.3's metal-only change on the rebuilt run 36
(``make eco2``), gave its DEF and final netlist byte for byte (``f22b8c01...``,
``b5f225b1...``). Releases 1.0 and 1.1 were not rebuilt in this session.
