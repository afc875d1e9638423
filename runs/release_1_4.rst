Release 1.4: release run from a fresh clone (run 56)
====================================================

Release 1.4 is run 55, a new layout of release 1.3's design with each SRAM's
clock gated by access ("Eidsvoll-RECON specification", sections Release 1.4
power and area and Release 1.4 layout; ``runs/lowpower_layout.rst``). This
record gives its release run, the CI dry run, and what stands for the earlier
releases after release 1.4's changes.

Release 1.4 from a fresh clone (run 56)
---------------------------------------

A fresh clone of commit 1b8ec5d, with ``build/`` linked to an empty folder and
the specification's lock beside it, ran one command::

    make signoff SIGNOFF_ARGS=--release

Commit 1b8ec5d holds ``runs/signoff.csv`` with release 1.4's rows, which the
release bars compare with. Its later commits change documents and records
only. ``make signoff`` removed the build folders, rebuilt release 1.3's patched
copy and release 1.4's (``make lowpower``), wrote the views, ran the project's
own checks, and then ``signoff run signoff/recon_lowpower.toml --release``.
The whole command took 56 minutes (``time``: real 56m7.8s), about 28 of them
before sign-off began; a CI dry run shared the machine for its first 12
minutes.

Results:

1. The rebuilt DEF and final netlist equal run 55's byte for byte (SHA-256
   ``744c3aea...`` and ``246296ff...``). The GDS equals run 55's apart from the
   time stamps of its BGNLIB and BGNSTR records (SHA-256 with those stamps
   cleared: ``c9b997c1...``).
2. The views pass their 226 comparisons, and the committed ``views/lowpower/``
   equals the built views (sign-off ``rebuilt``).
3. Every own check passes: utilisation 51.6% with 1,000 spare cells, SLVT 6.48%,
   16 chains of 1,264 to 1,265 flops that flush, no unknown control output after
   reset on the RTL and both netlists, idle power 3.69%, bus plan 20 held buses
   as planned, clock groups at SS and FF (49 groups), latencies 2 and 3 cycles
   on the RTL and both netlists, feed points, the hold census (5,227 buffers),
   the SRAM slack table, the spare list and the seven copied faults. The
   committed ``runs/bus_plan_lowpower.csv`` came out unchanged.
4. Sign-off ended::

       SIGNOFF PASS recon_lowpower: 32 passed; not applicable: antenna, levels

   with the record compared, 23 of 23 figures equal to ``runs/signoff.csv``
   (setup +30.3 ps, hold +4.9 ps, power 110.8 mW, 87,710 synthesised cells,
   among them), faults 8 of 8, gate-level runs 24 of 24 and ``rebuilt`` 11 of
   11. The clone's checkout held no changed file afterwards.

CI dry run
----------

A fresh clone of commit 1b8ec5d ran ``.ci/run`` with an empty ``HOME`` and
``CI=true``, while the release run shared the machine: 21 of 21 steps passed in
12 minutes 26 seconds (``time``: real 12m26.2s), 98 s of it in release 1.4's
four steps (``lowpower-source``, ``lowpower-faults``, ``lowpower-function`` with
its bench, ``lowpower-mutant-kills``).

Earlier releases after release 1.4's changes
--------------------------------------------

Release 1.4 changed scripts that the earlier releases share: the route stage
reads ``ROUTE_SRAM_HOLD_MARGIN`` (20 ps unless release 1.4 sets 0), the
restitch script takes chain ends near the mean only when release 1.4's tree
script asks, ``flow/port_regs.tcl`` takes scan ports only when asked, the
latency harness counts the bench's free ``clk`` (the macros' clock pin until
release 1.3), ``checks/idle_power.py`` reports the block's ratio only when
given the allowance, and ``checks/clock_groups.tcl`` counts a macro only behind
a gate of its own. A rebuild of run 36 with them (``make margin``, from the
tree stage on) gave its DEF byte for byte (SHA-256 ``92a643b5...``), the DEF
that release 1.3's change starts from. Releases 1.0 and 1.1 were not rebuilt in
this session; their scripts take the same defaults.
