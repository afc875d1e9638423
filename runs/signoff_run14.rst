Whole sign-off on run 14
========================

Run 14 is the frozen RTL (commit 22e70d0) laid out by the flow with the 20 ps
hold margin at global route. One whole ``signoff run signoff/recon.toml -j 8
--record`` judged it, in both modes at SS, TT and FF, and ended::

    SIGNOFF PASS recon: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv``. An earlier whole run on run 13 was stopped by
the kernel's out-of-memory killer when a second sign-off ran beside it; only
one sign-off runs at a time since.

======================  ===========================================
figure                  run 14
======================  ===========================================
setup slack, SS         +28.8 ps (func), +363.6 ps (shift)
hold slack, FF          +2.4 ps
clock slew at TT        24.2 ps; skew 35.2 ps; latency 336.7 ps
placed cells            112,666 (synthesis 87,758)
utilisation             54.38%
static IR drop          1.31% (9.15 mV)
power, workload         154.0 mW, of it 119.4 mW in the macros
router and DRC markers  0 and 0
gate-level runs         24 of 24 (synthesized and final netlists)
mutants                 2 of 2 bars met; survivors 7, 17, 95 and 103
======================  ===========================================

The project's own checks on the same layout: SLVT 4.90%, 16 chains of 1,263
to 1,264 flops that all flush, no unknown control output after reset on the
RTL and both netlists, idle power 4.35% of the workload's at TT, the bus plan
as measured, clock groups reported. Utilisation misses its 52% by 2.4 points
and stands in ``signoff/pending``.

Correction: this record first named three survivors; the run's mutant
report (``mutants/mutants.csv``) lists four, 7, 17, 95 and 103. The later
record "Surviving mutants" gives each its test.
