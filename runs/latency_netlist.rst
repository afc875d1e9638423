Fixed latencies on the netlist
==============================

Exit criterion 2 asks that simulation show both fixed latencies on the netlist. The
RTL holds them with the assertions ``ls_read_latency`` and ``intra4_turnaround``, which
synthesis drops. A monitor now measures both at the pins of ``u_ls_yi``, ``u_ls_ci`` and
``u_mbb_r``, whose macro models are the same modules in the RTL and the netlists
("Eidsvoll-RECON units", section Fixed latencies on the netlist). This record covers
the RTL at commit 22e70d0 and the synthesized and final netlists of run 14, with the
monitor and its check of commit 0bcba07.

The monitor was first put into the sign-off bench, with its probes bound into the
macro models from a bench file. ``signoff run signoff/recon.toml --only design,bench``
passed the bench and printed the figures, but failed the design check::

    FAIL  design       13 of 14 items passed, 5 s
            fail bench/inside: 2 places where the bench reaches inside the design: tb/recon_latency_probe.sv:59 bind fakeram_256x128, tb/recon_latency_probe.sv:60 bind fakeram7_64x256
    PASS  bench        16 of 16 items passed, 37 s
    figures: ... bench_ls_read_cycles=2 bench_intra_turnaround_cycles=3 ...

The design check refuses every ``bind`` and every name below ``dut`` in a bench file,
and the ports alone show neither latency. The probes are therefore bound in a harness
around the bench (``tests/latency/latency_harness.sv``), as the idle power check does
for its activity dump, and ``make latency`` runs it outside sign-off. The sign-off bench
and ``design.json`` are unchanged.

Two faults of the monitor showed on the RTL before the figures below. It first forgot
the MBs in flight whenever the link took beat 0 of a frame. The port takes beats
ahead of the drain, so the last MB of frames 0 and 1 of the ``intra`` run lost its
header, and 2 of 27 B_PRED MBs were not measured. MBs now stay paired in order across
frames, and only a reset or a soft reset clears them. It also ignored the link for 8
cycles after ``rst_n`` rose, so in the ``reset`` run it missed the frame beat offered
in the first cycle after the core reset, and 13 MBs were left without a header
instead of 1. It now follows the link whenever ``rst_n`` is high.

Results
-------

``make latency`` with ``LATENCY_SYNTH=build/run14/synth/recon.v`` and
``LATENCY_FINAL=build/run14/recon.final.v`` ran the twelve bench runs on each of the
three designs in the four-state simulator, 36 runs in 7 min 37 s at four at a time.
Every run passed, and each run's monitor lines are the same on the RTL, the
synthesized and the final netlist:

==================  =========  ============  ===========  ============  ==============
run                 reads      longest read  B_PRED MBs   longest span  turnaround at
                               (cycles)      measured     (cycles)      most (cycles)
==================  =========  ============  ===========  ============  ==============
workload            2,048      2             83 of 83     12            3
intra               126        2             27 of 27     12            3
inter               44         2             0            none          none
split               44         2             0            none          none
filter              64         2             16 of 16     12            3
maxwidth            767        2             8 of 8       12            3
streams             0          none          13 of 13     12            3
stalls, seed 7      44         2             0            none          none
errors              58         2             6 of 6       12            3
ahb                 5          2             0            none          none
idle                16         2             6 of 6       12            3
reset               47         2             0            none          none
==================  =========  ============  ===========  ============  ==============

::

    latency: rtl ls_read_cycles 2, intra_turnaround_cycles 3
    latency: synth ls_read_cycles 2, intra_turnaround_cycles 3
    latency: final ls_read_cycles 2, intra_turnaround_cycles 3
    PASS latency: rtl, synth, final within 4 and 3 cycles

The netlists measure a line-store read of 2 cycles (limit 4) and an intra 4x4
turnaround of at most 3 cycles (limit 3). ``streams`` has one MB row a frame, so no
line store is read. In ``reset`` one MB, finished after the soft reset was written,
is not paired with a header and not measured.

Delayed copies
--------------

``make latency-bad`` runs ``+test=intra`` on three bad inputs, and passes only if the
monitor fails each for the expected reason. The copies of ``recon_rec`` drop both RTL
assertions, as a netlist does.

+-----------------------------------------+----------------------------------------------------+
| bad input                               | monitor's first failure                            |
+=========================================+====================================================+
| B_PRED loop waits for ``r_valid`` too,  | luma words 0 and 2 16 cycles apart: a turnaround   |
| one more cycle a block                  | may take 7 cycles, limit 3                         |
+-----------------------------------------+----------------------------------------------------+
| ``u_ls_ci`` read held four more cycles  | ``u_ls_ci`` read of word 0 takes 5 cycles, limit 4 |
+-----------------------------------------+----------------------------------------------------+
| harness without probes                  | no B_PRED turnaround measured                      |
+-----------------------------------------+----------------------------------------------------+

::

    BENCH FAIL: latency monitor: B_PRED MB at column 0 writes luma words 0 and 2 16 cycles apart: a turnaround may take 7 cycles, limit 3 (244.5 ns)
    latency-loop-bad: rejected as it should
    BENCH FAIL: latency monitor: u_ls_ci read of word 0 takes 5 cycles, limit 4 (743.5 ns)
    latency-read-bad: rejected as it should
    BENCH FAIL: latency monitor: no B_PRED turnaround measured (9190.1 ns)
    latency-unbound-bad: rejected as it should

The delayed loop takes 4 cycles a block, and the monitor reports 7: the span bounds
the longest of four turnarounds only by the 3-cycle minimum of the others. Both
delayed copies still pass the bench's own pixel checks.

Not checked
-----------

1. Sign-off's ``gatesim`` runs (three random starts and all ones, two-state) do not
   carry the monitor. The check here starts the netlists from unknown values instead.
2. A pipeline station between a line store's ``rd_out`` and the predictor's input
   registers would not show at the pins. The figure of 2 cycles rests on the RTL
   having none, and on run 14's sign-off: the final netlist's 20,230 registers are
   proved equal to the synthesized netlist's, and all 360 outputs and 19,647 of the
   20,230 register next states of the synthesized netlist to the RTL.
3. The three turnarounds within subblock row 0 of each B_PRED MB show at no pin.
4. The simulations have no cell or wire delays.
