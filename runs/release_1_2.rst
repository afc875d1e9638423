Release 1.2: clean rebuild and release sign-off
===============================================

Release 1.2 is run 36 ("Eidsvoll-RECON specification", section Release 1.2
layout; ``runs/margin_layout.rst``). This record gives the clean rebuild of
release 1.2 and its release sign-off (run 37), the clean rebuild of releases 1.0
and 1.1 after the SDC and flow changes of release 1.2, and the CI dry run.

Release 1.2 from a clean checkout (run 37)
------------------------------------------

A fresh clone of commit 991b1ad, with ``build/`` linked to an empty folder, ran
the steps of ``make signoff`` one by one::

    make margin margin-views
    make margin-checks margin-latency margin-check-power-sources
    make margin-hold-census
    make margin-sram-slack check-margin-spares

Commit 991b1ad holds every input of these steps as the landed commit does; the
later commits change records, documents, the bus plan's bad case and
``runs/signoff.csv``. The clone then moved to commit 223ee57, which adds release
1.2's row of ``runs/signoff.csv`` that the release bars compare with, and ran::

    signoff run signoff/recon_margin.toml --release

Results:

1. The DEF and the final netlist equal run 36's byte for byte. The GDS equals run
   36's apart from the time stamps of its BGNLIB and BGNSTR records (SHA-256 of
   both files with those stamps cleared: c1f21bc3...).
2. The views pass their 226 comparisons, and the committed ``views/margin/``
   equals the built views (sign-off ``rebuilt``).
3. Every own check passes: utilisation 51.6% with 1,000 spare cells, SLVT 4.72%,
   16 chains of 1,263 to 1,264 flops that flush, no unknown control output after
   reset on the RTL and both netlists, idle power 3.97%, bus plan 20 held buses
   as planned, clock groups at SS and FF, latencies 2 and 3 cycles on the RTL and
   both netlists, feed points, the hold census (6,061 buffers), the spare list.
4. ``runs/bus_plan_margin.csv`` as written by the clone equals the committed
   table byte for byte.
5. Release sign-off, in about 42 minutes::

       SIGNOFF PASS recon_margin: 32 passed; not applicable: antenna, levels

   The ``record`` check compared 23 figures with ``runs/signoff.csv`` and passed;
   ``signoff/pending`` was empty. The figures equal run 36's: setup +27.5 ps at
   SS and hold +6.8 ps at FF with the SRAMs derated 45%, power 154.0 mW.

Releases 1.0 and 1.1 after release 1.2's changes
------------------------------------------------

Release 1.2 changes files that releases 1.0 and 1.1 read: the mode SDCs take
the SRAM derate as a variable, ``flow/setup.tcl`` and the Makefile take the
release 1.2 settings, and the stage scripts source release 1.2's steps only
under ``FLOORPLAN_PLAN=margin``. A fresh clone of commit f9953f6 ran ``make gds``
and ``make eco1`` from empty build folders:

1. Release 1.0's DEF and final netlist equal run 19's byte for byte.
2. Release 1.1's DEF and final netlist equal run 28's byte for byte, and its
   outline-and-pins view equals ``views/eco1/recon_pins.def`` (``make
   check-eco1-pins``).

The clone then moved to commit 3260c12, which changes no file that releases 1.0
and 1.1 read, and ran ``make views``, ``make check-bus_plan`` and ``make
eco1-views``:

1. ``make views`` and ``make eco1-views`` in the clone pass their comparisons, and
   the built LEF, Liberty and SDC files equal the committed ``views/`` and
   ``views/eco1/``: the standalone SDC files, written by ``write_sdc``, are the
   same with the variable as with the old literal 10%.
2. ``make check-bus_plan`` in the clone writes ``runs/bus_plan.csv`` byte for
   byte as committed: the check now reads the layout's own views SPEF, so the
   clean rebuild no longer rewrites the table.

In the same clone, ``signoff run signoff/recon_eco1.toml --release`` on the
rebuilt release 1.1 (commit 3260c12, whose files for releases 1.0 and 1.1 equal
f9953f6's) ended::

    SIGNOFF PASS recon_eco1: 32 passed; not applicable: antenna, levels

with its record compared, as release 1.1's release run did on 90b4cab
(``runs/release_1_1.rst``). Then ``signoff run signoff/recon.toml --release`` on
the rebuilt release 1.0 ended::

    SIGNOFF PASS recon: 30 passed; not applicable: frozen, antenna, levels, faults

with its record compared, as release 1.0's release runs did
(``runs/release_1_0.rst``). Each run took about 36 minutes; they ran one after
the other.

CI dry run
----------

A fresh clone of commit 3260c12, run by ``.ci/run`` with an empty home folder,
passed 15 of 15 steps in about 15 minutes, among them ``margin-function``
(``lock`` and ``design`` of ``signoff/recon_margin.toml``, 7 s).
