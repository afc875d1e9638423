Eidsvoll-RECON design review
============================

The plan was reviewed twice by reading, against the requirements. Each finding below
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
