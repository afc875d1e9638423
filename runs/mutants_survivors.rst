Surviving mutants of run 14
===========================

Run 14's sign-off mutant check, on the frozen RTL of commit 22e70d0, met both
bars but left four survivors: 7 and 17 in the draw over all modules, 95 and 103
in the control draw. The run 14 record names three of them. The fourth, 103,
stands in the same report's notes::

    survivor 7 (all): rtl/recon_clkrst.sv:80: u_clkrst.u_icg_mc.enable stuck at 1
    survivor 17 (all): rtl/recon_port_ar.sv:35: '~valid_q' stuck at 0, in the logic of u_port_ar.load
    survivor 95 (control): rtl/recon_port_rx.sv:79: u_port_r.tail_q inverted in '~tail_q', in the logic of u_port_r.tail_q
    survivor 103 (control): rtl/recon_refetch.sv:390: u_refetch.plan_run stuck at 0 as the condition of 'if (!plan_run) begin', in the logic of u_refetch.hand_rows

The RTL stays as it is. Two survivors now fail the top-level bench. The other
two change nothing at the ports, and a unit bench kills each of them.

=======  ==============================  ==========================  =====================================
mutant   change                          top-level bench             answer
=======  ==============================  ==========================  =====================================
7        ``clk_mc`` gate held open       passes (power fault only)   unit bench ``gate_check``
17       AR register waits for arready   hangs in ``stalls``         slave waits for ``axi_arvalid``
95       ``u_port_r.tail_q`` never       passes (entry never used)   equivalence argument; ``port_tb``
         toggles                                                     kills the change in the module
103      ``hand_rows`` never loaded      fails in ``stalls``         window row count in stream runs
=======  ==============================  ==========================  =====================================

Mutant 17
---------

With ``load = axi_arready`` the request register loads only while the slave
offers ``axi_arready``, so ``axi_arvalid`` waits for ``axi_arready``. AXI4 forbids
this, because a slave may wait for ``axi_arvalid`` first (AMBA AXI protocol
specification, section A3.3.1). The bench's slave raised ``axi_arready``
without waiting for ``axi_arvalid``, so the mutant only lost cycles. In the ``stalls`` run the slave
now also holds ``axi_arready`` low until it sees ``axi_arvalid``. The design
gives the same run as before, 4,448 cycles for 24 MBs, since it never looks at
``axi_arready`` while its register is empty. The mutant hangs::

    BENCH FAIL: no progress for 30000 cycles (cycle 31063, 31062870)

Mutant 103
----------

``hand_rows`` is the row count of the window that the plan hands to the issue
and return sides. When it never loads, it keeps its start value: all ones, 31
rows, in the sign-off runs. Every window then reads 31 rows. The rows beyond
the window are clamped to the plane, and each window's rows are overwritten by
the next window or fall outside the words that ``recon_mc`` reads, so the
pixels stay right. Only the burst count grows. Every stream run now counts
the window rows of the units document ("Eidsvoll-RECON units", section
Reference windows): 47 for a whole-MB inter MB and 216 for a SPLITMV MB. The
bursts must number at least that many, and at most that many plus the
single-beat bursts that start a 4 KB page, since a split row adds one such
burst. The design's ``inter`` run gives 1,136 bursts, 13 of them at a page
start, for 1,128 rows. The sign-off check caught the mutant in the ``stalls``
run::

    BENCH FAIL: 2146 bursts for 1081 window rows (cycle 6691, 6690870)

Mutant 7
--------

The gate of ``recon_mc`` held open is a power fault. Synthesis keeps the RTL's
29 clock gates and adds none, and all 2,272 flops of ``u_mc`` in run 14's
synthesized netlist take their clock from ``u_clkrst.u_icg_mc``. Registers of
``recon_mc`` do load at an idle edge without an enable of their own. Some hold
their value while no valid flag is set, and the rest are read only under a valid
flag of the present MB. The units document gives the full argument under
``recon_mc``. With the mutant, all 12 runs of run 14's check passed.

``tests/unit/ctl/gate_check.sv`` binds into ``recon_clkrst`` in a build of the
top-level bench. It compares every gated clock, cycle by cycle, with its
enable, the core reset and ``scan_en``. In the ``idle`` run it also requires
each gate to stay shut for 4,000 cycles. It runs in the ``inter`` and ``idle``
runs as part of ``tests/unit/ctl/run.sh``:

===========================================  ======================  ======================
``idle`` run, commit 1a37717                 RTL                     mutant 7
===========================================  ======================  ======================
cycles with no ``clk_mc`` edge               8,120 of 8,164          0 of 8,164
verdict                                      GATE CHECK PASS         GATE CHECK FAIL, 8,121 errors
===========================================  ======================  ======================

Mutant 95
---------

The fetch never has to lower ``axi_rready``. It takes every beat, writes it
into a window half that no other unit uses, and books each window in its
return queue before the window's first burst. The interface document says
so under AXI4 read port, and the units document gives the argument under
``recon_port_rx``. ``u_port_r`` therefore never stores a beat. Its entries,
``head_q`` and ``tail_q`` serve no function in this design, and a mutant that
touches only them cannot be seen at the ports while the slave keeps to AXI4.
A probe bound into ``recon_port_rx`` in all 12 runs counted 0 pushes in
``u_port_r`` and up to 16,538 in ``u_port_ent`` (``workload`` run), where both
entries fill. The probe was a one-off check and is not committed.

``u_port_ent`` and ``u_port_r`` share the module ``recon_port_rx``, so the
changed file also changes ``u_port_ent``, where the entries serve. The unit
bench ``port_tb`` refuses beats at random, as ``recon_ingress`` does, and fails
on that file: ``PORT TEST FAIL: 250 errors`` (seed 1), ``249 errors`` (seed 2).

Unit-bench kills
----------------

``tests/mutants/kill.sh`` applies a mutant's change to a copy of the RTL, as the
mutant report gives it, and runs its unit bench on the RTL (it must pass) and
on the copy (it must fail). Run ``make -f tests/mutants/mutants.mk
mutant-kills``. ``mutant-kills-bad`` gives the script an equal change, which it
must report as not killed. On commit 1a37717::

    kill 7: PASS, bench clock passes on the clean RTL and fails on the mutant
    kill 95: PASS, bench port passes on the clean RTL and fails on the mutant
    mutant-kills-bad: rejected as it should

Sign-off
--------

The sign-off run on commit 1a37717 checked design, bench and coverage first
(all passed, the 12 bench runs in 3.9 s of run time together), then mutants.
The draw matches run 14's: the same 51 mutants with the same changes.

=================  ==============================  ==============================
figure             run 14 (commit 22e70d0)         commit 1a37717
=================  ==============================  ==============================
all modules        28 of 30 caught, 93.3%          29 of 30 caught, 96.7%
control logic      18 of 20 caught, 90%            19 of 20 caught, 95%
survivors          7, 17, 95, 103                  7, 95
=================  ==============================  ==============================

::

    PASS  mutants      2 of 2 items passed, 386 s
            note: survivor 7 (all): rtl/recon_clkrst.sv:80: u_clkrst.u_icg_mc.enable stuck at 1
            note: survivor 95 (control): rtl/recon_port_rx.sv:79: u_port_r.tail_q inverted in '~tail_q', in the logic of u_port_r.tail_q

The control count includes mutant 97, which the check proved equivalent, as in
run 14.

Open
----

Mutants 7 and 95 stay sign-off survivors. The sign-off bench sees only the
ports, and its proof did not decide them within its time. The sign-off check
counts neither ``gate_check`` nor ``port_tb``. The equivalence argument for 95
holds only for a slave that returns data for requests it has taken, as AXI4
requires. No run here tests a slave that breaks that rule.
