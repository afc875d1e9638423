Release 1.3 bench cases
=======================

Release 1.3 mends two faults of releases 1.1 and 1.2 at the fabric interface
("Eidsvoll-RECON interface", section Differences from release 1.2). The first is
a change of ``AXI_ATTR`` with bursts outstanding, the second an error interrupt
lost when two error events come close together. Each mend has a bench case that
fails on release 1.2's RTL and passes on release 1.3's. A third case runs each
reset alone in the reset run at ``hclk`` 2.0 ns and 9.7 ns. Three more cases close
finding T4 of the fifth review ("Eidsvoll-RECON design review", section Fifth
review: release 1.3 metal-only change): error_wait for its gap (a),
attr_wait_reset for (c) and error_soft_reset for (d). Gap (b) is fabric_reset_ooo's
write of ``AXI_ATTR`` 0x63a. The bench changes are the patches
``eco/eco2/tb/1_fabric_reset_ooo.patch``, ``eco/eco2/tb/2_error_spacing.patch``,
``eco/eco2/tb/3_reset_first_cycle.patch``, ``eco/eco2/tb/4_two_streams.patch`` and
``eco/eco2/tb/5_error_wait_attr_wait.patch``. ``make eco2-source`` applies them in
name order to a copy of release 1.1's patched bench. The vectors are unchanged.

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
| error_wait        | ``test=errors``,        | error_spacing's frame, held SLVERR beat  | ``ahb_irq`` low after the clear, and high|
|                   | ``vectors=eco/vectors``;| and type 15 beat, released 1 to 4 ``clk``| again within 10 ``hclk`` and 5 ``clk``   |
|                   | ``test=reset``,         | cycles apart in both orders, at two      | cycles of the first release; ``ERROR`` 3 |
|                   | ``hclk_ns=9.7``         | phases of ``hclk`` (16 cases), so the    | and ``IRQ_STATUS.error`` 1 after; the    |
|                   |                         | second event waits; ``ahb_irq`` sampled  | frame's burst count; ``ahb_irq`` rises   |
|                   |                         | after each falling edge of ``hclk``; at  | within 1000 ``hclk`` cycles              |
|                   |                         | its first rise a write of 2 to           |                                          |
|                   |                         | ``IRQ_STATUS`` starts in that ``hclk``   |                                          |
|                   |                         | cycle                                    |                                          |
+-------------------+-------------------------+------------------------------------------+------------------------------------------+
| error_soft_reset  | ``test=errors``,        | frame beat 0 with stream 5; ``CTRL``     | the type 15 beat taken before the write  |
|                   | ``vectors=eco/vectors``;| written to 3, with a beat of type 15     | completes; ``ahb_irq`` low after the     |
|                   | ``test=reset``,         | taken at the last rising edge of ``clk`` | clear and high again; ``ERROR`` 1,       |
|                   | ``hclk_ns=9.7``         | before the write completes; 32 copies of | ``ERROR_POS`` 0x80060000 (the second     |
|                   |                         | frame beat 0 with stream 6 follow;       | event, stream 6) and ``IRQ_STATUS`` 2    |
|                   |                         | ``IRQ_STATUS.error`` cleared at the first| after the soft reset                     |
|                   |                         | interrupt as in error_wait               |                                          |
+-------------------+-------------------------+------------------------------------------+------------------------------------------+
| attr_wait_reset   | ``test=reset``;         | the slave of fabric_reset_ooo, out of    | the AR rule on every request; a burst    |
|                   | ``test=reset``,         | order; in mid-frame 1 it holds its read  | outstanding in every cycle from the write|
|                   | ``hclk_ns=9.7``         | data with 5 bursts of ``arid`` 10        | to ``rst_n``; no request with 0x71b      |
|                   |                         | outstanding; ``AXI_ATTR`` 0x71b (``arid``| before ``rst_n``; from ``rst_n`` rising, |
|                   |                         | 7) written; once it has crossed the slave| every request with ``arid``, ``arprot``  |
|                   |                         | returns data for 6 ``clk`` cycles and the| and ``arcache`` of 0x71b; ``AXI_ATTR``   |
|                   |                         | fetch issues 6 requests more; ``rst_n``  | 0x71b; every pixel beat of frame 2;      |
|                   |                         | low for 2 ``hclk`` periods with 16 bursts| ``PERF_MBS`` 12; ``IRQ_STATUS`` 1        |
|                   |                         | outstanding; frame 2 offered as ``rst_n``|                                          |
|                   |                         | rises                                    |                                          |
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

error_wait and error_soft_reset run after the error pairs, in both runs. They
clear ``IRQ_STATUS.error`` by the quickest write that the bench master makes: it
samples ``ahb_irq`` after each falling edge of ``hclk`` and starts the write's
address phase in that ``hclk`` cycle. The write lands at the third rising edge of
``hclk`` after the edge S that set the bit. error_wait checks the bound of
section Interrupts, item 7 ("Eidsvoll-RECON interface") from the release of the
first beat. The first bit of ``ERROR`` sets at the fourth rising edge of ``clk``
after the release, 3.375 ns after it, so the bench's bound is 3.375 ns tighter
than the interface's.

The scratch monitor, with ``IRQ_STATUS`` and the core's ``error_toggle_q`` and
``error_pend_q`` added, gave these edges on release 1.3's RTL. In all 34 cases the
clear lands after the first set and before the second. The times run from the
rising edge of ``clk`` that sets the first bit of ``ERROR``:

======================  ========  ==========  ========  =====  =========  ==========  ==========
case                    ``hclk``  ``ERROR``   second    clear  set again  first set,  set again,
                        ns        bits apart  event                       ns          ns
                                  (``clk``)
======================  ========  ==========  ========  =====  =========  ==========  ==========
error_wait, 16 cases    2.0       1 to 4      waits     S + 3  S + 5      7.9, 8.9    17.9, 18.9
error_wait, 16 cases    9.7       1 to 4      waits     S + 3  S + 4      33.3 to     72.1 to
                                                                          35.2        74.0
error_soft_reset        2.0       14          does not  S + 3  S + 7      8.9         22.9
                                              wait
error_soft_reset        9.7       33          waits     S + 3  S + 4      37.2        76.0
======================  ========  ==========  ========  =====  =========  ==========  ==========

At 2.0 ns the two figures of error_wait are of ``hclk`` phase 0 and 1. The
interface's bounds are 12.0 ns and 50.5 ns for the first set (2 ``clk`` and 5
``hclk`` cycles), and 25.0 ns and 102.0 ns for the second set of an event that
waits (10 ``hclk`` and 5 ``clk`` cycles). A set at S + 4 is the earliest for an
event that waits: the core flips the toggle after the fabric side's edge S, and
the flip passes three flops in ``hclk`` before it sets the bit.

error_soft_reset cannot put its two events within one ``hclk`` cycle. The link
takes the type 15 beat 0.870 ns (2.0 ns) and 0.421 ns (9.7 ns) before the write
of ``CTRL`` completes, since the interface discards a beat taken after the write
(section Resets, soft reset, item 4). ``ERROR.malformed`` sets 2 ``clk`` cycles after the beat is taken, and the
pipeline reset comes 2 ``clk`` cycles after that. The parser then takes frame beat
0 only once no soft reset runs (section Resets, ``rst_n``, item 5). The soft
reset's request falls 5 ``hclk`` cycles (2.0 ns) and 3 ``hclk`` cycles (9.7 ns)
after it rose, the core leaves the soft reset at the second rising edge of ``clk``
after that, and the second ``ERROR.malformed`` sets 3 ``clk`` cycles later. The
events lie 14 ``clk`` cycles apart at 2.0 ns (7 ``hclk`` cycles) and 33 ``clk``
cycles apart at 9.7 ns (3.4 ``hclk`` cycles).

A scratch copy moved the type 15 beat later. Taken at the first or second rising
edge of ``clk`` after the write completes, it still set ``ERROR.malformed`` and
``IRQ_STATUS.error``, at both ``hclk`` periods; from the third edge on it was
discarded. Section Resets, soft reset, item 4 says that beats taken between the
write and the pipeline reset are discarded, and does not allow for the 2 ``clk``
cycles in which the request passes its synchroniser. The case keeps the beat
before the write.

In attr_wait_reset the monitor shows the core's request for ``AXI_ATTR`` 0x71b up
for 84 ns (2.0 ns) and 105 ns (9.7 ns) before ``rst_n`` falls, with ``attr_q``
unchanged. ``rst_n`` is low for 5 ns and 20 ns. The core takes 0x71b at the 5th
rising edge of ``clk`` after ``rst_n`` rises, as section Resets, ``rst_n``, item 4
gives for a request that is still up, and frame 2's first request leaves 34 ``clk``
cycles after ``rst_n`` rises in both runs.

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
        cycle 12156: read data held with 5 bursts of arid a outstanding
        BENCH FAIL: axi: request with arid 7 while a burst of arid a is outstanding (cycle 12261)

In the reset run at 9.7 ns release 1.2 passes the ``hresetn`` part and fails
attr_wait_reset, which follows it: the core takes ``AXI_ATTR`` 0x71b as soon as it
has crossed, and the next request carries ``arid`` 7 with bursts of ``arid`` 10
outstanding. With attr_wait_reset left out, the run fails the error cases as
before: ``BENCH FAIL: IRQ_STATUS.error lost with ERROR at 3: SLVERR beat released
4 clk cycles first, hclk phase 0 (cycle 26998, 26997895)``. Scratch copies of the
bench show more of release 1.2's faults:

1. With the error cases recorded instead of stopping the run, release 1.2 loses
   ``IRQ_STATUS.error`` in 2 of 35 cases of the ``errors`` run (1 ``clk`` cycle
   apart in either order, ``hclk`` phase 1) and in 16 of 35 cases of the reset run
   at 9.7 ns (1 to 5 cycles apart).
2. With the ``hresetn`` part of fabric_reset_ooo left out, the write of
   ``AXI_ATTR`` 0x63a fails on release 1.2: ``BENCH FAIL: axi: request with arid 6
   while a burst of arid 5 is outstanding (cycle 7388)``. Release 1.3 finishes
   the frame with every pixel beat matching.
3. With the parts that fail first left out, each new case was run on release
   1.2 alone. The first failing line of each:

   .. code-block:: text

       attr_wait_reset  test=reset, hresetn part left out
           BENCH FAIL: axi: request with arid 7 while a burst of arid a is outstanding (cycle 7459)
       error_wait  test=errors,vectors=eco/vectors, error pairs left out
           BENCH FAIL: IRQ_STATUS.error not set again within 10 hclk and 5 clk cycles of
           the first event: SLVERR beat released 4 clk cycles first, hclk phase 0
           (cycle 29221, 29221370)
       error_wait  test=reset,hclk_ns=9.7, attr_wait_reset and error pairs left out
           BENCH FAIL: ahb_irq never rose after the first error event: SLVERR beat
           released 4 clk cycles first, hclk phase 0 (cycle 25483, 25483483)
       error_soft_reset  test=reset,hclk_ns=9.7, attr_wait_reset, error pairs and
                         error_wait left out
           BENCH FAIL: bench: ahb_irq still high after the clear, which cannot tell the
           second event: malformed beats on either side of a soft reset (cycle 14193, 14192683)

   Each of error_wait's 16 cases, run alone, fails on release 1.2 in both runs.
   In the ``errors`` run the two cases 1 ``clk`` cycle apart at ``hclk`` phase 1
   fail with ``ahb_irq never rose``: both flips fall between two samples and
   neither event is recorded. The other 14 set the bit at both events, before
   the clear lands, so the clear leaves it at 0. In the reset run at 9.7 ns 14
   cases fail with ``ahb_irq never rose`` and the two cases 4 ``clk`` cycles apart
   at phase 1 with ``not set again``.

   error_soft_reset passes on release 1.2 at 2.0 ns. At 9.7 ns release 1.2 flips
   the toggle at the second event at once, 33 ``clk`` cycles after the first, and
   the second event sets ``IRQ_STATUS.error`` by the edge at which the clear lands.
   Release 1.2 records both events here, since they lie more than one ``hclk``
   cycle apart. The case fails on its own condition: with ``ahb_irq`` still high
   after the clear, it cannot tell that the second event set the bit.

Faults
------

``signoff/recon_eco2.faults.toml`` plants seven patches in release 1.3's copy
(``eco/eco2/faults/*.patch``). Four are release 1.1's faults, made again on
release 1.3's files. ``attr_idle`` takes ``AXI_ATTR`` as soon as it has crossed,
and ``error_flow`` flips the error toggle at each event, as release 1.2 does.
``error_pend_lost`` keeps release 1.3's wait but ties ``error_pend_q``'s next state
to 0, so an error event that waits is dropped. Before error_wait it passed every
run, since ``IRQ_STATUS.error`` is sticky. ``signoff run signoff/recon_eco2.toml
--only faults`` gave ``faults 7 of 7 items passed`` (520 s).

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
    error_pend_lost  test=errors,vectors=vectors
        BENCH FAIL: IRQ_STATUS.error not set again within 10 hclk and 5 clk cycles of
        the first event: SLVERR beat released 4 clk cycles first, hclk phase 0
        (cycle 69185, 69185370)

Sign-off runs all twelve runs with each fault. ``irq_fabric_reset`` also fails
both reset runs, ``attr_idle`` also fails both reset runs (``test=reset,hclk_ns=9.7``
in attr_wait_reset), ``error_flow`` also fails ``test=reset,hclk_ns=9.7`` and
``error_pend_lost`` also fails ``test=reset,hclk_ns=9.7``, in error_wait. The other
runs pass with each fault. In a scratch run with the error pairs and error_wait
left out, ``error_pend_lost`` fails error_soft_reset at 9.7 ns, where the second
event waits: ``BENCH FAIL: IRQ_STATUS.error not set again after the clear``. At 2.0
ns that event does not wait, and the fault passes it.

Release 1.3 passes
------------------

``signoff run signoff/recon_eco2.toml --only lock,design,bench`` on release 1.3's
RTL, with the three new cases: ``design 14 of 14 items passed``, ``bench 16 of 16
items passed`` (125 s with the build). ``lock`` had nothing to compare in that
checkout, which had no specification lock beside it; ``signoff lock`` pointed at
the specification's lock gave ``LOCK PASS``, with 0 of 106 locked files missing
or changed. The whole sign-off of run 39 compared the lock in full. Sign-off gives ``rtl_simulation_s`` 5.827 s, against the bench's limit of
40 s. The table gives Verilator's wall time of each run in seconds, from the same
sign-off run on a machine shared with a layout run. The runs ``errors``, ``reset``
and ``reset,hclk_ns=9.7`` grew by 18458, 3126 and 47607 cycles.

============================  ============  ===========
run                           wall time, s  last cycle
============================  ============  ===========
``test=workload``             1.166         117542
``test=intra``                0.119         9194
``test=inter,then=split``     0.149         14796
``test=filter``               0.110         9806
``test=maxwidth``             0.921         80452
``test=streams``              1.077         75182
``test=stalls,seed=7``        0.061         5036
``test=errors``               0.685         86774
``test=ahb,hclk_ns=3.1``      0.086         9602
``test=idle``                 0.063         8164
``test=reset``                0.144         13488
``test=reset,hclk_ns=9.7``    1.249         157237
total                         5.830
============================  ============  ===========

The figures of the workload and idle runs are unchanged: ``bench_mb_cycles`` 148,
``bench_cycles`` 116959, ``bench_idle_from_ns`` 2055 and ``bench_idle_to_ns`` 7054.

``signoff run signoff/recon_eco2.toml --only coverage`` on the same bench:
``coverage 3 of 3 items passed`` (177 s), with 99.420% of lines (2056 of 2068) and
97.700% of branches (1062 of 1087) against a bar of 90%. The bench before the
three new cases gave 99.323% (2054) and 97.608% (1061), and release 1.2's run 36
gave 99.32% and 97.52%. Every line and branch of the two mends in
``recon_ahb_core.sv``, ``recon_ahb.sv`` and ``recon_refetch.sv`` is covered.

The model (``model/``) writes the vectors and computes the pixels. It has no
register, reset or interrupt behaviour, so release 1.3 leaves it unchanged.

Not checked
-----------

1. The cases were written and measured on the RTL. The whole sign-off of run 39
   (``runs/signoff_run39.rst``) then ran all twelve runs on the synthesised and
   final netlists (``gatesim``, 24 of 24) and the mutants (96.7%, and 95.0% in
   control).
2. error_soft_reset puts its two events 14 ``clk`` cycles apart at ``hclk`` 2.0 ns
   and 33 ``clk`` cycles (3.4 ``hclk`` cycles) apart at 9.7 ns, not within one
   ``hclk`` cycle: the soft reset's handshake lies between them (section Cases).
   It checks no time bound for the second event, whose ``ERROR`` edge the bench
   cannot see.
3. A write of ``AXI_ATTR`` while an earlier value is still crossing, and a fabric
   reset during such a crossing, are not driven.
4. The bench sees the release offsets of the two error beats only. The spacing
   of the ``ERROR`` bits, and the order of the clear and the two sets in
   error_wait and error_soft_reset, come from the scratch monitor above.
5. attr_wait_reset sees at the ports that no request carried ``AXI_ATTR`` 0x71b
   before ``rst_n`` and that a burst was outstanding in every cycle. That the
   core's request was still up as ``rst_n`` fell comes from the scratch monitor.
6. The four-state simulator (Poppy) runs every bench run, the new cases among
   them, on the RTL and both netlists in the netlist latency check (``make
   eco2-latency``), which the release run of release 1.3 makes
   (``runs/release_1_3.rst``).
