Release 1.3: release run from a fresh clone (run 40)
====================================================

Release 1.3 is run 39, the metal-only ECO on run 36 ("Eidsvoll-RECON
specification", section Release 1.3 metal-only change; ``runs/eco2_layout.rst``).
This record gives its release run, the CI dry run, and what stands for releases
1.0 to 1.2 after release 1.3's changes.

Release 1.3 from a fresh clone (run 40)
---------------------------------------

A fresh clone of commit d72f8c0, with ``build/`` linked to an empty folder, ran
one command::

    make signoff SIGNOFF_ARGS=--release

Commit d72f8c0 holds ``runs/signoff.csv`` with release 1.3's rows, which the
release bars compare with. Its later commits change documents and records
only. ``make signoff`` removed the build folders, rebuilt run 36 (``make
margin``), applied the ECO and wrote the views (``make eco2 eco2-views``), ran
the project's own checks, and then ``signoff run signoff/recon_eco2.toml
--release``. The whole command took 93 minutes (``time``: real 93m7.9s), about 50 of them
before sign-off began.

Results:

1. The rebuilt run 36 DEF equals this session's earlier rebuild byte for byte
   (SHA-256 ``92a643b5...``), and so does the rebuilt run 39: DEF
   ``f22b8c01...``, final netlist ``b5f225b1...``. The GDS equals run 39's
   apart from the time stamps of its BGNLIB and BGNSTR records (SHA-256 with
   those stamps cleared: ``44bb002d...``).
2. The views pass their 226 comparisons, and the committed ``views/eco2/``
   equals the built views (sign-off ``rebuilt``, 11 of 11).
3. Every own check passes: utilisation 51.6% with 987 spare cells, SLVT 4.72%,
   16 chains of 1,263 to 1,266 flops that flush, no unknown control output after
   reset on the RTL and both netlists, idle power 3.99%, bus plan 20 held buses
   as planned, clock groups at SS and FF, latencies 2 and 3 cycles on the RTL and
   both netlists in all 36 four-state runs (the twelve bench runs, the new cases
   among them, on each), feed points, the hold census (6,061 buffers, 0 new in
   the ECO), the spare list (13 used, 987 left) and the frozen list of the three
   spare flops.
4. Release sign-off, its last check (``faults``, 461 s) after 2,161 s of the
   others::

       SIGNOFF PASS recon_eco2: 32 passed; not applicable: antenna, levels

   The ``record`` check compared 23 figures with ``runs/signoff.csv`` and
   passed; ``signoff/pending`` was empty. The figures equal run 39's: setup
   +27.5 ps at SS and hold +6.8 ps at FF with the SRAMs derated 45%, power
   154.0 mW, IR drop 1.44%.

A first attempt of the same command, from a fresh clone of commit 77148bb in a
folder without the specification's lock beside the clone, was stopped once
sign-off had begun: its ``lock`` check read ``N/A``, since sign-off found no
lock to compare the project's copy with. Its layout and own checks had passed.
The run above stood in a folder with the lock beside the clone.

Releases 1.0 to 1.2 after release 1.3's changes
-----------------------------------------------

Release 1.3 adds files and make targets; it changes no file that releases 1.0
to 1.2 read. ``git diff 845e125 d72f8c0`` (release 1.2's landed commit against
the release run's) over ``flow/``, ``checks/``, ``tools/``, ``eco/eco1.mk``,
``eco/margin.mk`` and the ``Makefile`` shows new files for release 1.3
(``flow/eco2*.tcl``, ``flow/eco2_frozen.py``, ``flow/mask_diff.py``,
``checks/spares_used.py``), a colour for the ECO's cells in ``flow/picture.py``
under ``PICTURE_ECO`` only, and in the ``Makefile`` the inclusion of
``eco/eco2.mk``, ``make signoff`` moved to release 1.3 and release 1.2's steps
moved unchanged to ``make signoff-1.2``. ``signoff/recon.toml``,
``recon_eco1.toml`` and ``recon_margin.toml`` and their files are unchanged.

In the release run's clone, after ``make margin`` had rebuilt run 36, ``make
margin-views`` passed its 226 comparisons, and each built LEF, Liberty, SDC and
outline-and-pins file equals the committed ``views/margin/`` byte for byte (11
files, by ``cmp``); ``make check-margin-spares`` found ``views/margin/recon_spares.csv``
equal to the rebuilt layout's spare list. The rebuilt run 36 is also the start
that sign-off's ``frozen`` compares release 1.3 with. Releases 1.0 and 1.1 were
not rebuilt in this session.

CI dry run
----------

A fresh clone of commit d72f8c0, with ``build/`` linked to an empty folder, ran
``.ci/run`` under ``env -i`` with an empty ``HOME``, the machine's ``PATH`` and
``CI=true``. It passed 17 of 17 steps in 16 minutes 30 seconds of wall time
(990 s in its steps), while the release run above shared the machine's 15
cores. Release 1.3's steps took 131 s: ``eco2-source`` 1 s and
``eco2-function`` 130 s (``lock``, ``design`` and ``bench`` of
``signoff/recon_eco2.toml``). The longest steps were ``early`` (209 s),
``signoff-function`` (199 s) and ``units`` (196 s). A first dry run, of commit
9ecba72 with release 1.1's bench still in CI and beside the whole sign-off of
run 39, passed 17 of 17 steps with 1,494 s in its steps; ``eco2-function`` took
183 s there.
