Release 1.0: clean rebuild and release sign-off
===============================================

Commit 9b7fd2c was cloned into an empty folder, with an empty build folder,
and ``make signoff SIGNOFF_ARGS=--release THREADS=8`` ran in the clone. It
rebuilt every result from the committed files and ran, in this order:

1. The layout, synthesis to GDS (``make gds``), and the hand-off views
   (``make views``: 226 comparisons passed).
2. The feed-point check, the flow check and its two bad copies, the restitch
   check's bad case, and the equivalence proof of the placed netlist: all
   passed.
3. The project's own checks (``make checks``): utilisation 51.3%, SLVT 5.78%,
   16 chains of 1,263 to 1,264 flops that all shift, no unknown control
   output after reset on the RTL and both netlists, idle power 3.78% at TT,
   2 long buses each as planned, clock groups at SS and FF: all passed.
4. The netlist latencies (``make latency``): line-store read 2 cycles, intra
   turnaround at most 3, on the RTL and both netlists: passed.
5. The hold census (``make hold-census``): 5,085 hold buffers.
6. ``signoff run signoff/recon.toml --release``, which ended::

       SIGNOFF PASS recon: 30 passed; not applicable: frozen, antenna, levels, faults

   The ``record`` check compared 23 figures with ``runs/signoff.csv`` (run 19)
   and passed; ``rebuilt`` held the committed views equal to those just
   built (10 of 10); ``signoff/pending`` was empty.

The whole target took 73 minutes, the sign-off command 27 of them. The rebuilt
``recon.def`` and ``recon.final.v`` are byte for byte those of run 19; the GDS
differs only in its header's date. Every figure of the README and of
``runs/signoff_run19.rst`` therefore stands for this rebuild too: setup
+15.5 ps at SS, hold +7.1 ps at FF, 103,407 placed cells, die 448.416 x
179.280 um.

A dry run of CI (``.ci/run``) in another fresh clone of the same commit, with
an empty home folder, passed 11 of 11 steps in 19 minutes.

The commit tagged ``v1.0`` adds this record and notes to commit 9b7fd2c; no
file that the build or the sign-off reads changed between them.
