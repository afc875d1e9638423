Release 1.6: release runs from a fresh clone (runs 76, 95 and 101)
==================================================================

Release 1.6 is release 1.5's design on a die 356.40 x 179.28 um at 65%
utilisation ("Eidsvoll-RECON specification", sections Release 1.6 compact
derivative and Release 1.6 layout; ``runs/compact_layout.rst``). Its first
layout was run 75; the mended RTL was laid out as run 94 and then as run 100
(``runs/mends_layout.rst``). This record gives the release runs of run 75
(run 76), of run 94 (run 95) and of run 100 (run 101), the attempts before
run 76, and the CI dry runs.

Release 1.6 from a fresh clone (run 76)
---------------------------------------

A fresh clone of commit aba29c3, with ``build/`` linked to an empty folder and
the specification's lock beside it, ran one command::

    make signoff SIGNOFF_ARGS=--release

Commit aba29c3 holds ``runs/signoff.csv`` with release 1.6's rows from run 75,
which the release bars compare with. Its later commits change documents and
records only. The command started at 08:30 UTC and ended at 10:50 UTC
(``time``: 2:20:11 elapsed): the layout to GDS took 12 minutes, the views and
the project's own checks 56 minutes, and sign-off 72 minutes (3,669 s for its
checks, then 586 s for ``faults``). A CI dry run shared the machine from 09:13
to 09:57.

Results:

1. The rebuilt DEF and final netlist equal run 75's byte for byte (SHA-256
   ``44a809a3...`` and ``e00cafe3...``). The GDS equals run 75's apart from
   the time stamps of its BGNLIB and BGNSTR records (SHA-256 with those stamps
   cleared: ``945e05d3...``).
2. The views pass their 226 comparisons, and the committed ``views/compact/``
   equals the built views (sign-off ``rebuilt`` 11 of 11).
3. Every own check passes: utilisation 64.5% with 1,000 spare cells, SLVT
   8.45%, 16 chains of 1,264 to 1,265 flops that flush, no unknown control
   output after reset on the RTL and both netlists, idle power 4.38% for the
   standard cells and 9.17% for the block with the macros' Liberty power
   (66.16% with the 68.0 mW allowance), bus plan 20 held buses as planned,
   clock groups at SS and FF (49 groups), latencies within 4 and 3 cycles on
   the RTL and both netlists, feed points, pins kept (461 west pins at their
   places, 259 east pins at their y), the hold census (3,687 buffers), the
   SRAM slack table (least read slack at SS +53.9 ps, ``u_cb0``), the spare
   list and the eight copied faults. The committed
   ``runs/bus_plan_compact.csv`` came out unchanged, and the clone's checkout
   held no changed file afterwards.
4. Sign-off ended::

       SIGNOFF PASS recon_compact: 32 passed; not applicable: antenna, levels

   with the record compared (22 of 22 items equal to ``runs/signoff.csv``:
   setup +30.8 ps at 0.9 ns, hold +5.7 ps, power 113.69 mW and 86,718
   synthesised cells among them), faults 8 of 8, gate-level runs 24 of 24 and ``rebuilt`` 11 of 11.

Release 1.6 on the mends from a fresh clone (run 95)
----------------------------------------------------

A fresh clone of commit 5dba6b9, with ``build/`` linked to an empty folder and
the specification's lock beside it, ran one command::

    make signoff-1.6 SIGNOFF_ARGS_1_6=--release

Commit 5dba6b9 holds release 1.6's layout of run 94 (flow of a456754) and
``runs/signoff.csv`` with run 94's rows. The command started at 21:15:45 UTC
and ended at 22:47:30 UTC (``time``: 91:45.87 elapsed). Sign-off's checks
ran for 2,237 s, then ``faults`` for 791 s. Trial layouts and partial
sign-offs shared the machine from 21:40.

Results:

1. The rebuilt DEF equals run 94's byte for byte (MD5
   ``b1efcb363839d98ba7bc195794b17084``), and so does the final netlist
   (SHA-256 ``c41fe915b98f41fb...``). The GDS equals run 94's apart from the
   time stamps of its BGNLIB and BGNSTR records.
2. Every own check of the target passed: utilisation 65.2%, SLVT 8.65%, 16
   chains of 1,264 to 1,265 flops that flush, no unknown control output after
   reset on the RTL and both netlists, idle power 4.92% (standard cells) and
   9.52% (block), bus plan 21 held buses as planned, clock groups at SS and
   FF (49 groups), latencies within 4 and 3 cycles on the RTL and both
   netlists, pins kept, the hold census (7,129 buffers), the SRAM slack
   table, the spare list, the eight copied faults, and the fabric reset's
   timing at SS and FF with its two bad cases rejected. The clone's checkout
   held no changed file afterwards.
3. Sign-off ended::

       SIGNOFF PASS recon_compact: 32 passed; not applicable: antenna, levels

   with the record compared (22 of 22 items equal to ``runs/signoff.csv``:
   setup +13.0 ps at SS at 0.9 ns, hold +4.7 ps at FF, power 114.37 mW,
   90,192 synthesised cells), faults 8 of 8, gate-level runs 24 of 24 and
   ``rebuilt`` 11 of 11.

Run 95 is a release of run 94's layout. Release 1.6's layout of record
moved to run 100 afterwards (``runs/mends_layout.rst``).

Release 1.6 of run 100 from a fresh clone (run 101)
---------------------------------------------------

A fresh clone of commit 5b891f5, with ``build/`` linked to an empty folder and
the specification's lock beside it, ran one command::

    make signoff-1.6 SIGNOFF_ARGS_1_6=--release

Commit 5b891f5 holds the flow of 6c84368, run 100's views and
``runs/signoff.csv`` with run 100's rows; its one later commit changes the
specification's text only. The command started at 00:06:52 UTC and ended at
01:28:43 UTC (``time``: 81:51.07 elapsed), alone on the machine. Sign-off's
checks ran for 1,630 s, then ``faults`` for 699 s.

Results:

1. The rebuilt DEF equals run 100's byte for byte (MD5
   ``b297da2d5438b7e0990a11116dca1a63``), and so does the final netlist
   (SHA-256 ``d37cfe0aaecd3abc...``). The GDS equals run 100's apart from
   the time stamps of its BGNLIB and BGNSTR records.
2. Every own check of the target passed: idle power 5.04%, bus plan 22 held
   buses as planned, latencies within 4 and 3 cycles on the RTL and both
   netlists, the hold census (3,043 buffers), and the rest of the list as
   for run 95, with the fabric reset's two bad cases rejected. The clone's
   checkout held no changed file afterwards.
3. Sign-off ended::

       SIGNOFF PASS recon_compact: 32 passed; not applicable: antenna, levels

   with the record compared (22 of 22 items equal to ``runs/signoff.csv``:
   setup +18.6 ps at SS at 0.9 ns, hold +3.8 ps at FF, power 113.85 mW),
   faults 8 of 8, gate-level runs 24 of 24 and ``rebuilt`` 11 of 11.

Attempts before run 76
----------------------

1. Commit f69afea: the release run stopped at ``x_after_reset``, whose design
   file names ``build/recon_compact/rtl``, which ``make signoff`` had not yet
   built. Commit 2f521b3 builds release 1.6's patched copy first.
2. Commit 1004ccd: the root file system filled during the copied-faults check
   (0 of 8 ran). The same run's bus table gave the ``u_cb1`` read at +207.1
   ps against sign-off's +30.8 ps: release 1.6's own timing checks read their
   default constraints (``clk`` at 1,000 ps, no SRAM derate). Commit aba29c3
   sets release 1.5's constraints for them (specification, Known weaknesses,
   item 53).
3. Commit aba29c3, first clone: the machine shut down during the run; it gave
   no result.

CI dry runs
-----------

1. Commit f69afea, fresh clone, empty ``HOME``, the specification's lock
   beside it: 29 of 29 steps in 15 minutes 42 seconds while a release attempt
   shared the machine.
2. Commit aba29c3, the same way, while run 76 shared the machine: 29 of 29
   steps in 43 minutes 52 seconds (``time``: 43:52.23 elapsed). Release 1.6's
   steps took 1,347 s, of them ``compact-early`` 613 s and
   ``compact-place`` 365 s.
3. Commit aba29c3 again, the same way, alone on the machine: 29 of 29 steps
   in 32 minutes 14 seconds (``time``: 32:13.71 elapsed). The 20-minute aim
   is not met. The four benches of one configuration each take 174 to 264 s
   and ``compact-early`` takes 403 s; release 1.6's steps took 762 s in all.
   Nothing was cut from CI to meet the aim.
