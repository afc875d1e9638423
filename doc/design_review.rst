Eidsvoll-RECON design review
============================

The plan was reviewed eight times by reading, against the requirements. Each finding below
gives the failing case, its severity, the fix in the plan or the design, and the test
or run that covers it. The state is ``closed`` when that test has run and passed on the
design as it stands, and ``open`` with its reason otherwise. The bench runs were made
on the RTL of commit 22e70d0 in the two-state and the four-state simulators. Layout and
gate-level figures name their run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 24 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - DR1
     - Steady inter MB with 4 bursts outstanding: 47 x 22 / 4 = 259 cycles > 240.
     - high
     - 16 outstanding bursts on one ID, returned in order; the prefetch is in the stage budget.
     - ``workload``: ``mb_cycles`` 148, ``mb_cycles_inter`` 157; the latency study in "Eidsvoll-RECON runs" (under 240 up to 60 cycles of latency).
     - closed
   * - DR2
     - B_PRED MB with 16 coded subblocks: 4 buffer reads a subblock against a 3-cycle loop; 196 accesses on one port.
     - high
     - Residues saturated to -256..255 into a register FIFO of 6 blocks; the buffer holds coefficients only.
     - ``intra`` with every 4x4 block coded; assertion ``intra4_turnaround``.
     - closed
   * - DR3
     - Stream switch with other quantiser and filter levels while two frames are in flight.
     - high
     - The pipeline drains at every frame boundary.
     - ``streams``
     - closed
   * - DR4
     - SPLITMV with 16 partitions: 288 luma window words > 64.
     - high
     - Windows fetched in groups of four subblocks (36 words), halves alternating.
     - ``split``
     - closed
   * - DR5
     - ``pix_ready`` low for one cycle mid-tile: a beat lost and the next sent twice.
     - high
     - ``pix_ready`` and ``axi_arready`` load their output registers directly; two-beat skid buffers on the receiving sides.
     - ``stalls`` with the bench's protocol assertions.
     - closed
   * - DR6
     - Gated flops miss the reset; the first beat after idle is lost.
     - high
     - Gate enable = start or busy or reset; port valid and ready flops ungated.
     - ``idle``; gate-level runs from random starts and all ones (run 14, 24 of 24).
     - closed
   * - DR7
     - One 4K stream cannot update its reference addresses.
     - high
     - Frame parameters, reference addresses included, travel in the frame message.
     - ``streams`` with reference rotation.
     - closed
   * - DR8
     - Core reset with 4 bursts outstanding: stale beats and a false interrupt.
     - high
     - ``rst_n`` resets the link partners too; a soft reset drains the bursts; the toggle reference reloads without an event.
     - ``reset``
     - closed
   * - DR9
     - The south edge needs 404 um of 385.
     - medium
     - Window pairs on opposite long edges; ``u_mbb_f`` north-east.
     - First global route: no overflow (run 8).
     - closed
   * - DR10
     - Clock groups remove the 1.000 ns crossing bounds.
     - high
     - set_max_delay and set_false_path -hold on each crossing; no clock groups.
     - Sign-off ``sdc``, ``constrained`` and ``exceptions``; the early check in CI.
     - closed
   * - DR11
     - SRAM read of 218 ps timed without the 10% derate passes the flow and fails sign-off.
     - medium
     - Budget 240 ps; the flow applies the same derate.
     - Placed timing at SS with the derate.
     - closed
   * - DR12
     - About 1,000 ``hclk`` flops clocked at idle.
     - medium
     - No context table; registers gated by their write enables.
     - Idle-to-workload power ratio at TT.
     - closed: 4.35% on run 14

On run 19, the closing layout, DR6 holds with 24 of 24 gate-level runs in its
whole sign-off run, and DR12 with an idle-to-workload power ratio of 3.78% at TT
(own check ``idle_power``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 24 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R2-1
     - A two-beat row burst at byte 0xFE0 crosses a 4 KB boundary.
     - high
     - A row whose beats straddle a 4 KB boundary is read as two single-beat bursts.
     - Bench assertion on every burst; ``inter`` and ``stalls`` vectors hold such rows.
     - closed
   * - R2-2
     - Soft reset after the first coefficient beat: the parser takes coefficients as a header; a tile cut mid-way never gets ``pix_last``.
     - high
     - Every entropy beat carries its type; after a soft reset beats are discarded until frame beat 0; the open tile is finished through ``pix_last`` first.
     - ``reset``
     - closed
   * - R2-3
     - The next frame reads reference pixels before the frame writer has made them visible.
     - medium
     - The interface states that a frame message may be sent only when its references are visible to AXI4 reads.
     - Rule in "Eidsvoll-RECON interface", section Reference frames in memory.
     - closed
   * - R2-4
     - Base index 2 with Y2 DC delta +2 gives a Y2 DC factor of 12 instead of 16.
     - high
     - The frame message carries the base index and the five deltas; the dequantiser clamps as VP8 does.
     - ``streams`` with non-zero deltas, with and without segmentation.
     - closed
   * - R2-5
     - An AHB write in the first cycle after ``hresetn`` rises is lost.
     - high
     - The address phase is captured outside the delayed reset and held with ``ahb_hreadyout`` low until the reset ends.
     - ``ahb``
     - closed

Third review: release 1.1 and the outline
-----------------------------------------

A reviewer who took no part in the design read the plan of release 1.1's
engineering change and the floorplan on the fixed outline: the requirements, the
specification, the interface, the integration notes, the bus plan and run 19's
layout picture, which the reviewer measured by pixel (0.267 um a pixel). The
reviewer read no RTL, script or run record. The fixes below are in the documents
and the ECO's flow; none changes the RTL. Run 28 is the ECO's run; its sign-off
figures come from its whole sign-off run (run record "Whole sign-off on run 28,
release 1.1").

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 24 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - ``hresetn`` alone in mid-traffic with ``AXI_ATTR.arid`` 5: requests after it carry ``arid`` 0 while bursts with ``arid`` 5 are outstanding, so with a slave that reorders across IDs the pixels are not defined. The second part, a request cut by ``hresetn`` giving a mix of old and 0 bits, does not hold: ``u_ahb.attr_hold_q`` takes no reset and loads only with no request up and the core seen out of reset, so it stays stable until the core has taken it.
     - high
     - Releases 1.1 and 1.2: no RTL change; the interface (Differences from release 1.2) says that requests after the fabric reset carry ``AXI_ATTR`` 0, that the pixels of MBs whose bursts straddle the change are not defined with a slave that may reorder across IDs, and that ``hresetn`` alone is asserted only with ``STATUS.busy`` 0 or ``arid`` 0. Release 1.3 mends it in metal on release 1.2's spare cells: the core takes a new ``AXI_ATTR`` only at an edge with no burst outstanding (interface, AXI4 read port and Resets, ``hresetn``, item 2; specification, Release 1.3 metal-only change). The specification states the hold register's behaviour (Crossings).
     - release 1.3: bench cases fabric_reset_ooo, reset_first_cycle and attr_wait_reset with an out-of-order slave (run record "Release 1.3 bench cases"), fault ``attr_idle``; whole sign-off of run 39, SIGNOFF PASS. Releases 1.0 to 1.2: none, their bench's slave returns in order
     - closed in release 1.3 (run 39); open in releases 1.0 to 1.2
   * - R2
     - The worst setup path, ``u_cb0``'s read data to ``u_itx`` (+15.5 ps at SS, run 19), rests on the 10% SRAM derate. A read that slowed as the cells do from TT to SS (1.36) takes 297 ps, and the path then misses by 41 ps. The floorplan table put ``u_dq`` and ``u_itx`` beside the coefficient buffers; run 19 has them right of the die's centre.
     - medium
     - None in releases 1.0 and 1.1: the kit has only a typical SRAM view, and their 10% derate is sign-off's (DR11). Release 1.2 derates the SRAMs 45%, early and late, and their setup checks 1.45 (specification, Constraints). Timed so, release 1.1 misses by 64 ps (run 30). Release 1.2 places ``u_itx`` and ``u_dq`` beside the coefficient buffers and clocks the buffers about 100 ps early (specification, Release 1.2 layout); its worst coefficient read keeps +28.4 ps at SS.
     - release 1.2: run 36's whole sign-off, setup +27.5 ps at SS with 45%
     - closed in release 1.2; open in releases 1.0 and 1.1
   * - R3
     - The channel rule: 1,042 / 36 tracks per um = 28.9 um, not 28; the M7 and M5 straps take tracks, so M5 and M7 do not hold all the pins of the window channels and of three line-store channels.
     - medium
     - The specification (Floorplan) gives the arithmetic, the straps per channel, and how run 19 routed the pins: on M3 in the channels and on M5 and M7 over the macros.
     - run 19: 0 router and 0 DRC markers (whole sign-off run); run 28: 0 detailed-routing violations (flow)
     - closed
   * - R4
     - The bus plan holds a bus when its median bit spans a third of the width, so ten buses over 64 bits whose longest bits run 150.7 to 315.3 um have no route, station or repeater plan.
     - medium
     - None in releases 1.0 and 1.1: the specification (Long buses) states the median reading and lists the ten buses. Release 1.2 holds every bus of 64 bits or more by its longest bit, with route, layers, repeaters, stations and a budget in the cycle for each, and ``checks/bus_plan_bits.tcl`` compares the plan with the routed database ("Eidsvoll-RECON bus plan", section Release 1.2: the plan by every bit).
     - release 1.2: bus plan check on run 36, 20 held buses, each as planned
     - closed in release 1.2; open in releases 1.0 and 1.1
   * - R5
     - The block took the whole 3% IR limit, so the chip's share moved with every block run.
     - medium
     - Share stated in the specification (Power) and the integration notes (Power): 1.5% per rail for the block from the M8 crossings, 1.5% for the chip up to them. Sign-off's limit stays 3%, so each run's figure is read against 1.5%.
     - sign-off's IR check: run 19 1.41%, run 28 1.41% (9.90 mV at TT)
     - closed
   * - R6
     - The ECO's repair ran setup after hold with no hold repair after it, and could move, resize or unbuffer release 1.0 cells.
     - medium
     - Hold repair in both modes runs again after setup repair. Every placed cell stays locked and release 1.0's cells are kept from resizing through the repair and its legalisation (``flow/eco1_repair.tcl``). Sign-off's frozen check keeps placement.
     - run 28's sign-off: ``frozen`` passes with 0 cells moved and 0 resized; hold +7.1 ps at FF in both modes
     - closed
   * - R7
     - The ECO's goals ``cells_added`` and ``nets_rerouted`` took the repair's own counts, so they could not fail.
     - medium
     - Goals from the patch alone, generated by ``flow/eco1_frozen.py`` into ``signoff/recon_eco1.frozen.toml``: ``cells_moved`` 0, ``cells_resized`` 0, ``cells_removed`` at most 86, ``cells_added`` at most 884 (twice the patch's 442 cells), ``nets_rerouted`` at most 2,146 (twice the patch's 1,073 nets).
     - run 28's sign-off, ``goals`` 9 of 9: 838 cells added, 86 removed, 0 moved, 0 resized, 1,837 nets rerouted
     - closed
   * - R8
     - Two placement rules for ``u_ahb.u_core.attr_valid_q``; the centre rule puts it about 36 um from its leaf's sinks.
     - low
     - One rule: the new register is placed at ``u_ahb.u_core.attr_ack_q``, its clock and scan neighbour, and takes no part in the new gates' rounds (specification, Release 1.1 engineering change, Placement).
     - run 28: one row above ``attr_ack_q``, 0.27 um
     - closed
   * - R9
     - The floorplan table did not match run 19: ``u_mbb_r`` left of the centre, the filter line stores not under ``recon_lf``, data turning back from ``u_itx`` to ``u_rec``; the north pins stand over ``u_cb1`` and ``u_mbb_r`` with no layer or ``clk`` trunk length stated.
     - low
     - The table is written from run 19's layout, with the data's turn. From run 19's DEF: one pin net crosses macros, the constant-0 net of ``ahb_hresp``, on M5 to M7; the ``clk`` net runs 43.1 um on M6 in the ring and 32.1 um on M7 to its root buffer beside the clock gates. The plan sets no layer for pin nets over macros.
     - document
     - closed
   * - R10
     - No utilisation tolerance: run 19's 51.3% can be neither passed nor failed.
     - low
     - 52% +- 2 points, the band of the project's check ``utilisation`` (``checks/utilisation.tcl``), stated in the specification (Floorplan).
     - check ``utilisation``: run 19, 51.3%
     - closed
   * - R11
     - ``rst_n`` statements disagree: a bound of 14 ``clk`` and 3 ``hclk`` cycles against the 21st edge; the fourth-edge case missing for ``axi_rready``; the Differences row misses power-up.
     - low
     - One bound, less than 15 ``clk`` cycles plus 3 ``hclk`` cycles, with one edge list (18th, 19th, 21st at the latest at 2.000 ns); the fourth edge in AXI4 read port; the Differences row covers the first ``ent_ready`` after a core reset, power-up included.
     - document
     - closed
   * - R12
     - A read of a core-domain register in the first cycle after ``hresetn`` rises: outcome not stated.
     - low
     - The interface (Resets, ``hresetn``, item 1) states it: 0, and ``STATUS`` with bits 1 and 2 alone and ``core_reset`` 1, since the fabric's view of the core's reset restarts at 1 and falls at the fourth rising edge of ``hclk`` after ``hresetn`` rises. The ``STATUS`` table gives that edge.
     - document, from the RTL of ``recon_ahb``
     - closed
   * - R13
     - A soft reset pending through a core reset meets the next frame offered right after ``rst_n`` rises.
     - low
     - No fault. The parser takes beat 0 of a frame message only while no soft reset runs (``pipe_empty`` in ``recon_ingress``), and ``recon_seq`` starts the pending soft reset at the 5th rising edge of ``clk`` after ``rst_n`` rises, before ``ent_ready`` can rise. The frame waits in the port's buffer and is taken afterwards. Order stated in the interface (Resets, ``rst_n``, item 5).
     - document, from the RTL of ``recon_ingress`` and ``recon_seq``; no bench case
     - closed

The reviewer also worked 21 cases without a fault: ``rst_n`` alone with
``CTRL.enable`` kept, and with an ``AXI_ATTR`` write crossing; a core reset in each
phase of the ``AXI_ATTR`` handshake; a beat offered in the first cycle after
``rst_n``; ``hresetn`` alone after an odd number of events; release 1.0's row of
``IRQ_STATUS`` in Differences; both resets at power-up in either order; a minimal
``rst_n`` pulse; ``hresetn`` during the re-send; a soft reset alone; event toggles
without a fabric reset; the crossings of release 1.1; hold of the ``hclk`` stage
links; setup of ``attr_valid_q`` to ``ready_q`` and of the bmode check; scan with
the new flop; the netlist derivation; the outline's arithmetic; the macro area; the
pins per edge; the power grid; and the data flow of S0, S2 and S3.

Fourth review: release 1.2 floorplan
------------------------------------

A reviewer who took no part in the work read the plan of release 1.2 before its
layout is final: the requirements, the specification (sections Constraints, Long
buses, Floorplan, Release 1.2 layout and Known weaknesses), the trial placement
picture of the plan ``margin`` (trial 2, unrouted, no clock tree, 96,263 cells) and
run 28's layout picture. Both pictures were measured by pixel (0.267 um a pixel).
Unit extents are the 10th to 90th percentile of each unit's pixels, and a unit's
position is the median. The reviewer read no RTL, script, run record or sign-off
report. Figures marked "estimate" are the reviewer's own, from these measures. Run
30 is run 28's layout timed at 45%, at SS for setup and FF for hold.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 24 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - S1
     - Writes into ``u_cb0`` and ``u_cb1`` at SS with 45%, once their clocks arrive about 100 ps early. Run 30 gives them +176.6 and +186.6 ps. The plan (Floorplan of release 1.2, item 3) says they keep more than +170 ps. The early capture takes its 100 ps from exactly these paths, so +76.6 and +86.6 ps remain. The trial also moves the writer away: ``u_ingress`` moves from (124.1, 128.4) um on run 28 to (113.4, 138.5) um, and the pin edges from x 119.1 and 134.3 um to x 141.3 and 156.5 um. The median write wire grows from 31.8 to 44.6 um (``u_cb0``) and from 37.0 to 59.8 um (``u_cb1``), the longest from 76.6 to 95.5 um (estimate). The writer's flops stand 13.2 to 39.9 um west of the channel mouth and up to 40.4 um below it, not 10 to 30 um west.
     - medium
     - The writes keep more than the plan feared, since the floorplan shortened their wires more than the advance took: on run 36 the writes into ``u_cb0`` and ``u_cb1`` keep +172.7 and +223.8 ps at SS with 45% (flow extraction), and the advance is bounded (S2). The specification (Floorplan of release 1.2, item 3) gives these figures in place of "more than +170 ps", and item 2 no longer gives the writer's distance.
     - run 36, ``make margin-sram-slack``; run 36's whole sign-off
     - closed
   * - S2
     - The clock advance of ``u_cb0`` and ``u_cb1`` has no corner and no bound. Item 3 takes the tree level that arrives nearest 100 ps before the leaf. The kit's cells scale SS : TT : FF as 1.36 : 1 : 0.71 to 0.76 (Constraints; Known weaknesses, item 10). Taken at FF, 100 ps is 179 to 192 ps at SS: the ``u_cb0`` write misses by 2.4 to 15.4 ps and the ``u_cb1`` write by up to 5.4 ps before any wire growth, and the coefficient reads lose 100 ps of hold at FF, to -7.2 ps where a read holds run 30's least SRAM read hold, +92.8 ps. Taken at TT, the writes keep +40.6 and +50.6 ps and the reads lose 71 to 76 ps of hold. Taken at SS, the reads lose 52 to 56 ps of hold (estimate), to +36.8 ps in that case. The read needs at least 64.9 ps at SS, less what its wire gains (S3), and "nearest" does not exclude a level under that.
     - high
     - The advance is taken at SS: the tree stage loads SS and FF, and a pin's late arrival is SS's. ``flow/cts_margin.tcl`` aims at 100 ps before the leaf and stops outside a window of 40 to 150 ps, with the pin's slew within 50 ps. Run 36: ``u_cb0`` 438.6 to 328.3 ps (110.3 ps), ``u_cb1`` 440.1 to 342.5 ps (97.6 ps). The reads' hold at FF with the SRAMs' early side at 0.55 keeps +55.0 ps (``u_cb0``) and +64.7 ps (``u_cb1``).
     - run 36, ``make margin-sram-slack``; run 36's whole sign-off
     - closed
   * - S3
     - The plan's reason for the move does not follow from its own figures. The worst path (run 30, SS) is a 363 ps launch clock, a 316 ps read and 639 ps in ``u_itx``'s select and 10 full adders, against 1,000 ps plus a 309 ps capture clock less 30 ps uncertainty. At -64 ps that leaves 25 ps for the 150 um wire and the flop's setup together. The 22 um move and the regions can then gain at most 25 ps of the 64.9 ps, and the advance of S2 must carry at least 39.9 ps. If the 639 ps includes the wire, the plan does not say how much. ``itx_region`` also ends 1.0 um from the clock gates' fence, so ``u_itx``'s gated branch shortens, and each ps that its 309 ps capture clock loses is lost by the read.
     - medium
     - The specification (Floorplan of release 1.2) gives the read's budget by part on run 36 at SS: launch and capture clocks, read, wire and logic, and the slack with the advance.
     - run 36's whole sign-off, worst ``u_cb0`` read
     - closed
   * - S4
     - The plan creates long buses that its bus plan does not hold. ``u_rec`` moves from (194.0, 112.1) um on run 28 to (271.7, 127.0) um, x 220.7 to 297.7 um. The read data of ``u_ls_yi`` and ``u_ls_ci``, 128 bits each, leave the (YI, CI) channel at (126.7, 86.0) um. Their span to ``u_rec``'s median grows from 93.4 to 186.0 um and to its 90th percentile to 239.6 um (estimate). Both pass the third of 149.5 um even by the plan's median rule, and the line-store latency allows one station at most. The address, ``ce`` and row writes into the same macros grow alike. ``u_rec.recon`` (128 bits) and ``u_rec.row_blocks`` (384 bits), 160.7 and 157.6 um on run 19, move with ``u_rec``.
     - high
     - No move: the line-store reads keep their cycle. The bus plan by every bit holds ``u_ls_yi``'s and ``u_ls_ci``'s read data (longest bits 264.3 and 238.6 um, no repeater, no station, +354.8 and +392.9 ps at SS with 45% on run 36), ``u_rec.recon`` (199.9 um, +154.8 ps) and ``u_rec.row_blocks`` (178.5 um, +292.0 ps), and the check holds each to its row. The writes into the two line stores keep +407.3 and +197.3 ps.
     - bus plan check, run 36 (``runs/bus_plan_margin.csv``)
     - closed
   * - S5
     - ``u_seq.s1_mb`` (570 bits, +23.7 ps at SS on run 19, the least slack of the ten buses without a plan) loses its ends. ``u_seq`` splits into 60.7% of its cells at (109.9, 98.2) um, under ``ingress_region``, and 39.0% at (246.9, 160.2) um, under the scan pins, 137.0 um apart in x. On run 28, 92.5% stood at (141.7, 139.9) um. Its readers spread over x 134 to 321 um. The longest bit grows from 219.4 um to 267.3 um (estimate, to ``u_mc``'s east cells at (321.4, 154.0) um). Its (e) mark also disagrees with run 30, which gives every SRAM read at least +193.7 ps and every write at least +112.2 ps at 45%, while ``u_seq`` is no part of the engineering change.
     - medium
     - No region for ``recon_seq``: ``u_seq.s1_mb`` meets its cycle with +73.8 ps at SS with 45% over a longest bit of 247.2 um and 205 repeaters (run 36), more than the 30 ps uncertainty, so it needs no station. Its bus plan row holds route, repeaters and budget. The (e) mark belongs to release 1.0's table in section Long buses, which is kept as the record of release 1.0.
     - bus plan check, run 36
     - closed
   * - S6
     - ``u_ingress.frame`` (512 bits, longest bit 315.3 um, +107.4 ps on run 19) starts further from its far end: ``u_ingress`` moves 10.7 um west and 10.1 um north, so the longest bit grows to about 336.1 um (estimate). Its end at ``u_mbb_f``'s ``ce_in`` keeps +112.2 ps at 45% on run 30.
     - low
     - ``u_ingress.frame`` has its row: longest bit 321.7 um, 43 repeaters, +81.2 ps at SS with 45% (run 36).
     - bus plan check, run 36
     - closed
   * - S7
     - ``u_mc`` spreads east. In the trial 68.2% of its cells stand at (58.6, 71.5) um, 11.2% at (234.4, 115.0) um and 20.6% at (313.7, 129.7) um, beside ``u_lf``. On run 28, 79.7% stood at (59.2, 73.6) um and 20.3% at (220.7, 112.9) um. Its 90th percentile moves from x 221.5 to 313.9 um. Nets between the main and the east cells run about 255 um in x (estimate), 1.7 times the third. The plan names neither the nets nor their width, and the bus plan has no row for them.
     - medium
     - No change. The check walks every bus of 64 bits or more, ``u_mc``'s included: none of them crosses a third of the die on run 36; the longest is ``u_mc.row_bytes``, 75.0 um. The nets between ``u_mc``'s groups are narrower buses or single nets, whose timing sign-off holds.
     - bus plan check, run 36
     - closed
   * - S8
     - The AHB-Lite pins stand at x 144.1 to 146.8 um (over the mouth between ``u_cb0`` and ``u_cb1``), 155.6 to 168.1 um (over ``u_cb1``, now x 156.5 to 173.1 um), 196.7 to 197.0 um (over the clock gates' fence) and 217.5 to 218.3 um (over ``u_mbb_r``). ``itx_region`` takes the place below them, and ``recon_ahb`` moves from a median x of 158.5 um on run 28 to 242.6 um (x 236.8 to 254.4 um), under the scan pins. Each AHB-Lite pin net west of x 169 um runs 68.7 to 98.5 um east, over ``u_cb1``, the fence and ``u_mbb_r`` on M5 to M7, or in the 2.16 um ring, where the ``clk`` trunk takes M6 over 43.1 um. The plan sets no layer for pin nets over macros. The budget of 1,040 ps (2,000 ps less 900 ps and 60 ps) holds the timing; the route is not planned.
     - medium
     - No change: ``recon_ahb``'s buses are under 64 bits, outside the bus plan's rule, and ``hclk``'s setup keeps +146.0 ps (run 36, flow extraction) of its 1,040 ps budget. The pin nets route where the router puts them, over the macros on M5 to M7; sign-off's routing and DRC checks pass.
     - run 36's whole sign-off
     - closed
   * - S9
     - The ``clk`` trunk runs 32.1 um south on M7 at x 178.2 um to the root buffer ``clkbuf_0_clk`` at (178.0, 147.1) um (run 19). Both now lie in ``itx_region`` (x 132.8 to 180.3 um), in the 7.2 um strip between ``u_cb1``'s east edge (173.1 um) and the fence (181.3 um), which the trial fills with ``u_itx`` cells. The placer keeps other cells out of a region, so the root buffer is either moved or stands in a region that is not its own. The trial has 0 clock tree cells, so the picture cannot show it.
     - medium
     - The tree builder places the root buffer; the legaliser keeps it out of the region. On run 36 ``clkbuf_0_clk`` stands at (180.36, 166.32) um, outside ``itx_region``, whose box ends at x 180.34 um there.
     - run 36 DEF
     - closed
   * - S10
     - The trial is unrouted, and the plan gives no routing figure for the channel mouth or the itx region. The mouth (x 141.3 to 156.5 um, 15.2 um wide) takes the coefficient buffers' 276 pin nets (2 x 138: 64 in, 64 out, 7 address, clock, ``ce``, write), 146 of them from the west under ``u_cb0``, and the AHB-Lite pins at x 144.1 to 146.8 um come down onto it. ``u_dq`` (x 134.2 to 150.0 um, y 130.5 to 151.1 um) stands below the mouth at the region's density of 0.47. The nets of S5, S7 and S8 cross the region.
     - low
     - Run 36 routed: global routing ended with 10 gcell edges short of a track, detailed routing with 0 violations; sign-off's routing and DRC checks pass.
     - run 36's whole sign-off
     - closed
   * - S11
     - Spare cells are about 1% of the cells, about 963 at the trial's 96,263 (estimate), "spread over the datapath". The placer keeps every cell outside the units of ``ingress_region`` and ``itx_region`` out of them (7,593 um2, x 97.8 to 198.0 um), so no spare stands beside the worst path or the writes of S1, where a metal-only change is most likely. The plan does not say how spare flops are clocked or scanned. A flop with a tied clock is an unconstrained endpoint, on which the flow in CI fails. On ``clk`` it adds tree sinks and idle power. On a chain it changes the 1,263 to 1,264 flop chains.
     - medium
     - The mix is 100 clusters of NAND2 x2, NOR2 x2, INV, BUF, AOI22, OAI22, XOR2 and SDFH, each with a TIELO ("Eidsvoll-RECON integration notes", section Spare cells). Clusters that fall in a region join it: 20 of 100 stand in the coefficient path's regions on run 36. The spare flops' inputs, ``CLK`` included, are tied low, and they are on no chain; the flow's check of unclocked pins names them and passes them alone, and sign-off's ``constrained`` and ``equiv`` checks pass. The utilisation, scan-chain and clock-group checks count them.
     - run 36; ``make margin-checks``; run 36's whole sign-off
     - closed
   * - S12
     - The plan keeps the signal pins shape for shape, but names nothing else that chip integration holds fixed: the supply pins (the M7 straps, one ``VSS`` and one ``VDD`` every 10.8 um, where the chip's M8 straps cross), the obstructions on M1 to M7, and the block's IR share of 1.5% per rail (run 28 1.41%) with the two 2 mW macros moved 22 um. A new layout changes the Liberty model, netlist, SPEF and scan order, while the LEF must stay. The plan gives no check that the outline, pins, pin order and straps equal release 1.1's, and no sign-off limits for release 1.2 beside the 45% derate.
     - medium
     - "Eidsvoll-RECON integration notes", section Changes from release 1.1 to 1.2, lists what stays equal (outline, all 854 LEF pins with the supply straps, pin order, feed points) and what changes. Sign-off's ``frozen`` check holds ports, pins, pin order and outline to release 1.1's outline-and-pins view. Release 1.2's limits are the locked ``signoff/recon_margin.limits.toml``: release 1.0's with the 45% derate.
     - run 36's whole sign-off (``frozen``)
     - closed
   * - S13
     - The specification opens with "This document describes release 1.1", and its figures are of release 1.0 unless marked, while section Release 1.2 layout describes a third layout. The trial picture's title says "routed layout" for an unrouted placement with 0 clock tree cells.
     - low
     - The specification now says which release each section describes. The trial picture was not committed.
     - document
     - closed

The reviewer also worked eleven cases without a fault: the macro positions
(``u_cb0`` at x 124.5 to 141.3 um and ``u_cb1`` at x 156.5 to 173.1 um in the trial,
within 0.4 um of the plan, and the other 16 macros where run 28 has them); the
regions' edges, 2.2 um above the line stores and 1.0 um from the fence; the entropy
pins (west edge, y 91.2 to 127.3 um) into ``u_port_ent``'s banks at x 0 to 10 um and
80 to 100 um and on into ``u_ingress``, all under 149.5 um; the channel between the
coefficient buffers, 15.2 um against the 7.7 um that 276 pins need at 36 tracks a
um; the coefficient read data, 64 bits each, which shorten from 138.6 um (run 19) to
50.2 to 65.4 um at the median (estimate); the residues from ``u_itx`` to ``u_rec``,
120.5 um between medians against 131.4 um on run 28; setup of the line-store reads,
+437.2 and +478.7 ps at 45% on run 28, against about 93 um more wire; ``u_mbb_r``'s
reads by ``u_lf``, whose ends do not move (+451.0 ps at 10% on run 19, about +375 ps
at 45%); the writes' hold at FF, which the early capture raises; the buses of
``u_ls_yf1``, ``u_ls_yf2``, ``u_ls_yf3``, ``u_ls_cf0`` and ``u_lf.u_bottom``, whose
ends stay; and the timing of the AHB-Lite pins, with 1,040 ps for about 99 um.

Fifth review: release 1.3 metal-only change
-------------------------------------------

A reviewer who took no part in the change read the plan of release 1.3 before its
release: the requirements, the interface and the specification (sections named
below), both RTL patches and the patched RTL, the gate mapping
(``flow/eco2.tcl``, ``flow/eco2_spares.tcl``), the spare cells it takes with their
clusters and places, the trial layout's reports and final netlist (run 39), and
the bench patches as they stood. The reviewer ran a two-clock model of the error
flow (events 0 to 79 ``clk`` cycles apart, ``hclk`` 2.0 and 9.7 ns, 400 random
phases a spacing) and the scan chain trace on run 39, and read sign-off's logic
group on run 39 (equivalence, structure, crossings, frozen). Figures of slack are
of run 39 at flow extraction, setup at SS and hold at FF, with the SRAMs derated
45% on their late side.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - T1
     - Sign-off's ``frozen`` check fails on ``clock_tree``: the three spare flops, whose clock pins sat on their clusters' tie nets on run 36, are renamed to their registers and clocked from ``clknet_leaf_54_clk``, so the tree loses ``spare_72_flop``, ``spare_85_flop`` and ``spare_94_flop`` and gains three sinks.
     - high
     - ``signoff/recon_eco2.frozen.toml`` lists the six names under ``except`` with the reason. ``make check-eco2-frozen`` holds the list equal to the spares the change used, and ``check-eco2-frozen-bad`` sees a list that lacks one fail.
     - run 39, sign-off ``frozen`` (7 of 7 items, 6 changes allowed)
     - closed
   * - T2
     - In every release, ``rst_n`` low for less than one ``clk`` cycle with ``hclk`` at 9.7 ns keeps ``u_ahb.u_core.quiet_q`` up for 9.0 ns, and two ``hclk`` edges can both miss it. The fabric side then sends ``AXI_ATTR`` no more (``ent_ready`` stays low until software writes it), the falling toggles set ``IRQ_STATUS`` bits with no event, and ``STATUS.core_reset`` never reads 1. The interface gave no least width of ``rst_n``.
     - high
     - No change to the design, which every release shares: the interface (Resets) requires ``rst_n`` low for three ``hclk`` periods at least, since the fabric side must see the core's reset for as long as the toggles' change takes to cross: three ``hclk`` flops against the reset indication's two. The specification lists it (Known weaknesses, item 28).
     - document; no bench run holds ``rst_n`` low for one ``hclk`` period or less; attr_wait_reset holds it for two ``hclk`` periods and less than one ``clk`` cycle more
     - closed
   * - T3
     - The trial's report of the new nets times "shift" rows with the functional constraints and ``scan_en`` at 1, so each equals its functional row, and it leaves out changed nets: the crossing into stage 1 (``_030659_``) and the scan link from ``error_toggle_q`` to ``error_pend_q``.
     - medium
     - ``flow/eco2.tcl`` writes every net whose pins it changed, and ``flow/eco2_finish.tcl`` reports setup at SS and hold at FF through each of them in the functional mode (``9_eco2.new_wires.txt``). Shift is judged by sign-off's ``slack`` check, each mode in its own run.
     - run 39: worst changed net +117.1 ps setup, +39.7 ps hold; sign-off ``slack``, both modes at SS, TT and FF
     - closed
   * - T4
     - Bench gaps: (a) ``IRQ_STATUS.error`` is sticky, so a second error event that waits and is lost passes every check, and a fault that ties ``error_pend_q``'s next state to 0 passes; (b) no case writes ``AXI_ATTR`` while bursts are outstanding; (c) no case asserts ``rst_n`` while the core waits for the fetch to go idle; (d) no case puts two events of one kind on either side of a soft reset at 9.7 ns.
     - medium
     - (b) ``fabric_reset_ooo`` writes ``AXI_ATTR`` 0x63a with 3 bursts of ``arid`` 5 outstanding. (a) error_wait: two error events 1 to 4 ``clk`` cycles apart, ``IRQ_STATUS.error`` cleared at the first interrupt, and the waiting event must set it again, 16 cases a run. (c) attr_wait_reset: ``AXI_ATTR`` 0x71b written with bursts of ``arid`` 10 outstanding, ``rst_n`` while the core's request waits; every request after it carries 0x71b. (d) error_soft_reset: malformed beats on either side of a soft reset with the clear between; the handshake holds them at least 14 ``clk`` cycles (2.0 ns) and 33 (9.7 ns) apart, not within one ``hclk`` cycle. The seventh fault ``error_pend_lost`` ties ``error_pend_q``'s next state to 0 and fails ``errors``.
     - bench runs ``errors``, ``reset`` and ``reset`` at 9.7 ns (run record "Release 1.3 bench cases"); sign-off ``faults`` 7 of 7 and ``gatesim`` in the whole sign-off of run 39
     - closed
   * - T5
     - ``rst_n`` drops a waiting error event: with ``ERROR.malformed`` set at edge e and ``ERROR.axi`` at e + 1, the second waits; ``rst_n`` at e + 5 clears ``error_pend_q`` and the event sets no bit. The interface said that no error event is lost, and timed an event from the edge after its ``ERROR`` bit.
     - medium
     - The interface says so (Interrupts, item 3: a waiting event that ``rst_n`` meets is not recorded, since the reset clears ``ERROR`` too) and times a waiting event from the edge at which it flips the toggle (Resets, ``hresetn``, item 4). Specification, Known weaknesses, item 27.
     - document
     - closed
   * - T6
     - The integration notes (Resets) still ask you to assert ``hresetn`` alone only while ``STATUS.busy`` reads 0 or with ``arid`` 0, without naming a release.
     - low
     - The sentence names releases 1.0 to 1.2, says that release 1.3 needs neither rule, and gives the ``rst_n`` width of T2.
     - document
     - closed
   * - T7
     - The specification announces Known weaknesses 26 to 29, and the list ends at 25.
     - low
     - Items 26 to 29 are written.
     - document
     - closed
   * - T8
     - The plan says that only the nets whose pins changed are routed again: 31 nets. Sign-off counts 34 nets rerouted.
     - low
     - The detailed router also moved the wires of three neighbouring nets: ``_010415_`` (``u_rec.row_blocks[149]``'s output), ``_040786_`` (into ``u_seq.s1_mb[61]``) and ``net22901`` (a hold buffer's output). The run record and the integration notes give 34; every path through them is in sign-off's ``slack`` check.
     - run 39, sign-off ``frozen`` (``nets_rerouted`` 34) and ``slack``
     - closed
   * - T9
     - The layout picture shows run 36, without the spare cells that release 1.3 uses or the 221 um busy wire.
     - low
     - ``make eco2-picture`` draws run 39 with the 13 cells in red and the busy wire cell to cell (``doc/layout.png``).
     - document
     - closed

The reviewer also worked these cases through without a fault:

1. ``hresetn`` alone in mid-frame with bursts of ``arid`` 5 outstanding and a slave
   that reorders across IDs: the core takes 0 only at an edge after a cycle with
   ``outstanding`` at 0; the queue is then empty, so the AR register loads no
   request at that edge, and every burst outstanding shares one ``arid``.
2. Error events 0 to 79 ``clk`` cycles apart at ``hclk`` 2.0 and 9.7 ns (model):
   every flip set ``IRQ_STATUS.error``; none was lost at any spacing or phase.
   The latencies stay within the interface's bounds: at most 10.0 ns (bound 12.0
   ns) and 40.8 ns (bound 50.5 ns) for an event that does not wait, and 20.0 ns
   (bound 25.0 ns) and 79.6 ns (bound 102.0 ns) for one that waits.
3. A clear between two events sets the bit again; two events of one kind across a
   soft reset both flip, since the soft reset clears neither ``error_toggle_q``
   nor ``error_pend_q``.
4. ``hresetn`` during an attribute handshake, answered or not: ``attr_hold_q``
   reloads no earlier than the 5th ``hclk`` edge after ``hresetn`` rises, so the
   value the core takes is stable; 0 is then sent and taken with the fetch idle.
5. ``rst_n`` during the handshake, also while the core waits for the fetch: the
   reset clears ``outstanding``, so ``idle`` is 1 at release, and a request still
   up is taken at the 5th ``clk`` edge after ``rst_n`` rises.
6. Both resets together, and each released first: ``attr_pending_q`` resets to 1
   and sends ``AXI_ATTR`` after both end; ``error_toggle_ref_q`` is not reset by
   ``hresetn``, so the acknowledge follows the toggle through either reset.
7. ``AXI_ATTR`` written with bursts outstanding, two writes close together, and a
   fetch that seldom idles: the value waits at most until the frame's drain (7.8
   ms for a 3840 x 2160 frame at 240 cycles an MB, Known weaknesses, item 26);
   nothing hangs after a core reset.
8. Scan: the chain runs ``u_seq.error_event_q``, ``error_toggle_q``,
   ``error_pend_q``, ``u_sync_error_ack.stage2_q``, ``u_sync_attr_req.stage2_q``
   on ``net901`` and the ungated ``clknet_leaf_54_clk``; two more inversions keep
   the chain's parity; 16 chains of 1,263 to 1,266 flops, 0.24% apart; SI hold at
   FF +61.5 and +60.0 ps. Stage 1 stays off the chains.
9. Hold at FF on the new nets: worst +47.9 ps (stage 1 to stage 2). No new path
   starts or ends at an SRAM pin, so the SRAMs' early derate of 0.55 acts on none.
10. Setup at SS with 45% on the new nets: +117.1 ps, from
    ``u_refetch.outstanding[0]`` through the busy wire and its two repeaters to
    ``u_ahb.u_core.attr_q[0]``; slews 164.1 ps and 132.2 ps; whole layout +15.9
    ps, as run 36.
11. The gate mapping, read from the netlist, gives the RTL's next states; sign-off's
    ``equiv`` proves 20,234 of 20,234 registers against the resynthesised RTL.
12. The crossing from ``error_toggle_ref_q`` into stage 1 (32 um) falls under the
    existing bound for ``u_ahb.u_core.u_sync_*.stage1_q*``; stage 1 to stage 2 has
    766.1 ps of setup slack at SS. After power-up the acknowledge stages are unknown
    until the reference is known, and no unknown reaches ``error_toggle_q`` or a port.

Sixth review: release 1.4 power and area
----------------------------------------

A reviewer who took no part in the change read the plan of release 1.4 before its
layout: the requirements, the specification (sections Memories, Fixed latencies,
Clocks and resets, Scan, Constraints, Release 1.4 power and area and Known
weaknesses) and the interface, the RTL patch and the patched RTL, the SRAM models
and the kit's SRAM and clock-gate views, the constraint files with
``flow/recon.lowpower.sdc``, the clock plan scripts (``flow/cts_lowpower.tcl``,
``flow/clock_plan.tcl``, ``flow/clock_hang.tcl``) and a trial layout's plan table
(run 46). The reviewer ran Verilator on the RTL of releases 1.3 and 1.4 (the
bench's 12 runs, the latency monitor's harness, and a hash of every wrapper's
read data at each falling ``clk`` edge) and OpenSTA on small netlists built from
the kit's views at SS.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - U1
     - The latency monitor's probes count the rising edges of each macro's clock pin. In release 1.4 that pin is the gate's output, whose edges stop between accesses, so a B_PRED MB's row writes to ``u_mbb_r`` look 3 edges apart and the monitor fails the intra, workload and idle runs (``BENCH FAIL: ... writes luma words 0 and 2 3 cycles apart``). The RTL's own latencies are unchanged: line-store read 2 cycles, intra 4x4 turnaround 3 cycles.
     - high
     - ``tests/latency/latency_harness.sv`` binds the probes to the bench's free ``clk`` (``latency_harness.tb.clk``), which up to release 1.3 is the macro's clock pin itself. The probes still sample ``ce``, ``we`` and the address at the macro's pins.
     - ``make lowpower-latency`` on release 1.4's RTL and run 55's netlists: line-store read 2 cycles, turnaround 3 cycles
     - closed
   * - U2
     - The plan said the enable path to a gate is ``ce``'s path less the gate's delay, timed with the 45% derate. The gate's ``ENA`` check is the cell's own and takes no derate; with the OR of ``ce`` and ``ce_q`` and the gate's setup, the ``ENA`` slack is the ``ce_in`` slack less about 69 ps at SS, not 46.5 ps. The plan's score does not include ``ENA``.
     - medium
     - The specification (Release 1.4 power and area, SRAM clock gating) states the ``ENA`` budget as it is. Sign-off's setup check times every gate's ``ENA`` at SS, TT and FF; the plan's score still leaves it out (Known weaknesses).
     - sign-off ``slack`` of run 55: 42 of 42 items, setup +30.3 ps at SS
     - closed
   * - U3
     - The plan's budget asks 20 ps of hold on both sides of each macro, but the nets up a branch move a macro's clock in steps of 21 to 71 ps. On run 46 ``u_mbb_f`` (-7.6 ps), ``u_cb1`` (9.4 ps) and ``u_cb0`` (9.9 ps) keep less, and no net gives ``u_mbb_f`` both hold guards.
     - medium
     - The specification calls the guard a goal, and the layout's record lists each macro below it with the hold buffers that remain at its inputs. Finer steps (a smaller own buffer or a delay cell) were not tried.
     - run 55's plan table (specification, section Release 1.4 layout): eight macros below 20 ps on some side; Known weaknesses, item 34
     - open
   * - U4
     - The plan gave the block's idle ratio with the macros' leakage (about 9%) where the requirements' limit is the standard cells' own ratio; the gates, ``ce_q`` flops and own buffers add about 0.30 mW at idle to the standard cells.
     - low
     - The specification gives the requirements' ratio (expected about 4.9%) and keeps the block's ratio, macros and the IR allowance included, beside it.
     - project check ``idle_power`` on run 55: 3.69%
     - closed
   * - U5
     - The plan held a placeholder in place of the tree's traced cause, and cited a workload power target of 123 mW with no source.
     - low
     - The cause is written in (section The tree's deeper delay since run 34), and the specification states release 1.4's targets as its own.
     - document
     - closed
   * - U6
     - Comments in ``flow/recon.lowpower.sdc`` and ``flow/clock_plan.tcl`` cited a section that does not exist, and the plan script spoke of three slacks while it scores four.
     - low
     - ``flow/clock_plan.tcl`` and ``flow/recon.lowpower.sdc`` cite the section by its title, and the script counts four slacks.
     - document
     - closed

The reviewer also worked these cases through without a fault: an access in the
first cycle after a macro's clock was off (the gate's latch is open while ``clk``
is low, so the access takes its edge as in release 1.3; the fault
``gate_first_access`` breaks exactly this); back-to-back accesses and gaps of one
to five cycles (every access edge is given; only edges with ``ce`` and ``ce_q``
both low are removed); read data after a cycle without access (each wrapper's
read data hashed at every falling ``clk`` edge are equal in releases 1.3 and 1.4
in all 12 bench runs); scan shift and capture and the fall of ``scan_en`` (no
short pulse in either order); ``rst_n``, ``hresetn`` and ``CTRL.soft_reset``
(``ce`` goes low, the gate gives one more edge; ``hresetn`` reaches no ``ce``);
the early ``-cell_check`` derate of 1.45 (it lengthens the SRAM hold check to
72.5 ps and leaves setup at 72.5 ps); and the idle case (0 macro clock edges and
0 accesses in the idle window, against 4,999 edges in release 1.3).

Seventh review: release 1.5 speed grade
---------------------------------------

A reviewer who took no part in the plan read the plan of release 1.5 before
any change to the RTL or the flow (commit 9137870): the requirements, the
architecture plan, the specification (sections Memories, Fixed latencies, Clocks
and resets, Scan, Constraints, Release 1.4 power and area, Release 1.4 layout,
Release 1.5 speed grade and Known weaknesses) and the interface, release 1.4's
RTL and bench as release 1.5's copy builds them, ``eco/fast/design.json``, the
constraint files with ``flow/recon.fast.sdc``, the stage scripts, release 1.5's
limits, and run 57 (the trial layout: its DEF, its extraction, its stage logs,
the draft hold census and the hold trace) with sign-off's timing of it in both
modes at SS, TT and FF. The reviewer ran laypnr on run 57's DEF, one corner a
session, with sign-off's extraction and with the flow's own (``8_eco.spef``),
reading the constraints before and after the parasitics. The reviewer also
summed the kit's TT leakage over run 55's and run 57's netlists, and ran
Verilator on release 1.5's copy with each of the eight copied faults, ``clk``
at 0.9 ns. Figures are of run 57 and of sign-off's timing unless they say
otherwise, setup at SS and hold at FF. A clock arrival is the mean of the early
and late arrival, as sign-off's ``clocks`` check takes it. Figures marked
"estimate" are the reviewer's own.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - V1
     - The flow times the ports against another register than sign-off does.
       ``flow/route.tcl``, ``flow/eco.tcl`` and ``flow/finish.tcl`` read the
       constraints right after the database, so ``at_mean_arrival`` ranks the
       registers on clock arrivals without wires. On run 57 it takes
       ``u_dq.factors[108]`` at SS and ``u_dq.factors[135]`` at FF. With the
       extracted wires these arrive 53.5 ps after the mean at SS (360.5 against
       307.0 ps) and 37.1 ps after it at FF (216.7 against 179.6 ps). Sign-off
       reads its constraints after its extraction and takes a register at the
       mean (``u_refetch.sum_row[5]``, 310.7 ps at SS). The flow's figures
       against sign-off's: ``axi_rdata[3]`` into ``u_port_r.data_q[6]``, hold
       at FF +29.6 against -5.7 ps; ``axi_arready`` into
       ``u_port_ar.u_icg_bank.u_cell/ENA``, setup at SS +6.5 ps (-26.4 ps at
       global route) against +63.1 ps; ``pix_data[200]``, output hold at FF
       +12.4 against +75.7 ps. So the ECO's hold repair cannot see run 57's 48
       misses at FF. Global route's setup repair, whose worst endpoint was this
       gate enable, made 7,201 threshold-voltage swaps: SLVT is 7.18% after the
       tree stage and 12.26% after global route, not the tree stage's work as
       the plan says.
       Its hold repair put 377 buffers on output ports, 330 of them on
       ``pix_data`` (run 55: 1). The plan's output item (-4.1 ps at four AXI4
       outputs at FF) is the flow's figure; sign-off gives +46.4 ps
       (``axi_araddr[2]``). ``flow/hold_branches.tcl`` also reads the
       constraints first, so the hold trace's input-port skew (-1.9 ps, plan
       item 7) is taken against ``u_dq.factors[135]``.
     - high
     - Read the constraints again once the parasitics are in, before any repair
       or report, in every stage after the tree, in ``flow/hold_branches.tcl``
       and in ``checks/bus_plan_bits.tcl``, as ``flow/setup_classes.tcl``
       already does. Each stage's report names its reference register.
     - Run 57 in laypnr at SS and FF with the flow's extraction, constraints
       read before it (the flow's +6.5 ps) and after it (sign-off's +63.1 ps).
       Release 1.5's layout: the flow's worst port slacks at SS and FF within
       5 ps of sign-off's.
     - closed
   * - V2
     - Sign-off's ``clocks`` check holds each port register within 5% of the
       period of the mean arrival: 45 ps at 900 ps, not the 50 ps of plan item
       2 and of ``flow/cts_lowpower.tcl``. Run 57 misses it at SS: chain 4's
       last flop ``u_itx.ac_factor_a[6]`` (``scan_out[4]``) arrives at 363.9 ps
       against a mean of 310.6 ps, +53.3 ps. At TT it is +43.1 ps. The plan says
       that run 57 fails sign-off on hold alone. The tree stage leaves a gated
       port register up to 40 ps late and reads on placed wires, 20 to 40 ps
       from the routed figure (Known weaknesses, item 36). Run 55's port skew,
       45.3 ps, is over the 45 ps too.
     - high
     - The plan states 45 ps. The tree stage hangs gated port registers and
       chain ends from 20 ps after the mean, as it hangs ungated ones, and aims
       the advanced input groups of plan item 2 so that they stay within 45 ps
       at every corner with the routed spread.
     - Sign-off ``clocks`` on release 1.5's layout (``port_skew/func/SS/clk``
       at most 0.045 ns).
     - closed
   * - V3
     - Clocking the input groups 25 ps before the mean does not remove their
       hold buffers. ``axi_rdata[3]`` into ``u_port_r.data_q[6]`` at FF: the
       reference arrives at 169.1 ps (early), the pin and its buffer take
       13.9 ps, the capture clock arrives at 202.8 ps (late), and uncertainty
       and hold time take 10.0 and 5.1 ps. Its two hold buffers give 29.1 ps and it
       still misses by 5.7 ps: without them it lacks 34.8 ps. The group sits
       21.0 ps after the mean at SS and 4.8 ps at FF. 25 ps before the mean
       moves it 46 ps at SS, about 27 ps at FF (the tree's FF-to-SS ratio,
       0.59; estimate). About 8 ps stay short, one buffer on each of the 387
       input paths. The clock alone closes the 34.8 ps only about 50 ps before
       the mean at SS (estimate), past the 45 ps of V2.
     - medium
     - Keep hold repair on these inputs, timed as sign-off times them (V1),
       and count about one buffer a path in the expected figures, or choose the
       advance within V2's limit and state what remains.
     - Sign-off hold at FF and the hold census (flop D pins on input paths) of
       release 1.5's layout.
     - closed
   * - V4
     - The advance moves hold need onto the skid buffers. In both receiving
       ports ``data_q`` feeds ``entry0_q`` and ``entry1_q`` behind
       ``u_icg_entry0`` and ``u_icg_entry1``, which the plan leaves at the mean.
       At FF the three banks of a port share their clock within 8 ps, and the
       774 entry D pins keep +20.3 ps (``u_port_r.entry1_q``), +27.1 ps
       (``u_port_r.entry0_q``), +24.7 and +25.7 ps (``u_port_ent``); the links
       from ``data_q`` into the entries' ``SI`` keep +16.7 ps. An advance of
       about 27 ps at FF for ``u_port_r`` and 30 ps for ``u_port_ent``
       (estimate) leaves about 515 entry D pins short by up to 7 ps, and hold
       repair puts buffers there.
     - medium
     - Move the entry gates with the pin gates: the entries' readers keep
       +36.8 ps (``u_refetch.u_align.coarse_q``) and +39.8 ps
       (``u_ingress.coef_position``) at FF. Otherwise count the entry paths in
       the plan.
     - Hold census of release 1.5's layout (flop D pins of ``u_port_r.entry*``
       and ``u_port_ent.entry*``); sign-off hold at FF.
     - closed
   * - V5
     - Run 57's port hold misses are not all at ``axi_rdata``. ``pix_ready``
       into ``pix_ready_q`` misses by 1.5 ps at SS, and into
       ``u_egress.tile_done_q`` by 1.3 ps at FF, in both modes. Neither
       register is behind the two gates that the plan moves, so both misses
       stay.
     - medium
     - List them with the input ports' hold. Hold repair timed with sign-off's
       reference (V1) mends them.
     - Sign-off hold at SS and FF, both modes, on release 1.5's layout.
     - closed
   * - V6
     - The proof of the ``scan_in`` exception names one path, ``scan_in[6]``
       into ``u_ahb.wdata_q[5]``. On run 57 chains 6 and 7 both start on
       ``hclk`` flops (90 and 8 of them, before ``scan_lockup_6`` and
       ``scan_lockup_7``), so ``scan_in[7]`` into ``u_ahb.rdata_q[24]`` is a
       second path. The exception's ``scan_in[*]`` covers both, and shift mode
       times both (+7,709 ps at SS). The exception also leaves a path between
       ``clk`` and ``hclk`` with no bound, where the crossing rule (DR10) bounds
       every such path.
     - low
     - The proof names every chain that starts on ``hclk`` flops in any layout.
       A ``set_max_delay`` of ``crossing_max_ps`` with
       ``-ignore_clock_latency`` from ``scan_in`` into ``hclk`` flops would
       keep a bound.
     - Sign-off ``exceptions`` and ``constrained`` on release 1.5's layout;
       document.
     - closed
   * - V7
     - The interface's port table gives ``clk`` at 1.000 ns. The integration
       notes (Clocks) give ``clk`` at 1.000 ns and bound every crossing at
       1.000 ns, and say that "the 1.000 ns bounds do not depend on the
       period". Release 1.5's constraints bound them at 900 ps, and its limits
       take 0.9 ns. The plan names no change to either document. The interface's limits in ``clk``
       cycles still hold: the frame toggle's 38 cycles allow ``hclk`` up to
       34.2 ns, and ``ent_ready`` rises at the 18th to 20th ``clk`` edge after
       ``rst_n`` rises (the 21st where edges meet), within 15 ``clk`` and 3
       ``hclk`` cycles.
     - low
     - The interface and the integration notes give release 1.5's ``clk``
       period, its crossing bound and the longest ``hclk`` period.
     - document
     - closed
   * - V8
     - Run 57, on which the plan rests, and run 55 timed at 900 ps have no row
       in ``runs/runs.csv`` and no run record. Their figures stand only in the
       plan and in the build folder.
     - low
     - Add their rows and a record with sign-off's failing lines (hold at
       ``axi_rdata`` and ``pix_ready``, port skew of V2) and the cause.
     - document
     - closed

How each finding was closed on release 1.5's layout (run 66, its whole
sign-off and the project's own checks; "Eidsvoll-RECON specification", section
Release 1.5 layout):

1. V1: global route and the ECO read the SDC again on their wires
   (``SDC_AFTER_WIRES``), and ``flow/hold_branches.tcl`` reads it again after
   its parasitics. On run 66 the flow's worst setup at SS is +14.5 ps against
   sign-off's +15.6 ps, and its worst hold at FF +6.2 ps against +1.7 ps.
   ``checks/bus_plan_bits.tcl`` and ``flow/sram_slack.tcl`` still read the SDC
   first, so that releases 1.2 to 1.4 keep their committed tables; their held
   paths do not start or end at ports (Known weaknesses).
2. V2: the tree stage hangs a gated port group from 25 ps late, and the ECO
   hangs each port register that the extracted wires leave more than 30 ps late
   (``flow/eco_port_skew.tcl``, five registers on run 66). Sign-off's ``clocks``
   check passes on run 66 at every corner, within 45 ps.
3. V3 and V4: the plan's advance of the input groups alone was laid out (runs
   58, 60 and 63) and moved the hold need onto the FIFO entries, as V4 says.
   The tree stage now moves each receiving port's three gates as one, onto one
   new clock net. Run 66 keeps 1,343 hold buffers on the 387 input paths and
   343 on the paths from ``u_port_ent``'s entries into ``u_ingress``
   (``runs/hold_branches_run66.rst``); sign-off's hold passes.
4. V5: sign-off's hold passes at SS, TT and FF in both modes on run 66;
   ``pix_ready_q`` is one of the five registers that the ECO hangs.
5. V6: a scan input whose chain starts on ``hclk`` flops is timed on ``hclk``
   instead of excepted; sign-off's ``constrained`` check passes (runs 64 and 66).
6. V7: the interface gives ``clk`` at 0.900 ns for release 1.5, and the
   integration notes have a section Changes from release 1.4 to 1.5.
7. V8: ``runs/runs.csv`` rows 57 to 67 and the run record "Release 1.5 layout"
   (``runs/fast_layout.rst``) hold run 57 and run 55 timed at 900 ps.

The reviewer also worked these cases through without a fault:

1. Both fixed latencies at 0.9 ns. The RTL is release 1.4's, and sign-off's
   bench on release 1.5's copy passes 12 of 12 runs with ``clk`` at 0.9 ns and
   the assertions ``ls_read_latency`` and ``intra4_turnaround`` (148 and 157
   cycles an MB). On run 57 the intra loop's worst endpoint keeps +81.0 ps at SS
   (``u_rec.issue_block[2]`` into ``u_rec.u_intra.dc_value[6]``), the
   line-store reads +199.6 ps (``u_ls_yi`` into ``u_rec.u_intra.above[29]``) and
   the line-store writes +183.6 ps (``u_ls_ci``, ``ce_in``).
2. The SRAMs with the 45% derate: the worst read keeps +49.5 ps at SS (``u_cb0``
   into ``u_itx.low_b[15]``); input hold against 72.5 ps keeps +4.0 ps at FF
   (``u_ls_yf1``, ``wd_in[108]``); read hold keeps +64.4 ps at FF.
3. The crossings at 900 ps: ``u_ahb.addr_q`` into ``u_ahb.u_core.read_data_q``
   +271.9 ps; ``rst_n`` into its synchroniser +363.4 ps of recovery, ``hresetn``
   +525.6 ps, and ``hresetn`` into the bus state flops +378.5 ps; the lockup
   latches into ``clk`` flops +799.5 ps, their D +825.5 ps. The held words are
   taken at least two ``clk`` cycles after their request, a cycle more than the
   bound.
4. The link handshakes at their budgets, at SS: ``axi_arready`` into the
   request bank's gate enable +63.1 ps (the gate's clock 119 ps before the
   mean, its setup 55.9 ps); ``pix_ready`` +137.6 ps; ``axi_rvalid`` and
   ``ent_valid`` into their gates +130.4 and +232.4 ps, about +84 and +182 ps
   once their groups are advanced (estimate); ``axi_rready`` from
   ``u_clkrst.u_core_rst_stage2`` +47.2 ps, ``axi_arvalid`` +87.2 ps,
   ``pix_valid`` +108.2 ps, ``ent_ready`` +144.7 ps and ``axi_araddr[24]``
   +82.7 ps.
5. The clock gates' enables at SS: the unit gates from the synchronised reset
   +170.2 ps (``u_clkrst.u_icg_mc``), the SRAM gates +128.6 ps and more
   (``u_cb0.u_icg``).
6. Scan shift at 10 ns: worst setup +271.9 ps, the crossing bound, which shift
   mode keeps at 900 ps. Shift mode misses hold only where the functional mode
   does. The ``hclk`` chain heads keep +62.4 and +70.8 ps of hold at FF in the
   functional mode. The kit's ``SDFH`` view gives ``SI`` a setup arc without a
   condition, so the timer keeps that check with ``scan_en`` at 0, as the
   exception's reason says.
7. The bench with ``hclk`` set to 2.0 ns: sign-off's bench check on release
   1.5's copy applies 0.9 ns to ``clk`` and 2.0, 3.1 and 9.7 ns to ``hclk``.
   Each of the eight copied faults fails its named run at 0.9 ns in Verilator:
   ``irq_fabric_reset`` and ``attr_idle`` the ``ahb`` run at 3.1 ns,
   ``attr_core_reset`` the ``reset`` run at 9.7 ns, ``bmode_malformed``,
   ``error_flow`` and ``error_pend_lost`` the ``errors`` run, ``frame_load_pulse``
   the ``stalls`` run and ``gate_first_access`` the ``workload`` run. The
   fault-free ``errors`` run passes.
8. Power at 1.11 GHz: of run 55's 110.8 mW, the 40.3 mW of dynamic power in
   the cells and macros scales by 1.11 to 44.8 mW, and the 68.0 mW allowance
   and 2.6 mW of leakage do not: 115.4 mW against 123 mW (estimate). The kit's TT leakage
   summed over the netlists is 0.134 mW on run 55 (SLVT 6.48%) and 0.242 mW on
   run 57 (SLVT 12.22%), so the plan's 1 mW for SLVT leakage is on the safe
   side. SLVT stays within 25%.

Eighth review: release 1.6 compact derivative
---------------------------------------------

A reviewer who took no part in the plan read the plan of release 1.6 (commit
eac97d2) and the first layouts of its flow (commit ebe9cb0): the requirements;
the specification, sections Release 1.6 compact derivative, Floorplan, Power,
Long buses, Scan, Constraints, Release 1.4 power and area (Clock plan of the
macros), Release 1.5 speed grade, Release 1.5 layout and Known weaknesses; the
interface; release 1.6's limits; the stage scripts ``flow/floorplan.tcl``,
``flow/macros_compact.tcl``, ``flow/pins_copy.tcl``, ``flow/pins_compact.tcl``,
``flow/pdn.tcl``, ``flow/power_sources.tcl``, ``flow/place.tcl``,
``flow/place_margin.tcl``, ``flow/spares.tcl``, ``flow/scan_stitch.tcl``,
``flow/cts_compact.tcl``, ``flow/cts_fast.tcl``, ``flow/cts_lowpower.tcl``,
``flow/clock_plan.tcl``, ``flow/clock_hang.tcl``, ``flow/port_regs.tcl``, the
three SDC files and ``eco/compact.mk``; the trial (run 68), runs 69 and 70 by
their logs and clock plans, run 71 (``build/recon_compact``: DEF, flow
extraction, views' SPEF, logs, clock plan, hold census, checks) and run 66 for
comparison. The working tree also held uncommitted changes to
``checks/utilisation.tcl``, ``eco/compact_checks.mk`` and the tests. The
reviewer timed run 71 in laypnr at SS, TT and FF, one corner a session, on the
views' SPEF and on ``8_eco.spef``, with the constraints read after the
parasitics, and run 68 and run 66 the same way at SS. The reviewer ran
``tools/cut_tracks.py`` on the DEFs of runs 68 and 71 and ``tools/pins_kept.py``
on run 71. For IR the reviewer read sign-off's ``ir`` report of the trial (run 68) and
the clock buffers' places in the DEFs of runs 66, 68 and 71. Figures are of run 71 and
of the views' SPEF unless they say otherwise. Figures marked "estimate" are the
reviewer's own. Sign-off was not run on any layout of release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - W1
     - The relays overload the root net. The clock plan checks the slew bounds
       one candidate at a time, with the macros taken in name order
       (``flow/clock_plan.tcl``). On run 71, 14 macros took relays, and 13 of
       these chains start on ``clknet_0_clk``. That net then drives 13
       ``BUFx12f`` inputs as well as its 9 tree loads. The plan's log shows the
       relay input slew rising about 2.6 ps with each kept chain: 71.5 ps at
       ``u_ls_cf0`` and 102.8 ps at ``u_rw_y1``, the last. At SS on the routed
       run 71, ``clkbuf_0_clk/Y`` is at 100.3 ps, ``clkbuf_2_0_0_clk/A`` at
       128.3 ps, ``clkbuf_2_1_0_clk/A`` at 123.6 ps and ``clkbuf_port7_early/A``
       at 116.8 ps. The bound at a hung buffer's input is 110 ps
       (``flow/cts_fast.tcl``), and the port step timed that buffer before the
       relays existed. The root driver's output slew was 48.9 ps on the trial
       (flow extraction) and 52.6 ps on run 66. The worst clock-net input was
       113.8 ps on the trial and 109.1 ps on run 66. At TT ``clkbuf_2_0_0_clk/A`` is at
       107.1 ps, against 93.2 ps for run 66's worst. The root's arrival at SS
       rose from 52.1 ps on the trial to 77.7 ps. No timing check fails.
     - medium
     - Feed every relay chain from one buffer of its own on the root net, so
       that ``clknet_0_clk`` takes one load, or limit the relays on one net.
       After the last macro, time again every net that feeds a hung buffer or
       a relay. Undo the last hang if it takes any input past 110 ps at SS.
     - Run 75 (5ca06a7): the chains from one net share one trunk relay at its
       driver, and a candidate must keep every load of the net it hangs from
       within 110 ps at SS (``flow/clock_plan.tcl``, ``flow/cts_compact.tcl``).
       On the ECO's extraction at SS the worst clock-buffer input falls from
       125.7 ps (run 71) to 107.2 ps, the root driver's output from 99.8 to
       72.0 ps. Sign-off ``clocks`` passes on run 75. Runs 73 and 74 tried the
       bound with the fence moved east (W6).
     - closed, run 75
   * - W2
     - Halving the M7 pitch does not reach the worst IR point. On the trial,
       sign-off's ``ir`` puts the worst drop (9.21 mV, 1.32%) at
       ``clkbuf_4_4__f__023198_`` (144.6, 146.61 um), in a row of buffers on
       ``u_clkrst.u_icg_ingress``'s gated clock. The gates' fence moved 46 um
       west with the ``clk`` pin (W6). The rows at y 146.07 to 146.88 um,
       between ``itx_region``'s top (146.12 um) and the fence (147.12 um), hold
       117 clock buffers on run 71 and 116 on the trial, against 46 on run 66.
       On run 71, 69 of them stand at x 130 to 160 um and draw 0.39 mW at TT.
       Risk 2 of the plan credits the grid alone.
     - medium
     - Give the gates and the tops of their subtrees room. Trim the fence
       against macros on both sides (W6). Spread the clock buffers. Read
       sign-off's ``ir`` on the layout before the plan credits the M7 pitch,
       and name the worst point in the plan.
     - Sign-off ``ir``: run 71 (M7 at 5.4 um) 1.32%, run 72 (run 71's flow with
       M7 at 10.8 um) 1.37%, the trial 1.32%; run 75 1.13% (7.90 mV at TT). The worst node of
       run 71 is ``clkbuf_leaf_39__023198_`` at (140.0, 146.61 um), in the
       gates' rows. Moving the fence east (runs 73 and 74) failed the ECO's
       routing. The drop stays within the block's 1.5%; the worst node is
       named in the specification, section Release 1.6 compact derivative,
       and in Known weaknesses, item 48.
     - closed with the reason: met, fence kept
   * - W3
     - The coefficient reads are now run 71's worst SRAM paths at SS.
       ``u_cb1.u_macro/rd_out[3]`` into ``u_itx.low_b[10]`` keeps +14.1 ps on
       the flow's extraction and +15.1 ps on the views' SPEF. The path has 16
       cells, and the AO22 ``remap14379`` drives 11 loads at 74.5 ps of slew.
       The macro clock arrives at 244.0 ps and the capture clock at 270.7 ps.
       The clock plan's table gave ``u_cb1`` +90.3 ps of read slack at the tree
       stage, and the plan's read guard is 20 ps. On this class the trial kept
       +45.7 ps and run 66 kept +32.3 ps. Known weaknesses, item 10, allows up
       to 11 ps more on an SRAM read than the 45% derate does.
     - medium
     - Repair the fanout after the read data. Time the plan's four guards again
       on extracted wires in the ECO stage, and move ``u_cb0``'s and
       ``u_cb1``'s own buffers where a read keeps less than 20 ps.
     - Run 75 on the views' SPEF at SS (``flow/setup_classes.tcl``): the worst
       SRAM read is ``u_cb1.u_macro/rd_out[48]`` into ``u_itx.high_b[43]``,
       +28.1 ps, above the plan's 20 ps guard; sign-off's ``slack`` gives the
       same path +30.8 ps, the worst setup at SS. No RTL or flow change for it;
       Known weaknesses, item 10, keeps the derate's caveat.
     - closed, run 75
   * - W4
     - The relays do not close input hold at the east chroma line stores. After
       the plan (run 71, ``5_cts.clock_plan.txt``), ``u_ls_cf0`` to
       ``u_ls_cf3`` are at -0.9, -10.5, -18.0 and -16.8 ps of input hold,
       against the 20 ps guard. They hang from ``clknet_0_clk`` through 2 or 3
       relays, on 172 to 235 um of relay nets. Their inputs take 777 of run
       71's 926 hold buffers at SRAM inputs (114, 153, 255 and 255). Their
       clocks arrive at 231.4 to 257.0 ps at SS, which is 154 to 179 ps after
       the root's driver (77.7 ps). The chain's stages set that arrival, not
       the net the chain starts from. The plan (risk 4) expects the relays to
       close this gap.
     - low
     - Shorten the chains' delay with fewer and stronger stages (``BUFx16f``
       with a longer span), or give the four macros one early branch of their
       own. If neither is done, state in the plan that these four keep their
       hold buffers.
     - Run 75's clock plan (``5_cts.clock_plan.txt``) and hold census: the
       east macros' input hold after the plan and their buffers are listed in
       Known weaknesses, item 46. The hold buffers, 3,687, stay within release
       1.5's 4,977. Stronger or fewer stages were not tried.
     - open, listed
   * - W5
     - The relays run on the free-running clock, ahead of each macro's gate.
       Run 71 has 30 ``BUFx12f`` relays and 2,043 um of relay nets. They take
       0.39 mW at TT (``report_power``, relays on the 1.11 GHz clock). The root
       buffer rises from 28.9 to 54.1 uW. The relays toggle at idle too. Run
       66's standard cells draw 1.428 mW at idle (``idle_power``), so the relays
       add about 27%. The idle ratio moves from 4.36% to about 5.5%
       (estimate). Neither the plan's risk 4 nor section Power counts this
       power, and ``idle_power`` was not run on run 71.
     - low
     - Count the relays in the plan's power. Put each macro's gate at the head
       of its chain where the enable path allows it (the SRAM gates' ``ENA``
       keeps +94.3 ps or more at SS). Run ``idle_power`` on the layout.
     - ``idle_power`` on run 75 in release run 76: 4.38% for the standard
       cells and 9.17% for the block with the macros' Liberty power (run 66:
       4.36% and 9.01%), the relays and trunks included. The first reading,
       4.04% and 8.92%, timed with the check's default constraints (Known
       weaknesses, item 53). Sign-off ``power``: 113.7 mW at 1.11 GHz, clock
       network 8.86 mW (run 66: 115.3 and 9.27 mW). Known weaknesses, item
       47.
     - closed, run 75
   * - W6
     - The gates' fence overlaps ``u_cb0`` and the coefficient buffers' pin
       channel. ``flow/place.tcl`` trims the fence only at a macro whose west
       edge lies inside it. With ``clk`` at x 175.3 um, the fence runs from x
       135.3 to 154.4 um and from y 147.12 to 177.12 um (runs 68 and 71). It
       takes in the east 5.8 um of ``u_cb0`` (x 135.3 to 141.1 um, from y
       155.5 um up) and the pin channel from x 141.1 to 154.4 um, which has no
       rows. The fence holds 118 um2 of rows, against
       498 um2 on run 66. ``flow/place_margin.tcl`` then cuts
       ``itx_region``'s first box to 1.5 um (x 132.8 to 134.3 um), and the
       region falls from 5,256 to 3,829 um2. The placer raises its density to
       0.57 (GPL-0302), against 0.51 on run 66. The eight unit gates fit
       (y 147.15 to 148.23 um), but the tops of their subtrees do not (W2).
     - low
     - Trim the fence at a macro on either side, and size it from the rows it
       holds. Give release 1.6's regions in the plan.
     - Runs 73 and 74 moved the fence east of the ``clk`` pin, up to
       ``u_mbb_r`` (621 um2 of rows): the tree took another shape, the hold
       buffers rose to 6,876 and 4,451, and the ECO's incremental routing left
       shorts in both (RCX-0577). The fence stays as release 1.5 draws it;
       Known weaknesses, item 48.
     - open, listed
   * - W7
     - The plan's density, 15,606 um2 of cells in 37,496 um2 of free room
       (41.6%), counts the pin channels and the strips beside the south row.
       These hold no rows. Run 71 has 25,500 um2 of rows (run 66: 42,106 um2),
       and its cells and taps (15,542 um2) fill 60.9% of them (run 66: 37.8%).
       The placer reports 74.3% of its top-level free area in use and sets the
       density to 0.75 instead of the script's 0.50 (GPL-0302, runs 68 and 71).
       On run 66 it kept 0.50 at 43.2%. ``flow/place.tcl``'s density setting
       has no effect on this outline.
     - low
     - Give the density over the rows in the plan. Set the placement density
       for plan ``compact`` explicitly, and judge it by the densest bins.
     - The specification's section Release 1.6 layout gives the density over
       the rows. The placer's own setting stays; Known weaknesses, item 49.
     - closed with the reason: documented
   * - W8
     - Commit ebe9cb0 says that utilisation is judged at 65% +- 2, but the
       committed ``checks/utilisation.tcl`` divides by the DEF's core, which
       is the box of its rows. On run 71 the rows start at y 49.14 um, so the
       core reads 45,059 um2 and the utilisation 88.0% (39,646 um2). The
       floorplan's core is 61,600 um2, which gives 64.4%. The working tree
       holds an uncommitted change that takes the macros' box in.
     - low
     - Commit the change with a bad copy that the check must fail.
     - Commit d122c4b: ``checks/utilisation.tcl`` takes the box of the rows and
       the macros; run 75 gives 64.5%, run 66 51.5% as before. Its bad case
       (``make compact-checks-bad``) fails at 65%.
     - closed, d122c4b

The reviewer also worked these cases through without a fault:

1. Channels and pin access. ``tools/cut_tracks.py`` counts the nets that
   cross each channel at the macros' inner edge on run 71. They take 6% of
   the raw tracks (``u_ls_yf0`` / ``u_ls_yf1``) to 31% (``u_ls_cf2`` /
   ``u_ls_cf3``), and 29% in each window channel. The band takes 21% to 26%.
   M5 runs at 54% to 55% in the busiest channels. With the 5.4 um straps, the
   M7 crossings of the ``u_rw_y0`` / ``u_rw_y1`` channel fell from 120 nets
   (trial) to 82. The macros' pins stand 0.288 um apart on M4 (521, 267 and
   138 signal pins). Global route ends with no overflow, and detailed routing
   ends with 0 violations and 0 antenna violations.
2. Pins. ``tools/pins_kept.py`` passes on run 71. 124 of the 132 north pins
   now stand clear of the macros (8 on run 66). ``clk`` (x 175.3 um) stands
   between ``u_cb1`` and ``u_mbb_r``. The views' comparison passes 226 of 226.
3. Timing and port budgets at 0.9 ns (run 71). Setup keeps +15.1 ps at SS
   (+13.1 ps on ``8_eco.spef``, ``u_mc``), and hold keeps +7.5 ps at FF. The
   input budgets keep +47.9 ps of setup at SS (``axi_arready`` into
   ``u_refetch.queue_count[0]``) and +15.5 ps of hold at FF (``pix_ready``
   into ``u_egress.tile_done_q``). The output budgets keep +59.4 ps at SS
   (``axi_arvalid``) and +27.4 ps at FF (``axi_rready``). Port skew against
   the mean of every register is +4.7 / -32.6 ps at SS, +4.5 / -21.1 ps at TT
   and +5.2 / -15.0 ps at FF, over 746 port registers, within 45 ps. The
   SRAM gates' ``ENA`` keeps +94.3 ps or more at SS.
4. The SRAM clocks at SS and FF. The macro clock pins see 29.0 to 32.8 ps of
   slew at SS. Input hold at FF keeps +12.5 ps (``u_ls_cf3``) to +37.1 ps,
   and read hold at FF keeps +59.2 ps or more. The relayed clocks scale with
   the tree. ``u_ls_cf3``'s clock stands 42.4 ps before the register mean at
   SS (280.9 ps) and 22.2 ps before it at FF (163.0 ps). The registers' clock
   slew at TT is 38.5 ps at most, within 60 ps.
5. Scan. The 16 chains hold 1,264 to 1,265 flops (0.08% apart) with 3 lockup
   latches. ``scan_flush`` compares 21,253 bits with 0 mismatches. The shift
   mode meets hold at FF. ``scan_in`` keeps +14.9 ps of hold at FF. There are
   541 hold buffers on shift links (626 on run 66).
6. Outline, grid and the rest. The die is 356.400 x 179.280 um (63,895 um2).
   The north pins move 959 M5 pitches. The feed points are 520 for ``VDD``
   and 528 for ``VSS``, and all 131 M7 straps run the core's full height. Utilisation is
   64.36% by the flow. The 1,000 spares stand in 100 clusters. The egress
   region holds its 275 cells at x 324.3 to 350.0 um and y 96.7 to 128.0 um,
   although its rows start only above the line stores. The bus plan check
   (working tree) holds 20 buses at a third of 118.8 um, with 0 faults.

Not checked by the reviewer: sign-off on runs 69 to 71 (``slack``,
``clocks``, ``power``, ``ir``, ``frozen``, ``drc``, ``lvs``, the bench,
gate-level simulation and equivalence). No idle power or fixed latency was measured on run
71. The bus plan's per-bus slacks were not read, and runs 69 and 70 were read
only from their logs and clock plans.

Ninth review: release 1.7 wide derivative
-----------------------------------------

A reviewer who took no part in the plan read the plan of release 1.7 (commit
4e34801, specification section Release 1.7 wide derivative) and the sections
it leans on: Rates and clock, Pipeline, Memories, Fixed latencies, Floorplan,
Power, Scan, Long buses, Release 1.2 layout, Release 1.4 power and area,
Release 1.6 compact derivative (with its Channels, Power grid and Long buses
tables) and Known weaknesses 45 to 53. The reviewer also read the
requirements, the interface at commit 4e34801 and at e2f172a, the limits
``signoff/recon_wide.limits.toml`` and ``signoff/recon_compact.toml``, release
1.6's RTL (``build/recon_compact/rtl``: ``recon_pkg``, ``recon``,
``recon_seq``, ``recon_ingress``, ``recon_egress``, ``recon_rec``,
``recon_lf``, ``recon_refetch``, ``recon_sram_256x128``), the latency monitor
(``tb/recon_latency_mon.sv``, ``tb/recon_latency_probe.sv``,
``tb/recon_latency_pkg.sv``), the macro LEFs ``fakeram7_256x256`` and
``fakeram_256x128``, the tech LEF's pitches and spacing rules, and the scripts
``flow/floorplan.tcl``, ``flow/macros_compact.tcl``, ``flow/pdn.tcl``,
``flow/place.tcl``, ``flow/place_margin.tcl`` and ``tools/cut_tracks.py``.
Work in progress was read as it stood: ``flow/macros_wide.tcl``
(uncommitted, 18:33), ``eco/wide/rtl/2_wide_line_stores.patch`` and
``1_wide_frames.patch`` (18:46, then committed as 16e0447 at 18:50, the same content), and
``tests/latency/recon_latency_probe_wide.sv`` and
``latency_harness_wide.sv`` (commit 16e0447). The review is of the plan; rows
say where that work already differs from it.

The reviewer ran no flow, simulation or sign-off. The reviewer ran short
Python scripts that read the LEFs (pin places, groups and supply stripes),
replay ``put_macro``'s 0.432 um snapping for the south row, place release
1.6's M5 and M7 straps against the channels, sum flop areas by unit from run
75's ``build/recon_compact/5_cts.def``, and read the kit's TT Liberty for
``SDFHx1`` clock-pin energy. Recomputed and found as the plan gives them: the
macro area (37,989 um2, 48.9% of the 77,698 um2 core; 69.0% with run 75's
15,628 um2), the rate (480 x 270 MBs at 30 fps, 3.888 M MBs a second, 285
cycles an MB at 0.900 ns), the field widths (9-bit columns and rows, 14-bit
``y_stride`` up to 16,352 bytes, ``uv_stride`` holding a 4,096-byte chroma
row), the header, tile and ``ERROR_POS`` bit places against release 1.6's
RTL (beat 0 ``[28:0]``, tile ``[31:27]`` and ``ERROR_POS`` ``[30:19]`` unused
there), the tracks over a store (693 M5 and 519 M7) and in 3.4 um (94 M3,
71 M5, 53 M7), and the scan count (21,552 flops, 16 chains of 1,347).

Cases worked without a fault: a release 1.6 stream (every added bit 0, and the
interface requires reserved bits at 0; the ingress unit test's junk beats
never form a frame beat 0); rows of 1, 3, 121, 257, 480 and 512 columns
(words 0 to 255, the lone write at columns 0, 2, 120 and 256, no read of a
column past the last); the above-right read at the last column (none) and at
the column before it (same word for an even pair, the lone word for an odd
width); the filter across columns 2w+1 and 2w+2 (the write of 2w+1 takes word
w with 2w from the pending register; the read of 2w+2 takes word w+1, which the
row has not written) and the flush in the last column (two writes, the second
alone when the column is even); a switch between a 7680-pixel frame and a
1920-pixel frame (the first row of a frame reads no store, every later row
reads only words that the row above wrote whole); and a core reset, a soft
reset or a malformed beat in mid-row (the pending register is rewritten by
column 0's neighbour before any odd write of the next frame uses it). The
port budgets are unchanged by the new places: the west pins and the west
column keep release 1.5's places, and the egress region of ``flow/place.tcl``
keeps 30 x 42.2 um of rows beside the pixel pins above ``u_ls_cf3`` for
``u_egress``'s 275 flops (100.3 um2 on run 75). The paths that do move are in
X7 and X9.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - X1
     - The half bit as the plan times it selects the wrong column. The plan
       registers the column's bit 0 "with the address" at edge n (section The
       read path, step 1). ``recon_rec`` reads ``u_ls_yi`` at column x at edge
       n and at x + 1 at edge n + 1, from the same register. For x = 4 the
       macro holds word 2 on ``rd_out`` from edge n + 1 to n + 2, while the
       address register already holds column 5, so a half bit taken from it
       selects bits [255:128]. The predictor then takes column 5's row above as
       column 4's, and ``keep_y`` keeps column 5's byte 15. This happens at
       every even column below the top row, including the column before an
       even-width row's last. The RTL of commit 16e0447 loads ``half_q`` at
       the macro's own edge (``if (ce)``), which is right.
     - low
     - Say in the plan that the half flop loads at edge n + 1, with the macro,
       from bit 0 of the column that the macro takes, and holds until the next
       access.
     - The locked bench on release 1.7's RTL (intra MBs at even and odd
       columns, bit-exact); the plan's text.
     - closed: the plan's text is corrected in section Release 1.7 layout,
       item 1; the RTL of 16e0447 loads the half bit at the macro's edge, and
       the locked bench passes on it
   * - X2
     - The latency probe counts two reads of one word as one read of 3 edges.
       ``recon_latency_probe_wide.sv`` (commit 16e0447) judges reads word by
       word, as release 1.6's probe did. At an even column x, ``u_ls_yi``'s
       reads of x and x + 1 both address word x/2 on consecutive edges. The
       probe sees ``ce`` with the same address at edges n + 1 and n + 2 and
       ends the read at n + 3: 3 cycles. Commit 16e0447 reports "RTL
       latencies 3 and 3 edges", against release 1.6's 2 and the plan's "2 of
       the 4 edges used". The RTL has no added station. With the station that
       the plan allows after a failed trial, the probe would report 4 and
       still pass, so the figure cannot tell the two designs apart. The plan
       does not say how the monitor reads two columns a word.
     - medium
     - Count each sampled edge with ``ce`` high and ``we`` low as one read
       that ends at the next edge, and judge the above-right read by the
       edge, not the address. Add the monitor's reading of the wide stores to
       the section Fixed latencies.
     - ``make wide-latency`` on the RTL and both netlists gives ``FIGURE
       ls_read_cycles 2``; a bad copy with a station after the multiplexer
       gives 3.
     - closed: the wide probe counts each read edge (``make wide-latency``): 2
       edges on the RTL and the synthesised netlist in all 12 runs
   * - X3
     - The channels are not 3.4 um on the flow's grid, and the pins are not
       over 75 um. ``put_macro`` snaps each origin up to 0.432 um (die). A
       store is 33.25 um, 76.97 steps, so a channel is 0.014 + k x 0.432 um:
       3.038 or 3.470 um. ``u_rw_y1`` ends at 94.594 um (core) and the first
       store starts at 94.608 um. Five channels of 3.470 um end the row at
       444.514 um, 0.418 um past the core; the row fits with 39 free steps,
       one channel of 3.038 um and four of 3.470 um (as
       ``flow/macros_wide.tcl`` computes, 18:33; (YI, CI) gets 3.038 um). A
       3.038 um channel has 84 M3, 63 M5 and 47 M7 tracks, 194 against the
       plan's 218. The grid's M5 strap pairs (0.12 um every 5.4 um, offset
       0.3 um) fall inside four of the five channels, for example 129.90 to
       130.21 um in (YI, CI) at 127.86 to 130.90 um, and the M7 ``VDD`` strap
       at 130.60 to 131.14 um enters the same channel. The LEF's 523 pins run
       from y 0.048 to 83.736 um in four groups (``rd_out``, ``wd_in``,
       ``addr_in``, controls) with three gaps of 2.976 um: 83.7 um, not 75 um.
     - low
     - Give the channels in grid steps as the script places them, take the
       straps that fall in each channel off its tracks, and give the pin span
       from the LEF.
     - The trial's floorplan log (``macros_wide`` channels) and the plan's
       channel table redone from it.
     - closed: plan ``wide`` puts 0.446 um between pinless edges; channels
       2.606 and 3.038 um; 0 markers on runs 80 to 83
   * - X4
     - The plan misreads release 1.6's channel table. The percentages in the
       Channels table are nets over tracks (``tools/cut_tracks.py``, column
       ``share``), not shares of a pair's nets. Run 68's mouths carried 59 to
       323 nets of a pair's 534: 11% to 60%, not "6% to 33%". In release 1.7
       a pair faces 1,046 pins into a mouth of 194 to 218 tracks before
       straps. At run 68's largest share, 628 nets would seek the mouth, 2.9
       to 3.2 times its tracks, and at least 828 to 852 of the 1,046 (79% to
       81%) must leave over the macros, against 40% on run 68's (CF2, CF3).
       The evidence that the router takes the route over the macros for
       nearly all nets is not in release 1.6's record.
     - medium
     - Correct the figures. Judge the escape on the trial at global route
       (overflow over the stores and at each mouth) and by
       ``tools/cut_tracks.py`` at each mouth and across each store's north
       edge (y 86.16 um, die), before detailed routing; keep X5's fallback
       ready.
     - The trial's global route (0 overflow) and the cut counts, with 0
       router and DRC markers after detailed routing.
     - closed: 112 to 163 of each pair's nets leave by the mouth on run 80,
       the rest over the stores; 0 markers after detailed routing and the ECO
       (runs 80 to 83)
   * - X5
     - The fallback's 26 um is 13 um. The plan widens the line-store
       channels by taking "the reference windows' channels from 28 to 15 um".
       Only the luma pair (``u_rw_y0``, ``u_rw_y1``) stands in the south row;
       the chroma pair's channel is in the north row and moves no store. With
       the luma channel at 15 um, ``u_rw_y1`` ends at 81.634 um (core), the
       row starts at 81.648 um, and 69 free steps give channels of 5.630 and
       6.062 um, not the 5.2 um added (8.6 um in all) that 26 um would give.
       The luma windows' channel (15.134 um on the grid) then has about 970
       tracks for 1,042 pins, where run 68 took 596 nets through its 28.1 um
       mouth.
     - medium
     - State the fallback with 13 um and channels of 5.6 to 6.1 um on the
       grid, and judge the luma windows' channel at 15 um as X4 judges the
       stores'.
     - A trial with ``rw_channel`` 15 for the luma pair, judged as in X4.
     - closed: the fallback was not needed (item X4)
   * - X6
     - The IR plan acts where release 1.6 found no drop, and its trigger lies
       below release 1.5's own figure. Per area the stores draw as in release
       1.5 (80 mW over 27,930 um2 against 40 mW over 14,045 um2, 2.86 and 2.85
       uW/um2), so the south row's local density is not new. What is new is
       40 mW more on release 1.5's grid and feed points (41 M7 straps and 328
       feed points a net at 10.8 um). Run 66, in this slot with this grid,
       gave 1.22% with 40 mW less, above the plan's 1.2% trigger. Scaled by
       total power (115.3 to 155.3 mW) it gives 1.64% (estimate), over the
       block's 1.5% share. Release 1.6 found the worst node in the clock
       buffer rows beside the gates' fence, where halving the M7 pitch gained
       0.05 points (runs 71 and 72; eighth review, W2), not at the stores'
       south end, which the plan names as the risk.
     - medium
     - Start from M7 at 5.4 um over the whole core, as release 1.6 (about
       656 feed points a net), and keep run 75's trunk relays that took the
       root's buffers off the fence rows. Set the trigger against the 1.5%
       share at the worst node that sign-off's ``ir`` reports. At 5.4 um the
       M7 straps take about 23% of M7 over a store (519 to about 400 tracks),
       which leaves about 1,040 vertical tracks for 523 nets, 50%.
     - Sign-off ``ir`` on the trial with the worst node's place, within 1.5%.
     - closed: M7 every 5.4 um; sign-off ``ir`` 1.14% on run 81 and 1.10% on
       run 83, worst at clock buffers, not at the stores
   * - X7
     - The east stores' clocks move further from the ``clk`` pin, and the
       pending registers shorten the paths into their inputs. ``u_ls_cf3``'s
       clock pin (die x 412.99, y 85.87 um by ``flow/macros_wide.tcl``) lies
       285.1 um (Manhattan) from ``clk`` at x 221.34 um, against 247.7 um on
       run 75 and 201.7 um on run 66. At 247.7 um run 75 already left
       ``u_ls_cf1`` to ``u_ls_cf3`` -17.0 to -26.8 ps short of the plan's
       20 ps input-hold guard through two or three relays (Known weaknesses,
       item 46); at one relay each 90 um, ``u_ls_cf3`` needs one more. The
       128 low bits of each odd write now come from ``pending_q`` beside the
       macro, not from ``u_lf.mbbf_wdata`` 100 to 200 um away, so 1,280
       macro inputs lose the wire delay that gave them hold. The plan only
       says that the clock plan's figures are "redone on the new places".
     - medium
     - Plan the east stores' clocks: an early branch of their own, or fewer
       and stronger relay stages, with a per-macro insertion and input-hold
       budget. Put the pending registers on a clock leaf whose arrival at the
       macro is set with the macro's relayed clock, or budget their hold
       buffers in the target of 4,977.
     - The trial's clock plan per macro at the tree stage (input hold at
       least 20 ps) and the hold census by class, within 4,977.
     - open, listed: on run 83 ``u_ls_cf0`` and ``u_ls_cf1`` meet the 20 ps
       guard (30.0, 29.6 ps); ``u_ls_cf2`` 13.8, ``u_ls_cf3`` 11.5 and
       ``u_mbb_f`` 13.1 ps stay short, all positive; 662 SRAM-input hold
       buffers within the 3,086 (Known weaknesses item 54)
   * - X8
     - The pending registers' clock and load are not planned, and their area
       is low. A 128-bit register that loads only on an even write needs a
       hold path (1,280 more two-input multiplexers, about 168 um2 of
       ``AO22x1``) or a gate of its own per store, which the SRAM clock plan
       does not list. The RTL of commit 16e0447 puts ``pending_q`` and
       ``half_q`` in ``recon_ls_wide`` on the free-running ``clk`` of
       ``recon``, not on the owning unit's clock as the plan says. There 1,290
       flops clock when the block is idle: about 1.5 uW a flop at 1.11 GHz
       from the kit's TT ``SDFHx1`` clock pin (about 0.5 fJ an edge and
       0.48 fF), about 2 mW before their clock buffers (estimate). Area:
       1,290 ``SDFHx1`` (470 um2), 2,560 multiplexers (336 um2) and the hold
       path (168 um2) make about 974 um2, against the plan's 700 um2:
       70.3% against the plan's 69.0%, before the wider stores' hold buffers.
     - low
     - Put the wrappers' flops on ``u_rec``'s and ``u_lf``'s gated clocks, or
       give each pending register a gate enabled by its even writes OR the
       synchronised reset (the rule of the first review's DR6), and count the
       area.
     - ``idle_power`` on the trial's layout; the utilisation check at 69%
       +- 2; the four-state reset run.
     - closed: run 83 gives 70.6% (section Release 1.7 layout, item 7); the
       checks hold 69% +- 2
   * - X9
     - The longest write bus spans more than the plan says. The plan puts
       the filter stores from x 163.4 um; its own geometry gives 164.4 um,
       and ``u_ls_yf0`` is ``MY`` with its pins on its east edge at 197.4 um.
       The pins of the filter stores and ``u_mbb_f`` run from 197.4 to
       410.8 um (core): each bit of ``u_lf.mbbf_wdata[127:0]`` reaches the
       wrappers of ``u_ls_yf0`` and ``u_ls_yf2``, ``u_mbb_f`` and a chroma
       store, 213 um across before the 8 to 45 um down to ``wd_in``, and now
       passes the write multiplexer. On run 68 the bus spanned 187.1 um with
       +93.8 ps at SS. ``u_mbb_r`` moves with the third pair to x 234.1 um,
       about 36 um east of run 75's place, away from ``u_rec``, whose
       256-bit ``mbbr_wdata`` leaves its block registers with no station.
     - low
     - Give both buses a row and a budget in the plan (route, layers, a
       station on ``mbbf_wdata`` if the trial's SRAM-write class falls under
       +30 ps), with the corrected figures.
     - Setup by class on the trial (SRAM writes at SS with the 45% derate);
       the bus plan check on release 1.7's table.
     - closed: ``u_lf.mbbf_wdata`` is a held bus with its row in
       ``checks/bus_plan_wide.csv``; 19 held buses as planned on run 83
   * - X10
     - The plan widens ``plane_stride`` to 9 bits but not the multiply that
       uses it. ``recon_refetch`` multiplies two stride bits a step over four
       steps (``plan_count`` 0 to 3, bits 7 to 0). A 9-bit stride through
       that loop drops bit 8. For an 8,192-pixel frame with 32-pixel borders
       (``y_stride`` 8,256 bytes, ``plane_stride`` 258), the row address
       would be base + 2y x 32 bytes instead of 258y x 32: every inter MB of
       the frame fetches the wrong rows. The product also needs 22 bits, not
       20. The RTL of commit 16e0447 seeds the product with the row when bit
       8 is set, which adds no cycle.
     - low
     - Name the multiply's ninth bit and the product's width in the plan.
     - The wide workload run with a luma stride above 8,160 bytes, bit-exact.
     - closed: the RTL of 16e0447 widens the product
       (``eco/wide/rtl/1_wide_frames.patch``)
