Release 1.3 bench cases
=======================

Release 1.3 mends two faults of releases 1.1 and 1.2 at the fabric interface
("Eidsvoll-RECON interface", section Differences from release 1.2). The first is
a change of ``AXI_ATTR`` with bursts outstanding, the second an error interrupt
lost when two error events come close together. Each mend has a bench case that
fails on release 1.2's RTL and passes on release 1.3's. A third case runs each
reset alone in the reset run at ``hclk`` 2.0 ns and 9.7 ns. The bench changes are
the patches ``eco/eco2/tb/1_fabric_reset_ooo.patch``,
``eco/eco2/tb/2_error_spacing.patch``, ``eco/eco2/tb/3_reset_first_cycle.patch``
and ``eco/eco2/tb/4_two_streams.patch``. ``make eco2-source`` applies them in name
order to a copy of release 1.1's patched bench. The vectors are unchanged.

Cases
-----

+-------------------+-------------------------+------------------------------------------+------------------------------------------+
| case              | run                     | drives                                   | checks                                   |
+===================+=========================+==========================================+==========================================+
| fabric_reset_ooo  | ``test=ahb``,           | the slave returns bursts of different    | the AR rule on every request: no request |
|                   | ``hclk_ns=3.1``,        | IDs out of order (the youngest burst     | carries an ``arid`` other than that of   |
|                   | ``vectors=eco/vectors`` | that is due and the oldest of its ID     | every burst still outstanding;           |
|                   |                         | goes first); ``AXI_ATTR`` 0x53a; frame 1;| ``arid``, ``arprot`` and ``arcache`` the |
|                   |                         | ``hresetn`` alone after the frame's 4th  | old or the new value until the first     |
|                   |                         | request, with 5 bursts of ``arid`` 5     | request with the new one; ``CTRL``,      |
|                   |                         | outstanding; the core drains;            | ``AXI_ATTR`` and ``IRQ_ENABLE`` 0 after  |
|                   |                         | ``AXI_ATTR``, ``IRQ_ENABLE`` and         | ``hresetn``; every pixel beat of the     |
|                   |                         | ``CTRL.enable`` written again; after 4   | frame; ``ERROR`` 0, ``PERF_MBS`` 4,      |
|                   |                         | more requests ``AXI_ATTR`` 0x63a         | ``IRQ_STATUS`` 1 and ``ahb_irq`` high    |
|                   |                         | (``arid`` 6) with 3 bursts outstanding   |                                          |
+-------------------+-------------------------+------------------------------------------+------------------------------------------+
| error_spacing     | ``test=errors``,        | for each case a soft reset, then a clean | with ``IRQ_ENABLE`` 2: ``ERROR`` 3,      |
|                   | ``vectors=eco/vectors``;| frame that ends with a whole-MB inter MB | ``STATUS.error`` 1, ``IRQ_STATUS.error`` |
|                   | ``test=reset``,         | (frame 4 of ``errors``, frame 1 of       | 1 and ``ahb_irq`` high in every case;    |
|                   | ``hclk_ns=9.7``         | ``reset``); the slave holds the SLVERR   | ``IRQ_STATUS`` 0 and ``ahb_irq`` low     |
|                   |                         | beat of the frame's last burst; a beat   | before each case; the frame's burst      |
|                   |                         | of type 15 follows the frame; the two    | count; in the last case ``ERROR`` 1 and  |
|                   |                         | are released 0 to 8 ``clk`` cycles apart | ``IRQ_STATUS.error`` 1 after the first   |
|                   |                         | in both orders, at two phases of         | event, 0 after the clear, and 1 again    |
|                   |                         | ``hclk`` (34 cases); a last case clears  | after the second                         |
|                   |                         | ``IRQ_STATUS.error`` between the two     |                                          |
+-------------------+-------------------------+------------------------------------------+------------------------------------------+
| reset_first_cycle | ``test=reset``;         | beats offered and registers read from    | ``STATUS`` 0x4 in the first ``hclk``     |
|                   | ``test=reset``,         | the first cycle after ``CTRL.soft_reset``| cycle after ``rst_n`` rises and after    |
|                   | ``hclk_ns=9.7``         | reads 0; ``rst_n`` rises just after an   | ``hresetn`` rises; no beat taken while   |
|                   |                         | ``hclk`` edge, with frame 2 beat 0       | ``CTRL.enable`` is 0; the AR rule;       |
|                   |                         | offered and ``STATUS`` read in the first | every pixel beat of the frame;           |
|                   |                         | cycle; ``hresetn`` alone in mid-frame 1  | ``PERF_MBS`` 24, since ``hresetn`` keeps |
|                   |                         | with bursts of ``arid`` 10 outstanding   | the counters; ``IRQ_STATUS`` 1; the      |
|                   |                         | (2 at 2.0 ns, 9 at 9.7 ns), with a beat  | run's earlier checks as before           |
|                   |                         | offered and ``STATUS`` read in the first |                                          |
|                   |                         | cycle after it rises; the core drains;   |                                          |
|                   |                         | ``AXI_ATTR`` 0xa45, ``IRQ_ENABLE`` 3 and |                                          |
|                   |                         | ``CTRL.enable`` 1 written again          |                                          |
+-------------------+-------------------------+------------------------------------------+------------------------------------------+

The bench may not reach inside ``dut``, so it cannot see when each bit of
``ERROR`` sets. It releases the two beats a known number of cycles apart. A
scratch copy of the bench with a monitor on ``u_seq``'s ``ERROR`` flops gave
the cycle of ``ERROR.axi`` minus the cycle of ``ERROR.malformed`` equal to the
release offset in all 34 cases of both runs on release 1.3's RTL, and in every
case that release 1.2's RTL reached. So the cases set the two bits 0 to 8
``clk`` cycles apart in both orders. At 0 the two bits set in one cycle and make
one error event.

At ``hclk`` 2.0 ns two error events meet between two samples of the fabric side
only when they are 1 ``clk`` cycle apart. At 9.7 ns they meet at up to 9 cycles
apart, so the reset run at 9.7 ns repeats the cases. The bench runs them where
``hclk`` is slower than 4 ``clk`` cycles.

Runs
----

The bench keeps twelve runs. The runs ``inter`` and ``split`` are merged into
``test=inter,then=split``. With ``+then=NAME`` a run that has streamed its own
vectors applies both resets again, loads the vectors of run ``NAME`` and streams
them with the same checks. Each part gives the same figures as its run alone:
``inter`` 1136 bursts and ``PERF_CYCLES`` 4392, ``split`` 4076 bursts and
``PERF_CYCLES`` 9241. The free place takes the new run ``test=reset`` at ``hclk``
2.0 ns. The runs ``ahb``, ``errors`` and both ``reset`` runs keep all their
earlier checks.

The reset run at 2.0 ns
-----------------------

Release 1.1 moved the reset run to 9.7 ns because at 2.0 ns its case attr_reset
cannot see release 1.0's fault ("Release 1.1 bench cases", section Cases). The
core holds ``AXI_ATTR`` again within 21 ns after ``rst_n`` rises, before frame 2's
first request. No check stopped the run at 2.0 ns. Release 1.1's bench passes
``+test=reset`` on release 1.2's and release 1.3's RTL. With the fault
``attr_core_reset`` planted in release 1.3's copy, ``test=reset`` passes and
``test=reset,hclk_ns=9.7`` fails, so both runs stay. On release 1.3's RTL frame
2's first request leaves 47 ``clk`` cycles after ``rst_n`` rises at 2.0 ns, and 70
at 9.7 ns.

Release 1.2 fails
-----------------

The release 1.3 bench was built with Verilator on release 1.2's RTL
(``build/recon_eco1/rtl``), with the command lines of sign-off's bench check.
Four runs fail and eight pass:

.. code-block:: text

    test=errors,vectors=eco/vectors
        BENCH FAIL: IRQ_STATUS.error lost with ERROR at 3: SLVERR beat released
        1 clk cycles first, hclk phase 1 (cycle 56715, 56714870)
    test=ahb,hclk_ns=3.1,vectors=eco/vectors
        cycle 7369: hresetn low with 5 bursts of arid 5 outstanding
        BENCH FAIL: axi: request with arid 0 while a burst of arid 5 is outstanding (cycle 7403)
    test=reset
        cycle 7797: hresetn low with 2 bursts of arid a outstanding
        BENCH FAIL: axi: request with arid 0 while a burst of arid a is outstanding (cycle 7821)
    test=reset,hclk_ns=9.7
        BENCH FAIL: IRQ_STATUS.error lost with ERROR at 3: SLVERR beat released
        4 clk cycles first, hclk phase 0 (cycle 26998, 26997895)

In the reset run at 9.7 ns release 1.2 passes the ``hresetn`` part and fails the
error cases that follow. Two scratch copies of the bench show
more of release 1.2's faults:

1. With the error cases recorded instead of stopping the run, release 1.2 loses
   ``IRQ_STATUS.error`` in 2 of 35 cases of the ``errors`` run (1 ``clk`` cycle
   apart in either order, ``hclk`` phase 1) and in 16 of 35 cases of the reset run
   at 9.7 ns (1 to 5 cycles apart).
2. With the ``hresetn`` part of fabric_reset_ooo left out, the write of
   ``AXI_ATTR`` 0x63a fails on release 1.2: ``BENCH FAIL: axi: request with arid 6
   while a burst of arid 5 is outstanding (cycle 7388)``. Release 1.3 finishes
   the frame with every pixel beat matching.

Faults
------

``signoff/recon_eco2.faults.toml`` plants six patches in release 1.3's copy
(``eco/eco2/faults/*.patch``). Four are release 1.1's faults, made again on
release 1.3's files. ``attr_idle`` takes ``AXI_ATTR`` as soon as it has crossed,
and ``error_flow`` flips the error toggle at each event, as release 1.2 does.
``signoff run signoff/recon_eco2.toml --only faults`` gave ``faults 6 of 6 items
passed`` (362 s).

Each fault fails its own run with these lines:

.. code-block:: text

    irq_fabric_reset  test=ahb,hclk_ns=3.1,vectors=vectors
        BENCH FAIL: spurious interrupt (cycle 2680, 2679545)
    attr_core_reset  test=reset,hclk_ns=9.7
        BENCH FAIL: axi: arid/arprot/arcache 000, AXI_ATTR gives 545 (cycle 4985)
    bmode_malformed  test=errors,vectors=vectors
        BENCH FAIL: register 014 reads 00000000, expected 00000001 (mask ffffffff) (cycle 9605, 9604870)
    frame_load_pulse  test=stalls,seed=7
        BENCH FAIL: pixel beat 1 differs from the vectors (cycle 798, 798250)
    attr_idle  test=ahb,hclk_ns=3.1,vectors=vectors
        BENCH FAIL: axi: request with arid 0 while a burst of arid 5 is outstanding (cycle 7403)
    error_flow  test=errors,vectors=vectors
        BENCH FAIL: IRQ_STATUS.error lost with ERROR at 3: SLVERR beat released
        1 clk cycles first, hclk phase 1 (cycle 56715, 56714870)

In the scratch runs of all twelve runs, ``irq_fabric_reset`` also fails both
reset runs, ``attr_idle`` also fails ``test=reset`` and ``error_flow`` also fails
``test=reset,hclk_ns=9.7``. The other runs pass with each fault.

Release 1.3 passes
------------------

``signoff run signoff/recon_eco2.toml --only design,bench`` on release 1.3's RTL:
``design 14 of 14 items passed``, ``bench 16 of 16 items passed`` (93 s
with the build). Sign-off gives ``rtl_simulation_s`` 2.941 s, against the bench's
limit of 40 s. The table gives Verilator's wall time of each run in seconds, from
the same sign-off run on a shared machine.

============================  ============  ===========
run                           wall time, s  last cycle
============================  ============  ===========
``test=workload``             0.765         117542
``test=intra``                0.052         9194
``test=inter,then=split``     0.084         14796
``test=filter``               0.052         9806
``test=maxwidth``             0.503         80452
``test=streams``              0.491         75182
``test=stalls,seed=7``        0.033         5036
``test=errors``               0.349         68316
``test=ahb,hclk_ns=3.1``      0.040         9602
``test=idle``                 0.032         8164
``test=reset``                0.058         10362
``test=reset,hclk_ns=9.7``    0.483         109630
total                         2.942
============================  ============  ===========

The figures of the workload and idle runs are unchanged: ``bench_mb_cycles`` 148,
``bench_cycles`` 116959, ``bench_idle_from_ns`` 2055 and ``bench_idle_to_ns`` 7054.

``signoff run signoff/recon_eco2.toml --only design,bench,coverage`` on the same
bench: ``coverage 3 of 3 items passed``, with 99.323% of lines (2054
of 2068) and 97.608% of branches (1061 of 1087) against a bar of 90%. Release
1.2's run 36 gave 99.32% and 97.52%. Every line and branch of the two mends in
``recon_ahb_core.sv``, ``recon_ahb.sv`` and ``recon_refetch.sv`` is covered.

The model (``model/``) writes the vectors and computes the pixels. It has no
register, reset or interrupt behaviour, so release 1.3 leaves it unchanged.

Not checked
-----------

1. The cases ran on the RTL only. The netlists' gate-level runs were not made.
2. Two error events of one kind on either side of a soft reset ("Eidsvoll-RECON
   interface", section Interrupts, item 7) are not driven.
3. A write of ``AXI_ATTR`` while an earlier value is still crossing, and a fabric
   reset during such a crossing, are not driven.
4. The bench sees the release offsets of the two error beats only. The spacing
   of the ``ERROR`` bits comes from the scratch monitor above.
5. The mutants and the Poppy runs were not run.
