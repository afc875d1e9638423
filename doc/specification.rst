Eidsvoll-RECON specification
============================

Eidsvoll-RECON is the VP8 macroblock reconstruction unit of a data-center transcode
chip. It dequantises and inverse-transforms the coefficients, predicts each macroblock
(MB) from its neighbours or from reference frames, adds the residue, runs the loop
filter and sends the finished pixels to the frame writer. The chip carries four
instances. Each serves eight 1080p60 WebRTC streams or one 3840x2160 stream at 120
frames a second, switched at frame boundaries.

The unit is one flat block ``recon`` in ASAP7, with one core clock ``clk`` and the
AHB-Lite clock ``hclk``. This document is the plan of the unit: rates, pipeline,
memories, fixed latencies, clocks, resets, test, floorplan and power. The ports,
link formats and registers are in "Eidsvoll-RECON interface". The unit contracts
are in "Eidsvoll-RECON units". The algorithms, with their sources in RFC 6386, are
in "Eidsvoll-RECON algorithms".

This document describes releases 1.0 to 1.4. Release 1.1 mends four faults
of release 1.0 at the ports by a functional engineering change on release 1.0's
routed database (section Release 1.1 engineering change). Release 1.2 has release
1.1's function on a new layout of the same outline and pins, timed with the SRAMs
derated 45% (sections Constraints and Release 1.2 layout). Release 1.3 mends two
faults of the fabric interface by a change of metal and via layers on release
1.2's layout, using its spare cells (section Release 1.3 metal-only change). Release 1.4
is a new layout of release 1.3's design with the SRAM clocks gated by access and a
clock plan for the macros (section Release 1.4 power and area). The sections from Rates
and clock to Verification describe release 1.0's layout, which release 1.1 keeps;
section Release 1.2 layout says what release 1.2 changes. Figures of runs are of
release 1.0 unless they say otherwise.

Rates and clock
---------------

+-------------------------------+-------------------------------------------+----------------+
| case                          | MBs a second                              | figure         |
+===============================+===========================================+================+
| eight 1080p60 streams         | 8 x (120 x 68 MBs) x 60                   | 3.917 M        |
+-------------------------------+-------------------------------------------+----------------+
| one 3840x2160 stream at 120   | (240 x 135 MBs) x 120                     | 3.888 M        |
+-------------------------------+-------------------------------------------+----------------+

At one MB per 240 cycles, 3.917 M MBs a second needs 940 MHz. The core clock is
1.000 GHz, which leaves 6% for reference stalls. The AHB-Lite clock runs at 500 MHz
(2.000 ns) or slower; no function needs a fixed ratio of the two clocks (section
Crossings). It may also stop outside a reset ("Eidsvoll-RECON interface", section
Ports).

Pipeline
--------

The unit holds one MB in each of four stages, S0 to S3, which advance together
("Eidsvoll-RECON units", section Stages). The time of one step is the time of the
slowest stage plus 3 cycles for the advance. The cycle counts below are the plan's
estimates. The bench measures the whole (section Workload).

+-------+-----------------------------+-----------------------------------------------+
| stage | work                        | cycles per MB (LANES = 4)                     |
+=======+=============================+===============================================+
| S0    | header parse, coefficient   | 2 cycles a coefficient beat, 100 at most;     |
|       | writes, reference prefetch  | prefetch 47 bursts, 94 beats, about 120 at    |
|       |                             | 20 cycles of AXI4 latency                     |
+-------+-----------------------------+-----------------------------------------------+
| S1    | dequantise, transform,      | inter: 21 x 4 + 2 x 13 x 2 = 136 for the      |
|       | predict, reconstruct        | interpolator plus its pipeline, about 150;    |
|       |                             | 16x16 intra about 30; B_PRED 16 x 3 + 16      |
+-------+-----------------------------+-----------------------------------------------+
| S2    | loop filter                 | about 80, 100 in the last column              |
+-------+-----------------------------+-----------------------------------------------+
| S3    | tiles to the pixel link     | 13 beats, 26 in the last column, at 3 cycles  |
|       |                             | a beat                                        |
+-------+-----------------------------+-----------------------------------------------+

The slowest stage takes about 150 cycles against 240, which leaves about 90 cycles for
reference stalls and link back-pressure. The reference prefetch is the stage that AXI4
latency moves: 47 bursts of 2 beats with 16 outstanding keep the port at one beat a
cycle for latencies up to 30 cycles. SPLITMV MBs fetch their windows in S1, group by
group, and take longer; frames with many such MBs are not held to 240 cycles.

At the end of a frame the pipeline drains: the next frame's message is taken only when
all four stages are empty. This costs about 4 steps, about 600 cycles, a frame, under
0.1 cycle an MB at 1080p. No stage ever holds the parameters of two frames.

Workload
--------

The throughput figure comes from the bench's ``workload`` run: 1 key frame and 7 inter
frames of 176 x 144 (11 x 9 MBs). Inter frames hold 90% inter MBs with whole-MB motion,
all sub-pixel phases and vectors up to 64 pixels each way, and 10% intra MBs. 40% of
blocks carry coefficients. The normal loop filter runs with levels 10 to 50. AXI4 reads
return after 20 cycles at one beat a cycle, and the pixel link never stalls. The run
prints ``FIGURE mb_cycles``, the mean cycles per MB from the first entropy beat to the
last pixel beat, and ``FIGURE mb_cycles_inter`` over the inter frames alone. Both must
be 240 or fewer. On the RTL of commit 22e70d0 they are 148 and 157, and the inter
frames stay within 240 up to 60 cycles of AXI4 latency (run record "AXI4 read
latency study").

Memories
--------

All eighteen memories are single-port ASAP7 fakeram macros in wrappers, at the sizes
the requirements give. The kit gives them a typical timing view only. Read data leaves
218 ps after the clock, 240 ps with the 10% derate that sign-off applies to such views,
and the budgets here use 240 ps. Both figures are estimates, since no slow or fast view
exists.

Every memory has one port and at most one user in each stage, except ``u_mbb_r`` and
``u_mbb_f``, which two stages share with the writer first. The schedule per MB:

.. list-table::
   :header-rows: 1
   :widths: 22 40 22 10

   * - memory
     - accesses per MB
     - stage
     - of 240
   * - ``u_cb0``, ``u_cb1``
     - 100 writes at most; 100 reads at most, on the other macro
     - S0 write, S1 read
     - 100
   * - ``u_rw_y0``, ``u_rw_y1``
     - 21 writes, 21 reads (SPLITMV: 36 a group, two groups a macro)
     - S0 write, S1 read
     - 21 (72)
   * - ``u_rw_c0``, ``u_rw_c1``
     - 26 writes, 26 reads (SPLITMV: 36 a group)
     - S0 write, S1 read
     - 26 (72)
   * - ``u_ls_yi``
     - 2 reads, 1 write
     - S1
     - 3
   * - ``u_ls_ci``
     - 1 read, 1 write
     - S1
     - 2
   * - ``u_ls_yf0..3``, ``u_ls_cf0..3``
     - 1 read and 1 write each (2 writes in the last column)
     - S2
     - 3
   * - ``u_mbb_r``
     - 12 writes (S1) and 12 reads (S2)
     - S1, S2
     - 24
   * - ``u_mbb_f``
     - 12 writes and 12 reads; up to 32 and 32 in the last column of the last row
     - S2, S3
     - 64

Each memory's accesses fit 240 cycles on its single port. The coefficient buffer
holds coefficients only. Residues go from the inverse transform to the reconstruction
through a register FIFO of at least six blocks, so the intra 4x4 loop never waits for a
memory port.

Fixed latencies
---------------

Both are assertions in the RTL, which every bench run exercises on the RTL. The
netlists carry no assertions: a latency monitor bound to the SRAM macro models
measures both at the macros' pins on the RTL and on the synthesized and final
netlists (``make latency``; "Eidsvoll-RECON units", section Fixed latencies on the
netlist). The monitor runs in a harness around the bench, outside the sign-off
bench runs, since sign-off's design check refuses a bench that reaches inside the
design, and a ``bind`` counts as that.

1. Line-store read, ``ls_read_latency``: the address register of ``u_ls_yi`` or
   ``u_ls_ci`` launches at edge n; the intra predictor's input register captures the
   data at edge n + 4 or earlier. The SRAM takes one cycle; one pipeline station at most
   stands on the address or data side.
2. Intra 4x4 turnaround, ``intra4_turnaround``: a subblock's reconstructed pixels
   register at edge n; the next subblock's reconstructed pixels register at edge n + 3
   or earlier. Prediction of all ten modes, residue add and clamp close in that loop.

Loop-filter tiles
-----------------

The loop filter modifies up to three pixels on each side of an edge. A macroblock's
right three columns change when its right neighbour is filtered, and its bottom three
rows when the macroblock below is filtered. The filter therefore writes each MB's
bottom four rows into the filter stores ``u_ls_yf0..3`` and ``u_ls_cf0..3``, and sends
a tile one MB late that holds the four final rows above the MB and its top twelve rows.
The last column and the last row send flush tiles. The interface's section "Pixel link
and tiles" gives the rows of each tile.

Clocks and resets
-----------------

``clk`` enters at the north centre. One clock gate (``ICGx1_ASAP7_75t_R`` in
``recon_icg``) serves each unit: ingress, refetch, mc, dq, itx, intra with rec, lf and
egress. The gates stand in a fence that reaches 40 um west of the ``clk`` pin and 30 um
down from the core's north edge, and ends 2 um short of any macro, so that with every
unit idle only the trunk (section Floorplan), the gates and the always-on flops toggle.
Besides these eight, 21 gates serve single register banks that load only with their own enable: the
pin and skid-buffer banks of both receiving ports, the AXI4 request bank, the stage
descriptors, the five counters and eight register banks of ``recon_ahb``. A gate's
enable is the unit's ``start | busy`` or the synchronised reset, so every gated flop
sees its synchronous reset. On the ungated trunk are the gate enables, the port valid
and ready flops, the synchronisers and ``recon_seq``. The port data registers load
only with their own valid. Each SRAM's ``ce`` is low while it is idle.

``rst_n`` and ``hresetn`` assert asynchronously and are synchronised by two flops in
their own domain. Every other flop that takes a reset uses the synchronised reset
synchronously, since ASAP7 has no scan flop with an asynchronous reset. In release
1.1 the ``hclk`` side of the two event toggles (their synchronisers and the flops
``frame_toggle_late_q``, ``frame_toggle_ref_q``, ``error_toggle_late_q`` and
``error_toggle_ref_q``) takes no reset, so that it follows the core's toggles
through a fabric reset. The core's reset clears the toggles themselves.
"Eidsvoll-RECON interface", section Resets, says what each reset does alone.

Crossings
---------

Signals between ``hclk`` and ``clk`` cross in four ways:

1. Levels (``CTRL.enable``, the core's reset state): a two-flop synchroniser. In
   release 1.1 the core's enable is the synchronised ``CTRL.enable`` AND
   ``u_ahb.u_core.attr_valid_q``, a flop that the core's reset clears and that
   sets when the core takes ``AXI_ATTR``. The enable opens only the entropy port.
2. Register reads of the core domain, the soft reset and ``AXI_ATTR``: a request and
   an acknowledge, each through a two-flop synchroniser, with the data held stable
   while the request is up. The attribute hold register ``u_ahb.attr_hold_q`` takes
   no reset. It loads only while no attribute request is up, the acknowledge is
   down and the fabric sees the core out of reset, and ``hresetn`` sets that view
   to "in reset" until the 4th rising edge of ``hclk`` after ``hresetn`` rises. A
   request that ``hresetn`` cuts therefore leaves the held value stable until the
   core has taken it or has seen the request fall. In releases 1.6 and 1.7 the
   core's read word ``u_ahb.u_core.read_data_q`` takes no reset and loads only
   when the core answers a request, so a core reset does not change it while the
   fabric side may still take it on an acknowledge seen before the reset; after
   a core reset the core answers only a request that rises once its reset
   indication has ended (``read_armed_q``). The RTL checks both
   (``read_word_held``, ``read_ack_fresh`` in ``recon_ahb``).
3. Interrupt events: a toggle through a two-flop synchroniser. The ``hclk`` side loads
   its toggle reference without an event while the core is in reset. In release 1.0
   ``hresetn`` resets the ``hclk`` side to 0. In release 1.1 it does not. Two events
   of one kind less than one ``hclk`` cycle apart can flip the toggle twice between
   two samples, and then neither is recorded ("Eidsvoll-RECON interface", section
   Interrupts). In release 1.3 the error toggle's reference returns to the core
   through a two-flop synchroniser (``u_ahb.u_core.u_sync_error_ack``), and the
   core flips the error toggle only once the reference equals it, so error events
   are never lost.
4. The asynchronous resets: synchronisers with asynchronous assertion. The
   AHB-Lite transfer state (``u_ahb.state_q``, ``ready_q``, ``read_req_q``) takes
   ``hresetn`` at the pin, so that a transfer in the first cycle after it rises
   is caught. In releases 1.6 and 1.7 ``hresetn`` rises synchronously to ``hclk``
   ("Eidsvoll-RECON interface", section Resets), and ``flow/recon.hresetn.sdc``
   has the constraints time it into those three flops for setup and hold on
   ``hclk``, with the AHB-Lite inputs' budget; the crossing bound stays only on
   the synchroniser. In releases 1.0 to 1.5 the bound and a false hold path
   cover every path from ``hresetn``.

``hclk`` may run at 2.000 ns or any longer period: levels and handshakes work at
any ratio of the clocks, and only the frame toggle of item 3 depends on it.

Every crossing path and asynchronous input is bounded by ``set_max_delay
-ignore_clock_latency`` of 1.000 ns, with ``set_false_path -hold``. There are no clock
groups, since a group would remove those bounds.

Scan
----

Every flop but the synchronisers' first stages and the two reset synchronisers becomes
a scan flop (``SDFH``, QN only, so chains invert) after the floorplan. The four flops
of the reset synchronisers have an asynchronous reset, and ASAP7 has no scan flop
with one, so they stay off the chains. ``scan_mode`` holds their outputs inactive.
Sixteen chains on ``scan_in[15:0]`` and ``scan_out[15:0]`` are stitched by placement after
the first global placement, with lengths within 5% of each other. After the clock tree
is built, each chain is ordered again leaf by leaf (``flow/scan_restitch.tcl``), so that
few links join flops on two clock leaves. ``hclk`` flops head the chains that hold
them, and a lockup latch (``DLLx1``) stands where a chain passes from ``hclk`` to ``clk``
flops. No chain ends on a synchroniser's first stage. On run 19 the chains hold 1,263
to 1,264 flops (spread 0.08%), and the 98 ``hclk`` flops head chains 4 and 5.
Release 1.1 adds one flop to chain 4 (section Release 1.1 engineering change).
``scan_en`` is the clock gates' test enable and gets a buffer tree. ``scan_mode`` holds the synchronised resets inactive and is static in test.
In shift mode both clocks run at 100 MHz.

Floorplan
---------

The outline is a 2.5 : 1 rectangle, wide in x. Reference data enter on the west
edge and pixels leave on the east edge. Utilisation is (standard cells as placed
with taps, without fill and decap, plus macros) over the core area, 52%. The
project's check ``utilisation`` accepts 52% +- 2 points (``checks/utilisation.tcl``).
The macros take 24,104 um2.

The outline was fixed at RTL freeze (commit 22e70d0) from run 14's routed layout,
and the floorplan takes it as given; it no longer sizes the core from the netlist:

1. Run 14's routed layout holds 40,594 um2 of standard cells, taps and macros. At
   52% that asks for a core of 78,066 um2.
2. A 2.16 um ring on each side and a 2.5 : 1 die give about 449.3 x 179.7 um
   (80,765 um2). The limits bound the die to 80,800 um2 and its aspect (width over
   height) to 2.475 to 2.525.
3. The core's height is a multiple of 2.16 um (the least common multiple of the
   0.27 um row and the 0.048 um M4 pitch), so macros on either edge keep their pins
   on tracks: 81 x 2.16 = 174.96 um. The die is then 179.28 um high.
4. 2.5 x 179.28 um is 448.2 um. The core's width is a multiple of the 0.432 um
   M4 and M5 grid: 1,028 x 0.432 = 444.096 um, a die 448.416 um wide.
5. Die 448.416 x 179.28 um: 80,392 um2 and 2.501 : 1. Core 444.096 x 174.96 um:
   77,699 um2, in which run 14's 40,594 um2 would stand at 52.2%.

The floorplan script stops if the die leaves the area or aspect bounds.

The table gives run 19's layout (picture ``doc/layout.png``). Macro edges are read
from run 19's DEF. Unit extents are the 10th to 90th percentile of each unit's cells
in the picture (design review, R2 and R9).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - region
     - contents
   * - west, x 2.2 to 96.8 um
     - luma windows ``u_rw_y0``, ``u_rw_y1`` as a facing pair on the south edge,
       chroma windows ``u_rw_c0``, ``u_rw_c1`` on the north edge, with
       ``recon_mc``, ``recon_refetch`` and the two receiving ports in the band
       between; entropy and AXI4 pins on the west edge
   * - north, x 102.4 to 151.1 um
     - ``u_cb0`` (x 102.4 to 119.1 um) and ``u_cb1`` (x 134.4 to 151.1 um) on the
       north edge, ``recon_ingress`` below them, ``recon_ahb`` and ``recon_seq``
       east of ``u_cb1`` under the AHB-Lite pins
   * - centre band
     - ``recon_rec``, x 149 to 266 um
   * - north, x 200.0 to 233.3 um
     - ``u_mbb_r``, left of the die's centre (224.2 um), above the pair (YF2, YF3)
       and beside ``recon_rec``, which writes it; ``recon_lf`` reads it
   * - north, east of ``u_mbb_r``
     - ``recon_dq`` (x 236 to 256 um) and ``recon_itx`` (x 251 to 319 um), right
       of the die's centre
   * - south, x 102.4 to 346.3 um
     - the ten line stores flush with the south edge in five facing pairs: (YI,
       CI) under ``recon_ingress`` and ``recon_rec``; (YF0, YF1), (YF2, YF3) and
       (CF0, CF1) under ``recon_rec``, ``recon_mc`` and ``recon_itx``; (CF2, CF3)
       at the west end of ``recon_lf``
   * - east, x 318 to 404 um
     - ``recon_lf``, from the south edge up to ``u_mbb_f``
   * - north-east
     - ``u_mbb_f`` (x 413.0 to 446.2 um); below it, a 30 um wide region on the east
       edge holds ``recon_egress`` beside the pixel pins, so that ``u_mbb_f``'s
       read data and the pixel link stay short
   * - north edge
     - AHB-Lite pins at x 144.3 to 218.2 um, ``rst_n`` and ``clk`` at 221.24 and
       221.34 um, scan pins at x 230.3 to 304.2 um

In S1 the data turn back: the coefficients run east from ``u_cb0`` and ``u_cb1`` to
``recon_itx``, 138.6 um for ``u_cb0``'s read data (bus plan, run 19), and the
residues return to ``recon_rec``.

Macro pins lie on one M4 edge and escape sideways into the channel between two
facing macros. The floorplan sized the channels for all their pins on M5 and M7 at
36 tracks per um (36.46 at the exact pitches, 0.048 and 0.064 um): 534 line-store
pins need 14.8 um and 1,042 reference-window pins 28.9 um (28.6 um at the exact
pitches). The floorplan script asks for 15.0 and 28.0 um, and the 0.432 um grid
puts run 19's channels at 15.25 and 28.09 um (run 19 DEF). In 28.09 um, M5 and M7
give 585 and 438 tracks, 1,023 for 1,042 pins, before any strap. The M7 straps
(0.544 um, one ``VSS`` and one ``VDD`` every 10.8 um) stand three pairs in each
window channel and two pairs in the line-store channels (YI, CI), (YF2, YF3) and
(CF2, CF3); a strap takes about 9 M7 tracks (estimate), so 54 and 36 tracks. The M5
straps every 5.4 um take more. The rule's M5 and M7 therefore do not hold all the
pins of those channels. Run 19 routed them with 0 router and 0 DRC markers (its
whole sign-off run): its DEF has vertical wires of these nets on M3 in the channels
and on M5 and M7 over the macros, whose LEF obstructs M1 to M4 only. The ECO's
routing (run 28) ends with 0 detailed-routing violations.

The north-edge pins stand, in x, over ``u_cb1`` (AHB-Lite pins up to x 147 um) and
``u_mbb_r`` (AHB-Lite pins from x 197 um, ``clk``, ``rst_n`` and scan pins up to x
233.3 um). The macros reach the core's north edge, so the pin nets leave through
the 2.16 um ring and the gaps between the macros. In run 19's DEF one net of a
north-edge pin crosses macros: the constant-0 net that drives ``ahb_hresp`` and,
on the west edge, ``axi_arsize[1]`` and ``axi_arburst[1]``, over ``u_rw_c0`` and
``u_rw_c1`` on M5 and M6 and over ``u_mbb_r`` on M6 and M7. It never switches. The
plan sets no layer for pin nets over macros. The ``clk`` net runs from its pin
43.1 um west on M6 in the ring to x 178.2 um, then 32.1 um south on M7, between
``u_cb1`` and ``u_mbb_r``, to the root buffer ``clkbuf_0_clk`` at (178.0, 147.1) um.
The eight unit clock gates stand beside it, at x 181.4 to 195.3 um and y 147.2 to
148.8 um (cell origins, run 19 DEF).

The floorplan script places every macro by query from these rules. The run record
"Floorplan on the fixed outline (runs 15 and 16)" compares the outline with run 14's.
Run 19 places 103,407 cells (taps apart) on it at 51.3% utilisation.

Power
-----

The standard cells take their supply from M1 and M2 rails, tied by straps up to M7.
The block's supply pins are its M7 straps. The chip grid on M8 and M9 feeds the block
where its M8 straps cross the block's M7 straps, and IR analysis uses those crossings
as its sources (``signoff/recon.power.toml``, generated from the grid). For IR analysis
each 256x128 or 64x256 macro takes 4 mW and each 128x64 macro 2 mW.

The requirements hold the static drop to 3% per rail and share the limit out
between the levels of a hierarchy, since their drops add. The block takes 1.5% per
rail, from the M8 crossings to the cells, and the chip 1.5%, up to the crossings
("Eidsvoll-RECON integration notes", section Power). Run 19's drop is 1.41% (9.89
mV at TT, sign-off's IR check), within the block's share. Sign-off's limit file
(``signoff/recon.limits.toml``) holds the block to the whole 3%, so the 1.5% share
is checked by reading each run's figure.

Constraints
-----------

Two modes are timed: ``func`` (both clocks at speed, ``flow/recon.func.sdc``) and
``shift`` (both clocks from the tester at 10 ns, ``flow/recon.shift.sdc``), each with
``flow/recon.crossings.sdc``. Cells and wires are derated 5%, early and late.

The SRAMs have a typical timing view only, read at every corner. Each mode file
derates their arcs by the Tcl variable ``sram_derate_pct``, early and late, at every
corner, on the three fakeram cells and so on every SRAM instance:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - release
     - SRAM derate
     - set by
   * - 1.0 and 1.1
     - 10%
     - the mode files' default
   * - 1.2
     - 45%, and the SRAMs' setup checks 45% (``-cell_check -late``)
     - ``flow/recon.margin.sdc``, read ahead of each mode file

The 45% comes from the kit's own cells. At the middle of their delay tables the RVT
cells slow from TT to SS by a median of 1.39 (inverters and buffers), 1.44 (simple
gates) and 1.45 (AND-OR gates), and run 19's ``clk`` insertion delay by 1.36. The
SRAM arcs take the largest, 1.45. A read of 218 ps at TT then takes 316 ps at SS.
The same figure serves the early side, 0.55, which lies below the cells' TT-to-FF
spread (a median of 0.71 to 0.76), so hold at FF is judged with a faster SRAM than
the cells suggest. The setup times at the SRAM pins take the same derate, so a
write must arrive 45% of the view's setup time earlier as well. The hold times at
the SRAM pins keep the view's values: an early derate below 1 would shorten them,
which sign-off refuses as a derate that helps (run 35's first whole sign-off
failed its ``sdc`` check on that), and the limits give no figure above 1 for them.

What the figure does not cover:

1. The kit's SRAM-threshold (SRAM) cells slow by a median of 1.43 to 1.50. A read
   that followed them would take up to 11 ps more than the 45% allows.
2. The view is a typical one. No derate turns it into a slow view: a read whose
   delay depends on its load or input slew in another way at SS is not modelled.
3. The derate is one figure for every arc of the macro. Clock-to-output, setup and
   hold of a real memory do not scale alike.

Long buses
----------

This section gives releases 1.0 and 1.1. Release 1.2 holds every bus of 64 bits
or more by its longest bit ("Eidsvoll-RECON bus plan", section Release 1.2: the
plan by every bit).

Every bus over 64 bits that crosses a third of the outline gets a row in the bus plan
("Eidsvoll-RECON bus plan"): route, layers, pipeline stations, repeaters and its worst
stage slack after routing, measured from the routed database.

The bus plan reads "crosses a third of the outline" by the median bit: a bus
crosses when half its bits span a third of the die's width (149.5 um) or more. By
this reading run 19 holds two buses, ``u_lf.mbbf_wdata`` and ``u_ls_yf0``'s read
data. Ten more buses over 64 bits have bits that run past a third while their median
bit stays under it. The bus plan lists them with these figures but gives them no
route, station or repeater plan (run 19, SS; (e): the path starts or ends at an
SRAM, so the slack is an estimate):

.. list-table::
   :header-rows: 1
   :widths: 36 10 18 18 18

   * - bus
     - bits
     - median span (um)
     - longest bit (um)
     - slack (ps)
   * - ``u_ls_yf1.u_macro/rd_out``
     - 128
     - 120.0
     - 222.0
     - +447.8 (e)
   * - ``u_ls_yf2.u_macro/rd_out``
     - 128
     - 110.3
     - 194.3
     - +312.3 (e)
   * - ``u_ls_yf3.u_macro/rd_out``
     - 128
     - 117.4
     - 176.5
     - +350.7 (e)
   * - ``u_ls_cf0.u_macro/rd_out``
     - 128
     - 117.5
     - 150.7
     - +270.1 (e)
   * - ``u_mbb_r.u_macro/rd_out``
     - 256
     - 122.6
     - 205.6
     - +451.0 (e)
   * - ``u_lf.u_bottom``
     - 256
     - 65.5
     - 169.8
     - +427.6 (e)
   * - ``u_rec.row_blocks``
     - 384
     - 31.3
     - 157.6
     - +393.2 (e)
   * - ``u_rec.recon``
     - 128
     - 73.3
     - 160.7
     - +99.1 (e)
   * - ``u_ingress.frame``
     - 512
     - 40.7
     - 315.3
     - +107.4 (e)
   * - ``u_seq.s1_mb``
     - 570
     - 57.3
     - 219.4
     - +23.7 (e)

A reading by the longest bit would hold these ten as well. That change of the bus
plan is open (design review, R4).

Verification
------------

The Python model in ``model/`` computes every unit's output bit for bit and writes the
bench's vectors, and the bench holds the RTL to them. The bench in ``tb/`` drives the
entropy link, serves AXI4 from a frame-buffer image with 20 cycles of latency, and
checks every pixel beat. Its twelve runs are
``workload``, ``intra``, ``inter``, ``split``, ``filter``, ``stalls``, ``maxwidth``,
``streams``, ``errors``, ``ahb``, ``idle`` and ``reset``. "Eidsvoll-RECON design review"
lists each review finding with the run that closes it.

Release 1.1 engineering change
------------------------------

Release 1.1 mends four faults that release 1.0 shows at its ports (section Known
weaknesses, items 3 to 6). The change is a functional ECO on release 1.0's routed
database. Release 1.0's RTL and scripts stay as they are, so make still rebuilds
release 1.0. The four RTL changes are patches in ``eco/rtl/``, which make applies
to a copy of the RTL in ``build/recon_eco1/`` (``eco/eco1.mk``). Release 1.1 has
its own sign-off configuration, ``signoff/recon_eco1.toml``, with release 1.0's
limits. "Eidsvoll-RECON interface" gives release 1.1's behaviour at the ports and,
in its section Differences from release 1.0, release 1.0's.

Figures marked "run 19" are read from release 1.0's database, DEF, netlist and
scan reports. Figures marked "run 28" come from the flow's own reports of the
ECO's run. Section Sign-off of run 28 gives its sign-off figures.

RTL changes
~~~~~~~~~~~

Each change has a bench case, named in its patch, which fails on release 1.0 and
passes on release 1.1 (run record "Release 1.1 bench cases"). The last column gives
the registers whose next-state function the change alters. They were found by
reading the RTL and are listed in ``eco/changed1.txt``. The netlist derivation
stops unless it finds exactly these changed points (section Deriving the netlist
change), and on run 28 it found them. Synthesis keeps register names, so each
register but the new one has a namesake in release 1.0's netlist.

.. list-table::
   :header-rows: 1
   :widths: 17 33 20 30

   * - patch
     - change
     - case that needs it
     - changed register inputs
   * - ``irq_fabric_reset.patch``
     - ``hresetn`` no longer resets ``u_ahb.u_sync_frame_toggle``,
       ``u_ahb.u_sync_error_toggle``, ``u_ahb.frame_toggle_late_q``,
       ``u_ahb.frame_toggle_ref_q``, ``u_ahb.error_toggle_late_q`` and
       ``u_ahb.error_toggle_ref_q``. They keep following the core's toggles through
       a fabric reset.
     - ``hresetn`` alone after an odd number of frames or errors since the last
       core reset sets ``IRQ_STATUS`` with no event (item 4). Case
       ``fabric_reset`` of run ``ahb``.
     - 8: ``stage1_q`` and ``stage2_q`` of both synchronisers and the four event
       flops
   * - ``attr_core_reset.patch``
     - New flop ``u_ahb.u_core.attr_valid_q``, cleared by the core's reset and set
       when the core takes ``AXI_ATTR``. ``core_enable`` is the synchronised
       ``CTRL.enable`` AND ``attr_valid_q``, and opens only the entropy port.
     - After a core reset with ``CTRL.enable`` kept, the first AXI4 requests can
       carry ``AXI_ATTR`` at 0 (item 5). Case ``attr_reset`` of run ``reset``.
     - 2: ``u_ahb.u_core.attr_valid_q`` (new) and ``u_port_ent.ready_q``
   * - ``bmode_malformed.patch``
     - MB header beat 1 of a B_PRED MB with any 4-bit mode code above 9 is
       malformed, and is handled as every other malformed header.
     - A 4x4 mode code of 10 to 15 passes unreported (item 3). Case ``bmode`` of
       run ``errors``.
     - 31: ``u_ingress.state`` (3 bits), ``u_ingress.error``,
       ``u_ingress.hdr_valid``, ``u_ingress.remaining`` (25 bits, loaded when a
       header completes) and ``u_ingress.expect_half``
   * - ``frame_load_pulse.patch``
     - ``u_ingress.busy`` also covers the cycle after the parser takes a frame
       message's last beat (beat 4), as it covers a header's last beat and a
       malformed beat. ``clk_ingress`` then runs once more, and
       ``u_ingress.frame_load`` falls after one cycle.
     - No entropy beat at the parser in the 2 cycles after beat 4 is taken:
       ``clk_ingress`` stops with ``frame_load`` at 1, and the frame's second MB
       is placed at (0, 0) (item 6). Case ``frame_gap`` of run ``stalls``.
     - 1: ``u_ingress.busy``

That is 42 register inputs, one of them on the new flop. No clock-gate enable,
macro input or output port changes. Only ``frame_load_pulse.patch`` changes
``u_ingress.busy``: a malformed beat 1 of a B_PRED header keeps the parser busy
just as a completed header does, so ``bmode_malformed.patch`` leaves it as it was.

Deriving the netlist change
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No tool computes the patch, so it is derived from a reference netlist:

1. ``make eco1-synth`` synthesises the patched RTL with the script that made
   release 1.0's netlist (``tools/synth.tcl``), with the same libraries and
   constraints. Its netlist, ``build/recon_eco1/synth/recon.v``, is the reference
   and sign-off's ``files.synth`` for release 1.1.
2. ``flow/eco1_patch.py`` reads release 1.0's final netlist and the reference with
   the cells' logic functions from Liberty. Register outputs, macro outputs and
   input ports are the free variables, paired by instance and port name. It
   simulates both netlists on 32,768 patterns: half uniform, a quarter with each
   variable 1 in 1 of 16 patterns and a quarter with each 1 in 15 of 16, so that
   wide ANDs and ORs (a counter's borrow, a decoder) take both values. The odd
   patterns also hold registers of ``eco/care1.txt`` at set values, in three
   shares:

   .. list-table::
      :header-rows: 1
      :widths: 14 22 64

      * - share
        - patterns
        - values held
      * - A
        - 1 mod 4
        - the last beat (beat 4) of a frame message at the parser's input and
          taken, the only case in which the new term of ``u_ingress.busy``
          differs
      * - B
        - 3 mod 4
        - beat 1 of a B_PRED header at the parser's input and taken (state
          HEADER, beat index 1, ``ymode`` 4), which reaches the bmode check;
          uniform patterns reach it once in 262,144
      * - B8
        - 7 mod 8, a part of B
        - also ``header_last`` 1 and ``nz_mask`` 0, the only case in which
          ``u_ingress.state[2]`` changes

   The even patterns hold no care values.
3. Every register input (for a scan flop, its next state with SE at 0), clock-gate
   enable, macro input and output port whose values differ from its namesake's,
   or that has no namesake, is a changed point. The script stops unless the
   changed points are exactly the 42 registers of ``eco/changed1.txt``, the table
   above.
4. For each changed point the script walks the point's cone in the reference
   toward its inputs. At each net it looks for a net of release 1.0's netlist with
   equal values, and connects to it, or with complementary values, and connects
   through an inverter. The walk stops there. Otherwise the script copies the
   net's driving gate, cell for cell in the SLVT flavour, and walks on into its
   inputs. The copy then drives the changed point in place of its old driver.
5. Equal values alone do not make a stop. A net that is 0 or 1 in nearly every
   pattern, such as a wide AND, shares its values with nets of other functions.
   A stop net must therefore take the value 1 in at least 64 and the value 0 in
   at least 64 of the 16,384 even patterns, and the clock domains in its fan-in
   (traced to ``clk``, ``hclk`` and the input ports) must lie within those of the
   reference's net. A first patch without this rule joined ``hclk`` logic of
   ``u_ahb`` into ``u_ingress`` (260 unlisted crossings in sign-off's check).
6. The cones of ``u_ingress.busy``, ``u_ingress.error``, ``u_ingress.state[0]``
   and ``u_ingress.state[2]`` are copied whole, down to registers and ports
   (``eco/whole1.txt``). With stops, sign-off's ``equiv`` found their next states
   different from the reference's, since the two syntheses fill the RTL's free
   values differently and a mixed cone equals neither.
7. Gates left without loads are removed, again until none is left. The script
   lists the removed cells and the added ones in ``patch.txt``, and writes the
   edits for the layout stage as ``edits.tcl``.
8. Sign-off's check ``equiv`` proves the ECO's netlist equal to the reference,
   register by register, and ``rtl`` proves it equal to the patched RTL.

On run 28 the patch adds 441 gates and 1 flop, removes 86 gates and touches 1,073
nets.

On run 19's netlist each of the eight toggle flops of the first change takes its
input from a NOR2 of the data's complement and the fabric reset (for
``u_ahb.u_sync_frame_toggle.stage1_q``, cell ``_137063_``). Since every flop gives
QN only, the patch of run 28 replaces each NOR2 by an inverter from an existing
net (for that flop, ``eco1_inst_7`` from ``_020219_``) and removes the NOR2.

Placement
~~~~~~~~~

``flow/eco1.tcl`` places the change:

1. Every cell of release 1.0's database keeps its place. The ECO locks every
   placed cell before it adds any, as the ECO stage of release 1.0
   (``flow/eco.tcl``) does, releases the lock after legalisation and stops if a
   start cell has moved. On run 28 none moved.
2. Each new gate is placed at the centre of the cells that it drives, or at the
   centre of its inputs when it drives no placed cell yet, over twelve rounds so
   that a copied cone gathers beside the register input it serves, where the
   gates it replaces stood. A first rule, the centre of all connected cells, put
   the OR4 ahead of ``u_port_ent.ready_q`` between the port and ``u_ahb.u_core``
   and missed setup by 52 ps.
3. The new register is placed at its clock and scan neighbour (section The new
   register). It takes no part in the rounds of item 2.
4. Detailed placement then legalises the new cells alone.
5. Removed cells leave their sites to the fill. The patch list's removed cells
   become the ``except`` list of the ``[frozen]`` table below.

The new register
~~~~~~~~~~~~~~~~

``u_ahb.u_core.attr_valid_q`` is an ``SDFHx1_ASAP7_75t_R``, the cell and flavour of
``u_ahb.u_core.attr_ack_q``, with QN only like every scan flop.

1. Its clock pin joins the ungated ``clk`` leaf that clocks
   ``u_ahb.u_core.attr_ack_q``, ``clknet_leaf_31_clk`` on run 19, which has 12
   sinks within about 5 um of (155, 152) um. The tree gains one sink and no cell.
   The flop is placed at ``attr_ack_q``'s location, and legalisation puts it one
   row above it, 0.27 um away (run 28).
2. It joins scan chain 4 right after ``u_ahb.u_core.attr_ack_q``, flop 1,238 of
   chain 4 on run 19, and ahead of ``u_ahb.u_core.quiet_count_q[2]``, which
   ``attr_ack_q`` fed before. Both are ``clk`` flops on that leaf. ``SE`` takes
   ``attr_ack_q``'s scan enable net. The link stays within one leaf, so no
   lockup latch is needed.
3. Chain 4 then holds 1,264 flops, and the chains 1,263 to 1,264 (spread 0.08%, as
   on run 19), 20,215 flops in all. Chain 4 inverted an odd number of times on run
   19 and inverts an even number with the new flop, so nine chains invert an odd
   number of times and seven an even number. These figures are computed from run
   19's chain report, and the project's checks ``scan_chains`` and ``scan_flush``
   measure them on the ECO's DEF.

Routing and repair
~~~~~~~~~~~~~~~~~~

``flow/eco1.tcl`` routes the change, and ``flow/eco1_repair.tcl`` repairs it:

1. Remove the fill, route globally, and open incremental global routing.
2. Apply the patch and the new flop, and legalise the new cells (section
   Placement).
3. Destroy the wires of the nets whose pins changed, and route those nets alone:
   incremental global routing, then detailed routing.
4. Extract the routed wires with the platform's rules and via resistances.
5. Lock every placed cell, and keep release 1.0's cells from resizing
   (``set_dont_touch``), so that the repair adds buffers and resizes only the
   patch's cells.
6. Repair hold in functional mode and in shift mode (``scan_en`` at 1), each with a
   3 ps margin for the new buffers' own wires; then setup; then hold again in
   both modes, since setup repair speeds paths up.
7. Legalise the repair's cells with the placed cells still locked, then release
   the lock, route the nets of new and resized cells incrementally, fill again and
   extract again for the reports.

Run 28 in the flow, SS for setup and FF for hold:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - run 28
   * - worst setup slack before repair
     - -245.3 ps, 214 endpoints failing: the copied cones gather at their loads,
       so the wires to their inputs run long
   * - worst setup slack after repair
     - +6.8 ps
   * - repair
     - 367 setup buffers and 29 hold buffers added, 6 new cells resized
   * - worst hold slack after repair
     - +7.1 ps
   * - detailed-routing violations
     - 0
   * - start cells moved
     - 0

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

``signoff/recon_eco1.toml`` includes release 1.0's limits and power sources, and
the ``[frozen]`` table and goals of ``signoff/recon_eco1.frozen.toml``.
``flow/eco1_frozen.py`` generates that file from the patch list, and ``make
check-eco1-frozen`` fails when it differs from the patch. The goals are set from
the patch alone, before the sign-off run:

.. list-table::
   :header-rows: 1
   :widths: 18 38 44

   * - key
     - value
     - reason
   * - ``start``
     - ``build/recon/recon.def``
     - the DEF of release 1.0's routed database (``build/recon/8_eco.odb``),
       which the ECO changes. Sign-off's reader does not open the flow's
       database: a logic run of the ECO's configuration with the ``.odb`` stopped
       because the database's schema revision (0.139) is newer than the
       reader's (0.129).
   * - ``keep``
     - ``ports``, ``pins``, ``pin_order``, ``outline``
     - the change adds no port and moves no pin, so the LEF's pins and outline
       stay as the chip integrates them
   * - ``keep``
     - ``placement``
     - no cell of release 1.0 moves
   * - ``keep``
     - ``clock_tree``
     - the tree keeps its cells and places
   * - ``except``
     - the 86 removed cells, by the names of the patch list
     - the change left each cell without loads, and removing it is what
       ``placement`` would otherwise fail on
   * - ``except``
     - ``u_ahb.u_core.attr_valid_q``
     - the new flop is a new sink of ``clknet_leaf_31_clk``, which
       ``clock_tree`` would otherwise fail on
   * - goal ``cells_moved``
     - max 0
     - every start cell keeps its place
   * - goal ``cells_resized``
     - max 0
     - the repair may not touch a start cell
   * - goal ``cells_removed``
     - max 86
     - the cells that the patch removes
   * - goal ``cells_added``
     - max 884
     - twice the 442 cells that the patch adds (441 gates and the flop): the
       repair may add at most as many buffers again
   * - goal ``nets_rerouted``
     - max 2,146
     - twice the 1,073 nets that the patch touches

``logic``, ``netlist`` and ``base_layers`` are not kept, since the change alters
logic and adds cells.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - path
     - structure
   * - ``u_ahb.u_core.attr_valid_q`` to ``u_port_ent.ready_q``
     - ``clk`` to ``clk``, one cycle. ``attr_valid_q`` and the synchronised
       ``CTRL.enable`` meet in one gate ahead of ``ready_q``.
       ``u_sync_enable.stage2_q`` lies 72 um (Manhattan) from ``ready_q`` on run
       19, and ``attr_valid_q`` stands beside ``attr_ack_q``.
   * - the toggle synchronisers and event flops in ``hclk``
     - two synchroniser flops, then ``*_late_q`` and ``*_ref_q``, as in release
       1.0. On run 28 each input lost its NOR2 with the reset and took an
       inverter instead. The crossing keeps its 1.000 ns bound and its depth. The
       shorter paths between the stages are hold paths in ``hclk``.
   * - the bmode check
     - sixteen 4-bit compares with 9, ORed and gated by beat index 1 and ``ymode``
       4, into ``malformed`` and from there into ``u_ingress``'s state, error,
       ``hdr_valid``, ``remaining`` and ``expect_half`` flops. By the RTL its
       depth is about that of the beat-0 checks, such as the 25-bit ``nz_mask``
       test.
   * - ``u_ingress.busy``
     - one more term, the input of ``frame_load`` (state FRAME, beat taken, not
       malformed, beat index 4), ORed into ``busy``'s input.

Run 28's whole sign-off bounds every path above: setup at SS is +12.3 ps at worst
(``func``, the coefficient buffer's read into ``u_itx``, a path the ECO did not
change) and hold at FF +7.1 ps at worst (``u_mc``), in both modes (run record
"Whole sign-off on run 28, release 1.1"). The crossings check passes with the
synchronisers as listed.

Sign-off of run 28
~~~~~~~~~~~~~~~~~~

1. Run 28's whole sign-off passed with 31 checks: 838 cells added, 86 removed, 0
   moved and 0 resized, 1,837 nets rerouted, within the goals; IR drop 1.41%;
   chains of 1,263 to 1,264 flops on the ECO's DEF (run record "Whole sign-off on
   run 28, release 1.1").
2. The bench cases ran on the RTL and, in sign-off's gate-level check, on the
   synthesized and final netlists of run 28 (24 of 24 runs). Sign-off's fault check
   planted all four faults and saw each fail its bench run (4 of 4).

Release 1.2 layout
------------------

Release 1.2 is release 1.1's function on a new layout. The RTL is release 1.1's
patched copy (``eco/design.json``), synthesised as for release 1.1. The outline,
pins, pin order and register map are release 1.1's. The SRAMs are derated 45%
(section Constraints). The layout is built by ``make margin`` in
``build/recon_margin``, with release 1.0's flow and four additions: the floorplan
plan ``margin``, regions for the coefficient path, early clocks for the coefficient
buffers, and spare cells.

Release 1.1 at 45%
~~~~~~~~~~~~~~~~~~

Run 30 timed run 28's routed layout with release 1.2's constraints (``signoff run
signoff/recon_margin.toml --only slack``). Setup fails at SS only: 32 of 43,218
endpoints, worst -64 ps, -913.9 ps in all. TT and FF pass, and hold passes at every
corner (+7.1 ps at FF). ``flow/sram_slack.tcl`` on sign-off's parasitics sorts the
failing endpoints by class (it counts one endpoint more, -943.8 ps in all, since it
reads the kit's Liberty where sign-off reads its own copy):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - class
     - endpoints
     - worst (ps)
     - total (ps)
   * - from an SRAM
     - 33
     - -64.9
     - -943.8
   * - into an SRAM
     - 0
     -
     -
   * - the rest
     - 0
     -
     -

Every failing endpoint is a ``u_itx.low_b`` flop read from ``u_cb0`` or ``u_cb1``.
Every other SRAM read keeps at least +193.7 ps (``u_ls_cf0``) and every write at least
+112.2 ps (``u_mbb_f``'s ``ce_in`` from ``u_ingress.frame``). The writes into the
coefficient buffers keep +176.6 ps (``u_cb0``) and +186.6 ps (``u_cb1``). At FF every
SRAM read keeps at least +92.8 ps of hold and every write +25.8 ps.

The worst path (run 30, SS) starts at ``u_cb0``'s clock pin, which the tree reaches
at 363 ps. The read takes 316 ps. The read data then cross 150 um to ``u_itx``,
whose select and a chain of 10 full adders take 639 ps, and reach ``u_itx.low_b[46]``,
whose clock arrives at 309 ps. So the path loses 54 ps to clock skew, late launch
against early capture, and the wire is the one part that the floorplan can shorten.

Floorplan of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

The plan ``margin`` (``FLOORPLAN_PLAN=margin``) changes five things against release
1.1 and keeps the rest:

1. ``u_cb0`` and ``u_cb1`` move 22 um east, to x 124.2 to 140.9 um and 156.4 to
   173.1 um, on the north edge as before. Their shared pin channel (x 140.9 to
   156.4 um) then opens between the ingress, which writes them, and the inverse
   transform, which reads them. No other macro moves: the line stores, the reference
   windows and the two MB buffers keep the paths of the table above, which hold
   more than +100 ps.
2. Two regions hold the coefficient path. ``ingress_region`` (x 97.8 to 132.8 um,
   y 110.1 to 177.1 um) holds ``recon_ingress``. ``itx_region`` (x 132.8 to
   180.3 um, y 88.2 to 177.1 um, and x 180.3 to 198.0 um, y 88.2 to 146.1 um)
   holds ``recon_itx`` and ``recon_dq``. The split lies at the middle of ``u_cb0``,
   so that the channel's mouth belongs to the reader, whose path is the longer,
   while the writer stands west of it. The itx region goes round
   the clock gates' fence. The global placer keeps other cells out of a region, so
   each region holds its units whole: the flops by name, and the gates by the units
   of their neighbours on nets of up to 32 pins (``flow/unit_of.tcl``). The regions
   are sized for the run 28 cell area plus 15% at a density of 0.44 and 0.47.
3. The clock pins of ``u_cb0`` and ``u_cb1`` get a clock buffer of their own
   beside the channel, fed from the net up their branch of the tree whose
   arrival lies nearest 100 ps before the leaf, with the pin's slew within 50 ps
   (``flow/cts_margin.tcl``). The advance is taken at SS and must lie between
   40 and 150 ps, or the stage stops: at least the read's miss on run 30 less
   what the floorplan can give, at most the writes' slack less their longer
   wires (design review S1 to S3). On run 36 the advance is 110.3 ps for
   ``u_cb0`` and 97.6 ps for ``u_cb1``, and the writes keep +172.7 and +223.8 ps
   at SS with 45%, since the floorplan shortened their wires more than the
   advance took (flow extraction).
4. The pins are release 1.1's, copied shape for shape from its outline-and-pins
   view (``flow/pins_copy.tcl``, ``views/eco1/recon_pins.def``).
5. An ungated flop on a port path that the tree clocks more than 25 ps after
   the mean of those flops gets a clock buffer of its own in the same way,
   brought to the mean: sign-off holds them within 50 ps at each corner. On run
   34, ``pix_ready_q`` stood 53.7 ps late at SS. Run 36 gives one such buffer,
   to ``pix_ready_q``.

The moves displace ``recon_rec``, ``recon_seq`` and ``recon_ahb`` from x 146 to
200 um: ``recon_rec`` moves east beside ``u_mbb_r``, which it writes, and towards
the loop filter, which reads ``u_mbb_r``. Its reads of ``u_ls_yi`` and ``u_ls_ci``
(x 102 to 151 um) grow longer: they keep +351.8 and +392.1 ps at SS with 45% on
run 36, against +437.2 and +478.7 ps on run 28.

Sign-off configuration of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/recon_margin.toml`` includes the locked limits
``signoff/recon_margin.limits.toml`` (release 1.0's with the 45% derate), the feed
points ``signoff/recon.power.toml`` (the same grid), ``signoff/recon_margin.frozen.toml``,
``signoff/recon_margin.views.toml`` and release 1.1's faults
(``signoff/recon_eco1.faults.toml``). It names ``eco/design.json`` as its design and
release 1.1's synthesised netlist as ``files.synth``; each mode reads
``flow/recon.margin.sdc`` first. The ``[frozen]`` table keeps ports, pins, pin order
and outline against release 1.1's outline-and-pins view, ``views/eco1/recon_pins.def``,
which ``make check-eco1-pins`` holds equal to run 28's layout; placement and clock
tree are new by design and not kept. ``[[rebuilt]]`` holds ``views/margin/`` equal
to what ``make margin-views`` builds. ``-D layout=build/recon_eco1`` times release
1.1's layout with release 1.2's constraints, as run 30 did.

The coefficient read on run 36
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst coefficient read of run 36's sign-off, ``u_cb1``'s read data into
``u_itx.high_b[10]``, keeps +28.4 ps at SS with 45% (run 30: ``u_cb0`` into
``u_itx.low_b[46]``, -64.0 ps):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - part, SS
     - run 30 (ps)
     - run 36 (ps)
   * - launch clock at the buffer's pin
     - 363.2
     - 346.6
   * - read, 1.45 times the view
     - 316.1
     - 316.1
   * - wire and logic to the flop (select, 10 full adders)
     - 638.8
     - 622.8
   * - capture clock at the flop, early
     - 308.9
     - 356.3
   * - uncertainty, reconvergence pessimism, setup
     - -54.8
     - -42.4
   * - slack
     - -64.0
     - +28.4

The buffer's own clock took 16.6 ps off the launch, and the capture clock,
behind ``u_itx``'s gate, came 47.4 ps later: a skew of 54.3 ps against the read
became 9.7 ps for it. The read data run 70.4 um (``u_cb0``) and 68.5 um
(``u_cb1``) at most on run 36, against 154.4 and 139.1 um on run 28, and the wire
and logic took 16.0 ps less.

Spare cells
~~~~~~~~~~~

Release 1.2 carries spare cells for later metal-only changes: a planned mix of
gates and flops, about 1% of the cells, spread over the datapath, inputs tied
(``flow/spares.tcl``). The utilisation check counts them, and "Eidsvoll-RECON
integration notes" lists them.

Release 1.3 metal-only change
-----------------------------

Release 1.3 mends two faults of the fabric interface that every earlier release
has: a fabric reset or a write of ``AXI_ATTR`` could change ``arid`` while bursts
were outstanding (design review finding R1, Known weaknesses 14 and 15), and two
error events close together could lose the error interrupt (Known weakness 16).
"Eidsvoll-RECON interface" gives the mended behaviour (sections AXI4 read port,
Registers, Interrupts, Resets and Differences from release 1.2). Release 1.2's
base layers stand as taped out: the change is made in metal and via layers only,
on run 36's routed database, with release 1.2's spare cells (section Spare
cells). ``make eco2`` rebuilds run 36 (``make margin``) and then applies the
change (``flow/eco2.tcl``) and times it (``flow/eco2_finish.tcl``).

RTL changes of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

Two patches in ``eco/eco2/rtl`` act on release 1.1's patched RTL, which release
1.2 laid out:

1. ``1_attr_idle.patch``: ``u_refetch`` gives ``idle``, its burst count
   ``outstanding`` at 0. The count runs from a burst's entry into the fetch's
   two-request address queue to its beat with ``axi_rlast``, so it covers the
   queue, the AR register and the slave. The core answers an attribute request
   only in a cycle with ``idle`` at 1, or once it has answered:
   ``attr_req_take = attr_req_sync & (fetch_idle | attr_ack_q)`` stands where
   ``attr_req_sync`` stood. With the queue empty no request can enter the AR
   register at the edge at which ``attr_q`` changes, so every burst outstanding
   carries one ``arid``.
2. ``2_error_flow.patch``: the fabric side's reference ``u_ahb.error_toggle_ref_q``
   returns to the core through ``u_ahb.u_core.u_sync_error_ack``. The core flips
   ``error_toggle_q`` on an error event only when the toggle equals the
   synchronised reference; otherwise the event waits in ``error_pend_q``, and the
   events that wait together flip the toggle once. The synchroniser has no reset,
   as the fabric's toggle synchronisers have none: after a core reset it still
   gives the fabric's true reference, which a reset to 0 would hide until the
   reference had returned to 0.

Release 1.3's bench cases are patches in ``eco/eco2/tb``, and its design file is
``eco/eco2/design.json`` (run record "Release 1.3 bench cases").

The mend shaped to the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of release 1.2's 100 spare clusters holds two NAND2x1, two NOR2x1, one INVx1,
one BUFx2, one AOI22x1, one OAI22x1, one XOR2x1 and one scan flop SDFHx1, which
has no reset and only a QN output. The two mends are written to need few flops
and only these gate kinds:

1. The attribute mend needs no flop. The fetch's burst count exists; a NAND2
   beside it decodes a count above 0 from the AND4 that synthesis already built
   for its low four bits, and one AOI22 beside the register file's core side
   gives ``attr_req_take`` from the QN outputs of the request synchroniser and
   of ``attr_ack_q``.
2. The error mend keeps the existing toggle and fabric side, and adds three flops
   (two synchroniser stages and ``error_pend_q``) and six gates. Two other forms
   were weighed and not taken. One toggle a kind of error needs five new flops
   (a core toggle, two synchroniser stages, and the fabric's late and reference
   flops) and still loses two events of one kind on either side of a soft reset
   when ``hclk`` is slow. A four-phase request and acknowledge needs as many flops
   as the chosen form and a second change on the fabric side.

The change takes 13 of the 1,000 spare cells and no cell of the base layers.

Gates on spare cells
~~~~~~~~~~~~~~~~~~~~

``flow/eco2.tcl`` finds every net from the registers and pins that the RTL
names, takes the free spare of each kind nearest to its target from the
committed list ``views/margin/recon_spares.csv``, renames it, and moves its pins
from the cluster's tie net to the nets below. It proves that no cell changed its
master, place or orientation. Run 39 placed them so (places in um):

.. list-table::
   :header-rows: 1
   :widths: 30 40 16 14

   * - instance
     - function
     - spare (cluster)
     - place
   * - ``eco2_fetch_busy``
     - NAND2 of the AND4 of ``outstanding[3:0]``'s QN and ``outstanding[4]``'s QN:
       ``idle`` at 0
     - ``spare_47_nand2_0`` (47)
     - 67.3, 116.1
   * - ``eco2_fetch_busy_1``, ``eco2_fetch_busy_2``
     - BUFx2 repeaters on the 230 um wire to the core side
     - ``spare_67_buf``, ``spare_70_buf``
     - 124.0, 133.4; 179.5, 132.8
   * - ``eco2_attr_req_take``
     - AOI22 of the request synchroniser's QN (twice), the busy wire and
       ``attr_ack_q``'s QN; takes the loads of the old ``attr_req_sync`` inverter
     - ``spare_85_aoi22`` (85)
     - 253.6, 150.9
   * - ``u_ahb.u_core.u_sync_error_ack.stage1_q``
     - first stage, D from ``error_toggle_ref_q``'s inverter
     - ``spare_85_flop`` (85)
     - 255.4, 150.9
   * - ``eco2_error_ack_stage1``
     - INV between the stages
     - ``spare_85_inv`` (85)
     - 253.3, 150.9
   * - ``u_ahb.u_core.u_sync_error_ack.stage2_q``
     - second stage
     - ``spare_94_flop`` (94)
     - 273.8, 168.8
   * - ``eco2_error_caught_up_n``
     - XOR2 of the toggle's QN and stage 2's QN: not caught up
     - ``spare_85_xor2`` (85)
     - 254.7, 150.9
   * - ``u_ahb.u_core.error_pend_q``
     - the waiting event
     - ``spare_72_flop`` (72)
     - 255.9, 133.1
   * - ``eco2_error_fire``
     - AOI22 of ``u_seq.error_event_q``'s QN, ``error_pend_q``'s QN and not
       caught up (twice)
     - ``spare_94_aoi22`` (94)
     - 272.1, 168.8
   * - ``eco2_error_fire_n``
     - INV of fire
     - ``spare_94_inv`` (94)
     - 271.7, 168.8
   * - ``eco2_error_pend_hold``
     - NAND2 of the core reset's inverse and not caught up
     - ``spare_85_nand2_0`` (85)
     - 251.9, 150.9
   * - ``eco2_error_pend_next``
     - AOI22 of pend_hold (twice), the event's QN and ``error_pend_q``'s QN: its D
     - ``spare_72_aoi22`` (72)
     - 254.1, 133.1

The toggle's next-state gate (an AO33 of the core reset's inverse and the event in
both polarities) reads fire and its inverse where it read the event. The
NAND2 alone drove the busy wire with a slew of 519 ps at SS on run 38; the two
repeaters bring it to 164 ps. The three flops are 20 to 44 um from
``error_toggle_q``.

Clocks, resets and scan of the new flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Clock: all three take ``clknet_leaf_54_clk``, the ungated ``clk`` leaf of
   ``error_toggle_q`` and ``attr_ack_q``, their functional neighbours.
2. Reset: ``error_pend_q`` takes the core reset through its D logic, from the net
   that ``error_toggle_q``'s next-state gate reads. The synchroniser's stages take
   none (section RTL changes of release 1.3, item 2).
3. Scan: stage 2 and ``error_pend_q`` join the chain that holds
   ``error_toggle_q``, between it and ``u_ahb.u_core.u_sync_attr_req.stage2_q``,
   through SI and SE in metal; that chain grows by two flops. Stage 1 stays off
   the chains, as every synchroniser's first stage does (section Scan); its SE and
   SI stay on the tie net.
4. Crossing: ``error_toggle_ref_q`` (``hclk``) into stage 1 (``clk``) falls under
   the existing bound for ``u_ahb.u_core.u_sync_*.stage1_q*`` (section Crossings),
   since stage 1 takes the name that the RTL gives it.

Release 1.4 power and area
--------------------------

Release 1.4 is a new layout of release 1.3's design for the same slot, with the
same outline, pins and pin order. It changes no behaviour at the ports or
registers, cycle for cycle. It recovers two costs of release 1.3 (run 39): the
macros' clocks never stop, and hold buffers stand at the SRAM inputs. This
section is the plan, written before the change; section Release 1.4 layout
gives what the layout reached. ``make lowpower`` builds it.

Power of release 1.3 by group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check of run 39 (``signoff run signoff/recon_eco2.toml
--record``) gives 154.0 mW at TT on the workload's activity. Its
``power/instances.tsv`` gives each instance; the groups below are summed from it.
Sign-off adds the requirements' allowance for IR analysis (4 mW for each
256x128 or 64x256 macro, 2 mW for each 128x64 macro, 68.0 mW in all) to every
macro, whatever its activity.

======================================  =========  ==========  ======================
group                                   instances  power, mW   share of 154.0 mW
======================================  =========  ==========  ======================
macros, allowance for IR analysis       18         68.00       44.2%
macros, Liberty view                    18         51.41       33.4%
registers and latches                   20,331     17.67       11.5%
clock buffers                           2,129      8.97        5.8%
combinational cells                     76,380     7.20        4.7%
hold buffers (``hold<N>``)              6,061      0.62        0.4%
clock gates                             29         0.11        0.1%
tie cells, taps and fill                185,752    0.00        0.0%
total                                              153.98
======================================  =========  ==========  ======================

Of the macros' 51.41 mW, 48.45 mW is internal power, 0.64 mW switching and 2.32
mW leakage. The registers' 17.67 mW is mostly their clock pins' internal power
(16.49 mW internal). The clock network is the clock buffers and gates, 9.08 mW
(sign-off's ``clock_power_mw``), and the registers' clock pins.

The macro figure rests on the kit's SRAM view. The view charges its clock pin's
internal energy at every rising edge of ``clk``, with no condition on ``ce_in``.
Every wrapper of release 1.3 takes the free-running ``clk``, so an idle macro is
charged as a busy one: run 39's idle run gives 50.74 mW in the macros against
50.77 mW on the workload (project check ``idle_power``). A real macro that gates
its clock inside on the chip enable would draw less at idle than this view says,
and so would save less from a gate outside it. The savings below are the view's.

Access duty of the macros
~~~~~~~~~~~~~~~~~~~~~~~~~

A macro's access duty is the share of ``clk`` cycles with its ``ce`` high.
Sign-off's activity of run 39 (``activity/activity.tcl``, the workload run on
the final netlist) gives each ``ce_in``'s duty and toggle rate. The clock duty
of release 1.4's gate is the share of cycles with ``ce`` high in that cycle or
the one before: the duty plus the falling edges of ``ce`` a cycle.

=================================  =============  =============  ==============
macros                             access duty    clock duty     idle run
                                   (workload)     (workload)
=================================  =============  =============  ==============
``u_cb0``, ``u_cb1``               0.266, 0.269   0.297, 0.299   0
``u_rw_y0``, ``u_rw_y1``           0.114, 0.108   0.206, 0.198   0
``u_rw_c0``, ``u_rw_c1``           0.142, 0.134   0.244, 0.232   0
``u_ls_yi``                        0.018          0.031          0
``u_ls_ci``                        0.013          0.025          0
``u_ls_yf0..3``, ``u_ls_cf0..3``   0.013 each     0.025 each     0
``u_mbb_r``, ``u_mbb_f``           0.162, 0.162   0.242, 0.238   0
mean of 18                         0.083          0.123          0
=================================  =============  =============  ==============

The idle column is the bench's ``idle`` run, counted on the RTL by
``tests/duty/duty.sh`` (``make lowpower-duty``) in the run's idle window, 4,999
``clk`` cycles: no macro is accessed, so each gate stays shut. The same script
counts 0.083 and 0.124 as the means of the access and clock duty over the whole
workload window (116,960 cycles) on the RTL, and release 1.4's accesses equal
release 1.3's, count for count, in both runs and for all 18 wrappers.

SRAM clock gating
~~~~~~~~~~~~~~~~~

Each SRAM wrapper (``recon_sram_256x128``, ``recon_sram_64x256``,
``recon_sram_128x64``) gates its macro's clock with the project's clock-gate
wrapper ``recon_icg``, instance ``u_icg``. There is one gate for each macro,
18 in all, and none is shared: each macro has its own ``ce``, and the four
filter stores of one plane, which share an address, are written one at a time.

1. The gate's enable is ``ce | ce_q``, where ``ce_q`` is ``ce`` one ``clk``
   cycle before (a flop in the wrapper, on the free ``clk``). The gate opens for
   each cycle with an access and for the one cycle after it.
2. The cycle after keeps the macro's behaviour at its pins as in release 1.3.
   The macro's view and the project's model make the read data unknown after an
   edge with ``ce_in`` low. With the extra edge the read data go unknown one
   cycle after the last access, exactly as with a free clock, and then hold that
   unknown value while the clock is stopped. So every bench run sees the same
   values at the macro's pins, cycle for cycle, and a design that used stale
   read data would still show unknown pixels. The extra edge costs the
   difference between the access duty and the clock duty above, 0.040 of the
   mean.
3. The gate's test enable is ``scan_en``.

What a macro sees:

1. Scan shift (``scan_en`` 1): the gate is open and the macro takes every edge
   of the tester's clock. Its inputs come from flops that shift, so it may read
   and write, as in release 1.3. No chain passes through a macro.
2. Capture (``scan_mode`` 1, ``scan_en`` 0): the gate opens on the captured
   ``ce | ce_q``, as in functional mode.
3. After each reset: ``rst_n`` and ``CTRL.soft_reset`` clear the units'
   states, so every ``ce`` is low. The gate gives the one edge after the last
   access and then stops. ``hresetn`` resets the fabric side only and leaves
   the core and its macros running. ``ce_q`` has no reset: it is ``ce`` of the
   cycle before from the first edge on.
4. The cycle after its clock was off: the gate's latch is open while ``clk`` is
   low, so a ``ce`` that rises in the cycle before the edge opens the gate for
   that edge. The first access after idle takes the same edge as in release
   1.3.

The enable path to a gate is ``ce``'s path to the macro, through the OR of
``ce`` and ``ce_q``, into the gate's ``ENA``. Its setup is the gate's own
Liberty check, which takes no SRAM derate. Against the ``ce_in`` check at the
macro, the ``ENA`` slack is the ``ce_in`` slack less the gate's delay, the OR's
delay and the gate's setup, plus the 72.5 ps of the derated ``ce_in`` setup.
With the kit's cells at SS that is about 69 ps less than the ``ce_in`` slack. The
plan below does not score the ``ENA`` slack; sign-off's setup check times every
gate's ``ENA`` at SS.

Clock plan of the macros
~~~~~~~~~~~~~~~~~~~~~~~~

The tree clocks each gate like a flop. A macro's clock arrives at the gate's
arrival plus the gate's delay. Each macro's arrival is planned against the
flops that write it and the flops that take its read data. Four slacks bound
it, each the worst over the macro's pins:

1. Hold at the inputs, at SS and FF, against the view's 50 ps made 45% longer:
   72.5 ps (``flow/recon.lowpower.sdc``, an early ``-cell_check`` derate of
   1.45 on the three SRAM masters). An earlier macro clock adds to it.
2. Hold of the read paths at the flops that take the read data, at SS and FF.
   An earlier macro clock takes from it.
3. Setup at the inputs at SS with the 45% derate (the writes). An earlier macro
   clock takes from it.
4. Setup of the read paths at SS with the 45% derate (the reads). An earlier
   macro clock adds to it.

The budget asks 20 ps of hold on both sides, 30 ps on the writes and 20 ps on
the reads. It is a goal: a net up the branch moves a macro's clock by 21 to 71
ps, and a macro whose window is narrower than that step keeps less (section
Release 1.4 layout lists them). The script ``flow/clock_plan.tcl`` places each gate just above or
below its macro at the clock pin's x, then tries the gate's clock pin on its
leaf and on a clock buffer of its own fed from each net up its branch, times
each, and keeps the one whose least margin over the budget is the largest.
Hold repair then mends what is left. The table of each run's plan is
``5_cts.clock_plan.txt`` in the layout's build folder; section Release 1.4
layout gives the plan as laid out.

The tree's deeper delay since run 34
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``clocks`` check gives run 36's clock tree a mean arrival at the
port flops of 363.8 ps at SS. This is the mean of the early and late arrivals,
on sign-off's own extraction. Run 34's "about 303 ps" is the same figure of
run 34's sign-off. Runs 34 and 35 were rebuilt from run 36's power grid with the
flow of their commit, each equal to its ``runs/runs.csv`` row. The rebuilt run 34
gives 306.4 ps at the port flops on its extracted wires, and run 36's flow
gives 365.9 ps. The mean late arrivals at SS at each stage are:

==========================================  ===============  ===============
stage                                       run 36, ps       run 34, ps
==========================================  ===============  ===============
after ``clock_tree_synthesis``              392.2            334.7
after the setup repair of the tree stage    414.8            337.5
``8_eco.odb`` on extracted wires            393.1            330.2
==========================================  ===============  ===============

The cause is in two parts.

1. The tree itself accounts for 58 ps of the difference. Run 36's SRAM hold
   checks were timed without run 35's derate, and this moved timing-driven
   placement a little: the HPWL is 1,104,740 um against 1,105,422 um. On run
   36's placement the tree builder makes a tree with 12 levels and 2,101
   buffers, against 10 levels and 2,013 buffers on run 34's. A swap trial
   (each placement under each constraint file) shows that the placement sets
   the depth. The builder pads every branch to its latest one. In run 36 the
   latest are:

   - the gated subtree of ``u_icg_mc``, whose root buffer was legalised to x
     131.8 um, just west of ``itx_region``, 66 um further from its flops than
     in run 34;
   - the clock pins of ``u_ls_yf0``, ``u_cb1`` and ``u_cb0``, at 438 to 440 ps.

   With ``ingress_region`` and ``itx_region`` lifted for the tree alone, run
   36's placement gives 349.5 to 365.4 ps and run 34's 306.7 to 330.8 ps. The
   35 to 43 ps that remain between the two placements are not traced.
2. The repair after the tree adds 21 ps in run 36 and 0.7 ps in run 34. In run
   36 ``repair_timing -setup`` moved 313 clock buffers, 1,305 um in all; in run
   34 it moved 77, 54 um in all.

Release 1.4 takes the SRAM clock pins off the builder's padding: each macro
sits behind its gate, and the plan sets its arrival. The regions and the
repair's moves of clock buffers stay as in release 1.2. Letting the tree's
buffers stand in the regions gave -54 ps at the latest sink in a trial at the
tree stage; it was not legalised, routed or signed off, and release 1.4 does
not take it (Known weaknesses).

Expected savings
~~~~~~~~~~~~~~~~

======================================  ======================================  ==================
item                                    basis                                   expected
======================================  ======================================  ==================
SRAM clock gating, workload             macros' internal power 48.45 mW scaled  -42 mW
                                        by the clock duty 0.123, if the clock
                                        pin's energy dominates it
SRAM clock gating, idle                 the macros' clocks stop; leakage 2.32   -48 mW
                                        mW stays
hold buffers                            6,061 to 3,030 or fewer                 -0.3 mW, -250 um2
gates, ``ce_q`` flops, own buffers      18 gates, 18 flops, up to 18 BUFx8      +0.3 mW
======================================  ======================================  ==================

Release 1.4's targets, against release 1.3's run 39, are a workload power at TT
of at most 123 mW (20% below 154.0 mW, sign-off's figure), a block idle power
at TT, macros included, of at most 15% of the workload power, at most 3,030
hold buffers, and fewer than 105,402 cells as placed. Workload power is
expected at about 154.0 - 42 = 112 mW. The requirements' idle limit is the
standard cells' ratio: the gates, ``ce_q`` flops and own buffers add about 0.3
mW at idle to the standard cells, so it is expected at about 4.9%, against 3.99%
in release 1.3 and the limit of 15%. The block's idle power, macros included,
is expected at about 72 mW on sign-off's accounting, which adds the 68.0 mW
allowance for IR analysis to every macro whatever its activity: about 64% of
the workload power. No design change moves the allowance. Without it, the
block's idle power is about 4 mW against about 44 mW.

Release 1.4 layout
~~~~~~~~~~~~~~~~~~

Run 55 is release 1.4's layout (``make lowpower``). It keeps release 1.2's
floorplan, regions, spare cells, grid and pins; only the clock tree stage has a
script of its own (``flow/cts_lowpower.tcl``), and global route keeps no extra
hold margin at the SRAM inputs. Its whole sign-off passes (SIGNOFF PASS, 31
checks, ``runs/signoff_run55.rst``). Runs 41 to 54 found what the plan did not
foresee (run record "Release 1.4 layout"):

1. The gates stand just above or below their macros at the clock pin's x. Beside
   the pin's own edge, the legaliser moved ``u_ls_yf0``'s gate 30 um, since the
   15 um channel between ``u_ls_yf0`` and ``u_ls_yf1`` has no free row (run 42).
2. Each gate drives its macro's 25 fF clock pin alone. The tree builder had put a
   BUFx12f 46 um away on ``u_cb0``'s gated net (112.8 ps of slew, run 41); such
   buffers are removed. The tree builder sizes the gates itself: all 18 are
   ``ICGx8DC_ASAP7_75t_SL`` on run 55.
3. The plan times every candidate net. A forecast from the hold need did not
   hold: a net far up the branch comes with a long wire, whose delay is as large
   at FF as at SS (run 44). Without the read paths' hold in the score, most
   macros went to the root and cost 8,900 hold buffers at the readers (run 45).
4. Placement's setup repair also mends hold with ideal clocks. Against the 72.5
   ps SRAM hold checks it put 610 buffers at SRAM inputs (run 47), which the
   plan makes needless; the tree stage removes them before it plans.
5. Sign-off's ``clocks`` check holds each register on a port path within 50 ps
   of the mean clock arrival over every register of ``clk``, not of the port
   flops alone. On release 1.4's tree 355 of 750 port registers were more than
   50 ps after that mean at SS (run 48). The tree stage now hangs each late port
   register, or the gate of a late port group, on a buffer of its own, and the
   chains' first and last ``clk`` flops (port registers, since ``scan_in`` and
   ``scan_out`` are timed in functional mode) are taken near the mean
   (``flow/scan_restitch.tcl``). A hung buffer's input keeps its slew within 80
   ps at SS: run 49 hung 11 loads on one net, whose slew rose to 165 ps.

The plan as laid out (run 55, ``5_cts.clock_plan.txt``; late arrivals at SS,
hold the worst of SS and FF, setup at SS; all ps):

================  ============  ==========  ========  ========  ========  ========
macro             clock before  clock now   hold in   writes    reads     read hold
================  ============  ==========  ========  ========  ========  ========
``u_cb0``         427.2         281.9       37.8      101.3     63.9      32.5
``u_cb1``         436.3         283.5       39.5      133.5     67.7      30.6
``u_ls_cf0``      389.7         306.2       15.5      349.8     420.6     111.8
``u_ls_cf1``      414.1         228.6       51.4      257.4     528.5     26.9
``u_ls_cf2``      411.7         204.8       40.0      314.4     560.9     -5.8
``u_ls_cf3``      440.2         395.7       -55.9     473.6     400.8     110.1
``u_ls_ci``       430.6         189.8       46.7      54.1      494.0     -11.1
``u_ls_yf0``      443.5         203.5       62.5      181.1     394.5     28.3
``u_ls_yf1``      403.0         254.3       51.5      228.9     325.5     59.4
``u_ls_yf2``      403.1         196.8       60.5      188.1     440.5     5.3
``u_ls_yf3``      392.1         257.9       31.4      244.7     404.9     56.4
``u_ls_yi``       407.3         200.8       91.2      133.7     456.8     58.4
``u_mbb_f``       449.7         442.5       -42.7     200.8     376.2     120.8
``u_mbb_r``       418.0         314.1       20.1      114.2     314.5     70.4
``u_rw_c0``       404.2         322.9       25.7      101.3     351.2     114.2
``u_rw_c1``       410.8         353.0       11.8      160.9     301.9     135.2
``u_rw_y0``       418.0         328.0       34.1      129.9     431.5     97.5
``u_rw_y1``       426.9         367.1       17.3      153.0     324.1     123.0
================  ============  ==========  ========  ========  ========  ========

Ten macros keep every goal of the budget. Eight keep less than 20 ps on some
side: ``u_ls_cf3`` (-55.9 ps) and ``u_mbb_f`` (-42.7 ps) of input hold, where no
net up the branch within the slew bound does better; ``u_ls_ci`` (-11.1 ps),
``u_ls_cf2`` (-5.8 ps) and ``u_ls_yf2`` (5.3 ps) of read hold; and ``u_rw_c1``,
``u_rw_y1`` and ``u_ls_cf0`` (11.8 to 17.3 ps) of input hold. Hold repair mends
them. Setup at the SRAMs on run 55's own extraction at SS: the coefficient reads
+93.4 ps (``u_cb0``) and +96.8 ps (``u_cb1``), against +28.4 ps on run 36
(``make lowpower-sram-slack``).

Release 1.4 against release 1.3 (run 55 against run 39; sign-off's figures
unless named otherwise):

=========================================  ================  ================
figure                                     run 39            run 55
=========================================  ================  ================
workload power at TT                       154.0 mW          110.8 mW
macros, Liberty view                       51.41 mW          8.98 mW
macros, allowance for IR analysis          68.00 mW          68.00 mW
registers and latches                      17.67 mW          17.83 mW
clock buffers                              8.97 mW           8.05 mW
combinational cells                        7.20 mW           7.29 mW
hold buffers                               0.62 mW           0.47 mW
clock gates                                0.11 mW (29)      0.19 mW (47)
clock network (sign-off ``clock_power``)   9.08 mW           8.23 mW
clock buffers, count                       2,129             2,031
mean insertion delay at SS                 363.8 ps          334.8 ps
port skew (SS, TT, FF, worst)              37.0 ps           45.3 ps
clock slew at the registers, TT            40.9 ps           41.7 ps
hold buffers (census)                      6,061             5,227
cells as placed, taps apart                105,402           105,020
=========================================  ================  ================

The groups are summed from sign-off's ``power/instances.tsv`` by
``tools/power_groups.py``. The mean insertion delay is 29.0 ps shorter at SS:
the 18 SRAM clock pins, the tree builder's latest sinks on run 36's placement
(438 to 440 ps), now sit behind their gates and are set by the plan, so the
builder pads the other branches to a shallower latest sink. The tree's own
spread grew: sign-off's clock skew is 130.8 ps against 94.7 ps.

Hold buffers by class (census, ``runs/hold_census_run55.rst`` against
``runs/hold_census_run36.rst``): SRAM inputs 1,796 against 3,783, flop D pins
2,799 against 1,550, scan inputs 609 against 678, ports 1 against 18, other 22
against 32. The SRAM class fell by 1,987; the flop class rose by 1,249. The rise
is not traced further than the tree's larger spread (run 48's tree 320 to 409 ps
against run 36's 359 to 419 ps at the builder's own report): the builder no
longer pads every branch to the SRAM clock pins. The target of 3,030 buffers is
not met (Known weaknesses).

Idle power on run 55 (project check ``idle_power``, TT, the bench's idle run
against a 2 us slice of its workload run; ``make lowpower-checks``):

==============================================  ============  ============
figure                                          run 39        run 55
==============================================  ============  ============
standard cells, idle                            1.146 mW      1.038 mW
standard cells, workload slice                  28.743 mW     28.099 mW
standard-cell idle ratio (requirements' limit)  3.99%         3.69%
macros (Liberty), idle                          50.740 mW     2.320 mW
macros (Liberty), workload slice                50.770 mW     8.825 mW
block idle ratio, macros' Liberty power         65.25%        9.09%
block idle ratio, the 68.0 mW allowance added   81.27%        68.01%
==============================================  ============  ============

At idle the macros draw their leakage alone (2.32 mW): their clocks stop. The
block's idle ratio with the macros' Liberty power is 9.09%, within release 1.4's
target of 15%. With sign-off's allowance for IR analysis added to both, it is
68.01%: the allowance is 68.0 mW whatever the activity, and no design change
moves it (Known weaknesses). The standard-cell ratio fell, not rose as the
plan expected, since the tree has 98 fewer buffers.

Release 1.5 speed grade
-----------------------

Release 1.5 is release 1.4's design made to close with ``clk`` at 0.900 ns
(1.11 GHz) at SS, on release 1.3's outline, ports, pins and pin order. The port
delays stay in picoseconds, ``hclk`` stays at 2.0 ns, scan shift at 10 ns, the
uncertainty at 30 ps setup and 10 ps hold, the SRAM derate at 45% and the SRAM
hold checks at 72.5 ps. This section is the plan, written before any change to
the RTL or the flow; section Release 1.5 layout gives what the layout reached.
``make fast`` builds it in ``build/recon_fast``.

Constraints at 0.900 ns
~~~~~~~~~~~~~~~~~~~~~~~

1. ``flow/recon.fast.sdc`` is read ahead of each mode's file. It sets
   ``clk_period_ps`` to 900, which ``flow/recon.func.sdc`` gives to
   ``create_clock``, and ``crossing_max_ps`` to 900, which
   ``flow/recon.crossings.sdc`` gives to its six crossing bounds and
   ``flow/recon.func.sdc`` to the lockup latches' bound. It sets the 45% SRAM
   derate and the 72.5 ps SRAM hold checks as ``flow/recon.lowpower.sdc`` does.
   Without the file both mode files give release 1.4's constraints.
2. With ``clk`` at 900 ps and ``hclk`` at 2,000 ps, the nearest ``clk`` edge
   lies 100 ps before an ``hclk`` edge (18,000 ps apart, they meet once). A path
   from a ``clk``-timed input into an ``hclk`` flop then has 100 ps. One such
   path exists: ``scan_in[6]`` into ``u_ahb.wdata_q[5]``'s ``SI`` pin, the head
   of the one chain that starts on ``hclk`` flops. It missed by 322.1 ps on run
   55's tree-stage database timed at 900 ps. ``flow/recon.fast.sdc`` sets
   ``scan_in_setup_hclk_off``, and ``flow/recon.func.sdc`` then drops the setup
   check from ``scan_in`` into ``hclk`` flops. Proof: the path ends only at
   ``SI`` pins; an ``SDFH`` flop takes ``SI`` only while its ``SE`` pin is 1,
   and every ``SE`` pin is ``scan_en``, which the functional mode holds at 0 by
   case analysis; the timer does not carry that case inside the flop. The hold
   check stays, and shift mode times the path on its 10 ns clock. No other
   path between ``clk`` and ``hclk`` lacks a bound: run 57's sign-off timing
   gives the crossings' worst setup slack as +271.9 ps at SS.
3. The locked bench runs ``hclk`` at twice the period it is given for ``clk``
   unless a run sets ``hclk_ns``. At 0.9 ns that is 1.8 ns, and sign-off's
   bench check fails, since no run then applies ``hclk``'s 2.0 ns.
   ``eco/fast/design.json`` adds ``+hclk_ns=2.0`` to each run that sets no
   ``hclk_ns``; the bench itself does not change. The runs' names carry it
   (``test=workload,hclk_ns=2.0``).
4. Synthesis reads each SDC file on its own, so a variable set in one file does
   not reach the next: the netlist of release 1.4 was built for 1,000 ps
   whatever file came first. ``make fast-synth`` joins
   ``flow/recon.fast.sdc``, ``flow/recon.func.sdc`` and
   ``flow/recon.crossings.sdc`` into one file in the build folder.

The trial at 0.900 ns
~~~~~~~~~~~~~~~~~~~~~

Two readings were taken before any change.

1. Run 55 as laid out, timed at 900 ps on its own SS parasitics
   (``views/lowpower``'s build, ``recon_ss.spef``) by ``flow/setup_classes.tcl``.
2. Run 57: release 1.4's netlist placed, its tree built and routed by release
   1.4's flow with only the constraints above (``make fast-trial
   FAST_TRIAL_STAGE=gds``, ``build/recon_fast_trial``). At the tree stage it is
   timed on the stage's own estimate; routed, sign-off's ``slack``,
   ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` checks time it.

Failing setup endpoints at SS by class (endpoints, worst slack, total negative
slack; ps):

===========================  =========================  =====================  ======================
class                        run 55 at 900 ps           run 57, tree stage     run 57, sign-off
===========================  =========================  =====================  ======================
input-port budgets           6, -69.7, -275.6           0                      0
output-port budgets          0                          0                      0
SRAM reads                   3, -6.6, -13.0             0                      0
SRAM writes                  0                          0                      0
``u_itx``                    38, -34.7, -449.0          0                      0
``u_lf``                     1, -4.8, -4.8              0                      0
``u_mc``                     98, -48.4, -1,940.6        0                      0
``u_rec``                    12, -59.1, -249.8          0                      0
``u_refetch``                3, -6.4, -17.4             0                      0
other units                  0                          0                      0
crossings                    0                          0                      0
clock gates' enables         0                          0                      0
all                          161, -69.7, -2,950.2       0 (stage: +0.5)        0 (+28.5 worst)
===========================  =========================  =====================  ======================

The tree stage's own report gives a worst slack of +0.5 ps at SS; routed, the
flow's extraction gives +6.5 ps and sign-off +28.5 ps (func, SS). Run 57 fails
sign-off on hold alone: 21, 40 and 48 endpoints at SS, TT and FF in each mode,
all from ``axi_rdata`` into ``u_port_r.data_q``, the worst -10.8 ps at SS.

The cause of each class's worst path on run 55 at 900 ps (cells on the data
path, their delay, wire delay, largest fanout, cells by threshold voltage,
launch and capture clock latency at SS):

1. Input ports: ``axi_arready`` to ``u_refetch.queue_count[0]``: 10 cells,
   336.2 ps, of which four hold buffers (``hold29715``, ``hold29756``,
   ``hold31326``, ``hold31327``) take 123.6 ps; wire 6.5 ps. The hold repair
   of 1,000 ps put them on a path that had 130 ps to spare; at 900 ps it has 30.
   Cause: hold buffers.
2. ``u_mc``: ``u_mc.g_horizontal[0].u_filter.coef3[1]`` to ``right_q[15]``:
   23 cells, 816.5 ps (1 RVT, 14 LVT, 8 SLVT), wire 2.9 ps, fanout 7; launch
   350.4 ps, capture 303.7 ps. Cause: logic depth of the six-tap filter's sum,
   and 46.7 ps of skew against it.
3. ``u_rec``: ``u_seq.s1_mb[579]`` to ``u_rec.u_intra.part_low[10]``: 22 cells,
   810.9 ps (5 RVT, 12 LVT, 5 SLVT), wire 12.9 ps, fanout 35; launch 338.2 ps,
   capture 326.5 ps. Cause: logic depth and a fanout of 35 from the stage
   register.
4. ``u_itx``: ``u_itx.transpose1[181]`` to ``u_itx.u_column.s3[11]``: 28 cells,
   748.8 ps (1 RVT, 12 LVT, 15 SLVT), wire 4.3 ps, fanout 10; launch 401.2 ps,
   capture 339.5 ps. Cause: 61.7 ps of skew and logic depth.
5. ``u_lf`` and ``u_refetch``: 20 and 22 cells, 702.8 and 694.7 ps, launch
   46.1 and 58.1 ps after capture. Cause: skew.
6. SRAM reads: ``u_cb0.u_macro/rd_out[17]`` to ``u_itx.low_b[31]``: 19 cells,
   546.5 ps with the macro's read derated 45%, 18 of them SLVT, wire 14.2 ps;
   capture 317.4 ps. Cause: the derated read.

Wire delay is under 15 ps on every worst path; the fanout of 35 in ``u_rec`` is
the only large one. The failing paths hold 1 to 18 SLVT cells, and run 55's
SLVT share is 6.48% against the 25% allowed.

The plan
~~~~~~~~

Implementation first. Run 57 shows release 1.4's flow closing setup at 900 ps
by placement and repair alone: the tree stage mends the 161 endpoints by
sizing and threshold voltage (SLVT 12.22% on run 57), with wires and clocks as
they were. No class needs a change of logic, so release 1.5 plans no RTL
change. The plan for each class:

1. Register to register (``u_itx``, ``u_lf``, ``u_mc``, ``u_rec``,
   ``u_refetch``) and SRAM reads: placement and repair at 900 ps, as run 57.
   Synthesis for 900 ps with the SRAM derate, at effort high: its estimate
   misses 900 ps by 11 ps with 86,736 cells, against 19 ps and 90,306 cells at
   release 1.4's effort medium (gatesyn's own estimate, FLOW-040). The SLVT
   share stays under 25%.
2. Input ports: hold at the input ports, not setup, is what run 57 misses. The
   port data registers behind ``u_port_r.u_icg_pin`` and
   ``u_port_ent.u_icg_pin`` take the inputs through one buffer. Their clocks
   arrive 72 ps after the input delays' reference register at SS on run 57
   (``axi_rdata[175]`` into ``u_port_r.data_q[178]``: 286.9 ps against 358.9
   ps, early and late), so each input needs hold buffers: 1,959 of run 55's
   2,799 hold buffers at flop D pins are on these 387 paths, 1,396 of run 57's
   1,614 (hold trace, below). The tree stage clocks these two groups 25 ps
   before the mean arrival of every register instead of at it. Their setup
   has 122.8 ps (``u_port_r``) and 221.5 ps (``u_port_ent``) to spare on run
   57 with the hold buffers in (flow extraction, SS), and sign-off's port skew
   allows 50 ps on either side of the mean.
3. Output ports: none fail. The hold at four AXI4 read-address outputs at FF
   (-4.1 ps on run 57 by the flow's extraction) is left to the ECO's hold
   repair.
4. Crossings and the clock gates' enables: none fail at 900 ps; no change.
5. SRAM writes: none fail; the macros' clock plan (``flow/clock_plan.tcl``) is
   kept. It times each candidate with the constraints read, so it plans for
   900 ps itself.
6. The tree's insertion delay: the region trial of Known weaknesses, item 37,
   which took 54 ps from the latest sink, is tried at the tree stage; it is
   kept if it lowers the mean insertion delay and the hold buffers without
   losing port skew.
7. Hold buffers at flop D pins: ``flow/hold_branches.tcl`` traces each to its
   launch and capture branches. On run 55, 1,959 of 2,799 sit on input-port
   paths into ``u_port_r`` and ``u_port_ent`` (item 2); 264 on SRAM reads of
   ``u_ls_ci`` into ``u_icg_rec``'s flops, whose macro clock the plan set 112.7
   ps early at FF; 683 meet hold at FF without their buffers, of which 434 at
   SS too: the tree stage put them in on placed wires. The flow fixes item 2
   at its cause; the others are listed with their figures.

RTL changes and their cost in cycles: none are planned. Both fixed latencies
(a line-store read in 4 cycles, the intra 4x4 turnaround in 3), the
throughput (148 cycles per macroblock on the workload run, sign-off's bench on
release 1.5's copy) and every port's behaviour cycle for cycle stay release
1.4's. A path that a sign-off report shows cannot close by the means above
would get an RTL change, with its cost in cycles stated here first.

Expected figures: workload power about 115 mW at 1.11 GHz (run 55's 110.8 mW,
of which the 68.0 mW IR allowance does not follow the clock; the rest scaled
by 1.11 and about 1 mW more SLVT leakage); hold buffers under release 1.4's
5,227 (run 57: 4,986 by the census); cells and utilisation as run 57 (105,404
cells, 51.73%).

Release 1.5 layout
~~~~~~~~~~~~~~~~~~

Run 66 is release 1.5's layout (``make fast``). It keeps release 1.2's
floorplan, regions, spare cells, grid and pins and release 1.4's clock gates
and clock plan of the macros. Its netlist is synthesised for 900 ps at effort
high (86,736 cells). Runs 57 to 66 found what the plan did not foresee (run
record "Release 1.5 layout"):

1. The flow timed the ports against another register than sign-off (seventh
   design review, V1). The SDC picks the register nearest the mean clock
   arrival as it is read, and the stages after the tree read it before the
   wires. Global route and the ECO now read it again on their wires
   (``SDC_AFTER_WIRES``).
2. Sign-off's port skew bound is 5% of the period, 45 ps at 900 ps (V2). The
   tree stage hangs a gated port group from 25 ps late, not 40. The repairs
   after the tree still moved four port registers 48 to 72 ps late at SS (run
   64). The ECO stage now times the port registers on the extracted wires and
   hangs each one more than 30 ps late on a buffer of its own, fed from the net
   up its branch (up to its gate's output net) that brings it nearest the mean,
   each candidate timed (``flow/eco_port_skew.tcl``). On run 66 it hung five.
3. Hold at the AXI4 read-data and entropy inputs is the largest class of hold
   buffers at flop D pins. Clocking the input registers' gate earlier alone
   moved the hold need onto the FIFO entries that these registers write (runs
   60 and 63: 1,830 and 1,035 buffers on those paths). The tree stage now moves
   each receiving port's three gates (``u_icg_pin``, ``u_icg_entry0``,
   ``u_icg_entry1``) as one, onto one new clock net, so that the input group's
   mean comes 25 ps before the mean of every register.
4. At 900 ps the tree's upper nets ran at 95 to 110 ps of slew at SS, and the
   clock plan, bounded at 80 ps at a hung buffer's input, left three macros on
   their leaves 54.6 ps short of input hold (run 62). The bound is 110 ps.
5. The region trial of Known weaknesses, item 37 (``ingress_region`` and
   ``itx_region`` taken off for the tree) moved the mean arrival of every
   register 2.2 ps earlier on release 1.5's placement and gave 5,071 hold
   buffers against run 58's 4,176 (run 59). It is not taken.
6. The ECO keeps 6 ps of hold in hand, not 3: on run 64 its own extraction gave
   +3.1 ps at ``u_port_ent.entry0_q[110]`` into ``u_ingress.mb[566]`` at FF,
   and sign-off's -0.5 ps.
7. A scan input whose chain starts on ``hclk`` flops is timed on ``hclk``
   (``flow/recon.func.sdc``). The plan's ``set_false_path -setup`` left the
   path between ``clk`` and ``hclk`` without a bound, which sign-off's
   ``constrained`` check refuses (run 57, chains 6 and 7; review V6).
8. The views' check compared each output's clock-to-output arc with the path
   that the timer ranks worst by slack. The reconvergence credit moves that
   ranking, so on run 65 the model's earliest ``pix_valid`` rise was 2.0 ps
   before the reported path at SS. The check now takes the earliest or latest
   of each output's ten worst paths (``flow/views.tcl``,
   ``flow/views_compare.py``); release 1.4's views pass it unchanged.
9. The walk that finds the ``hclk`` chain heads ran at the SDC's top level, and
   its names reached the scripts that read the SDC: the bus plan check wrote
   its table to a file named after a pin. It now runs in a procedure.
10. ``checks/load_design.tcl``'s extraction did not reach laypnr's timer, and
    reached OpenROAD's with less load than a SPEF of it (Known weaknesses, item
    42). It now writes the extraction and reads it back.

Targets of release 1.5 against release 1.4 (run 66 against run 55; sign-off's
figures unless a row names a project check; ``runs/fast_layout.rst``):

============================================  =================  =================
target                                        run 55             run 66
============================================  =================  =================
setup at SS, func (0 or more)                 +30.3 ps at 1 ns   +15.6 ps at 0.9 ns
hold at FF, both modes (0 or more)            +4.9 ps            +1.7 ps
speed from the worst setup slack              969.7 ps           884.4 ps (est.)
workload power at TT (123 mW at most)         110.8 mW           115.3 mW
standard-cell idle ratio (15% at most)        3.99% (item 42)    4.36%
block idle ratio, macros' Liberty (15%)       8.75% (item 42)    9.01%
SLVT share (25% at most)                      6.48%              9.19%
LVT share                                     11.28%             13.58%
leakage at TT                                 2.42 mW            2.45 mW
hold buffers (5,227 at most)                  5,227              4,977
cells as placed, taps apart                   105,020            104,060
utilisation (52% +- 2)                        51.6%              51.5%
clock buffers and gates                       2,031 and 47       2,038 and 47
clock network power                           8.23 mW            9.27 mW
mean insertion delay, SS                      334.8 ps           336.6 ps
port skew (5% of the period)                  45.3 ps            30.5 ps
clock slew at TT (60 ps at most)              41.7 ps            41.7 ps
static IR drop (1.5%, the block's share)      0.99%              1.22%
============================================  =================  =================

Every other target of release 1.4 holds on run 66: 16 scan chains 0.08% apart,
each of which flushes; the four-state reset on the RTL and both netlists; the
line-store read in 2 cycles and the intra 4x4 turnaround in 3 on the RTL and
both netlists; 148 cycles per macroblock; routing on M2 to M7 with 0 router and
0 DRC markers and LVS clean; 0 changes of ports, pins, pin order and outline;
the 18 SRAM clocks gated; 1,000 spares in 100 clusters with their ties; 20 held
buses as planned.

Release 1.6 compact derivative
------------------------------

Release 1.6 is release 1.5's design for the chip's next decoder row, which
keeps the row's height and gives the unit a narrower slot. It keeps release
1.5's RTL, clocks, port budgets and modes, with ``clk`` at 0.900 ns at SS. It
is laid out on a die 179.28 um high, release 1.5's height, whose width shrinks
until the cells, taps and macros fill 65% of the core. Its limits are release
1.5's, with a die of at most 64,000 um2 and 179.28 um high.

The outline
~~~~~~~~~~~

1. Height: rows are 0.27 um high. The core keeps 81 steps of 2.16 um (the least
   common multiple of the row and the 0.048 um M4 pitch, so that macros on the
   north and south edges keep their pins on tracks): 174.96 um. With release
   1.5's 2.16 um ring the die is 179.28 um high.
2. Width: run 66 holds 40,015 um2 of cells, taps and macros. At 65% that asks
   for a core of 61,562 um2, 351.86 um wide at 174.96 um. The core's width is a
   multiple of the 0.432 um grid of the M4 and M5 tracks (9 x 0.048 um): 815
   steps, 352.08 um.
3. Die: 356.40 x 179.28 um, 63,895 um2, within the limit of 64,000 um2. That is
   16,497 um2 (20.5%) less than release 1.5's 80,392 um2 for each instance, and
   65,987 um2 less for the chip's four.
4. Core: 352.08 x 174.96 um, 61,600 um2. The macros take 24,104 um2 (39.1%).
   Release 1.5's netlist with its scan flops and taps gives 62.7% at the
   floorplan; the trial placed at 63.7%, reached 65.0% at global route and
   65.0% routed (run 68).

``flow/floorplan.tcl`` builds this outline for the plans ``compact_trial`` and
``compact`` and stops if the die is over 64,000 um2 or not 179.28 um high.

The trial (run 68)
~~~~~~~~~~~~~~~~~~

Run 68 lays out release 1.5's synthesised netlist (``make fast-synth``) by
release 1.5's flow on the new outline, before any flow change (``make
compact-trial``, plan ``compact_trial``, ``build/recon_compact_trial``).
Release 1.2's macro plan fits as it stands: the line stores end at x 344.18 um
of the 352.08 um core, and ``u_mbb_f`` moves west with the east edge, since the
plan places it from that edge. The pins are release 1.5's, with the east edge
92.016 um west and the north pins 46.032 um west (the pin plan below). The
trial stops at global route; ``COMPACT_TRIAL_STAGE=gds`` takes it on to the
routed layout, on which sign-off's ``power`` and ``ir`` checks ran alone
(``--only``) for the IR estimate.

One fault of the constraints showed first. The func SDC times a scan input on
``hclk`` when its chain starts on ``hclk`` flops, and finds the head by walking
from the port through buffers. The trial's repair put an inverter pair on
``scan_in[3]``, the walk stopped at the first inverter, and the port was timed
on ``clk`` into ``u_ahb.attr_hold_q[10]``'s ``SI`` pin (-716 ps at global
route). The walk now passes inverters too (``flow/recon.func.sdc``). Run 66's
DEF and final netlist rebuild byte for byte with the change.

Figures of the trial against run 66 (the flow's own figures; run 66's sign-off
figures where named):

==============================================  ======================  ======================
figure                                          run 66                  run 68 (trial)
==============================================  ======================  ======================
die                                             448.416 x 179.280 um    356.400 x 179.280 um
die area                                        80,392 um2              63,895 um2
utilisation, routed                             51.5%                   65.0%
cell density outside the macros, global route   29.3%                   41.6%
density of 10 um bins: 50th, 90th, 99th pct.    --                      0.39, 0.72, 0.84
densest 10 um bin                               --                      0.91
global route, overflow of the first routes      51,006 tracks           27,372 tracks
global route, overflow at the end               0                       0
global route, use of the tracks M2 to M7        18.40%                  18.19%
wire length at global route                     1,627,867 um            1,245,621 um (-23.5%)
setup at SS at global route                     +4.3 ps                 +7.2 ps
setup at SS, routed (flow's extraction)         +15.6 ps (sign-off)     +11.1 ps
hold at FF, routed (flow's extraction)          +1.7 ps (sign-off)      +6.9 ps
static IR drop at TT (sign-off ``ir``)          1.22%                   1.32%
workload power at TT (sign-off ``power``)       115.3 mW                114.3 mW
hold buffers (census)                           4,977                   7,143
==============================================  ======================  ======================

The first routes overflow where the nets leave the macro rows; the congestion
iterations clear every edge, as on run 66. The densest bins lie in the west
band between the reference windows (``u_mc``, ``u_refetch``) and along the
north-east, where ``u_lf`` fills the room between ``u_mbb_r`` and ``u_mbb_f``
(``tools/density_map.py`` on the global route's DEF).

Worst setup slack at SS by class on the routed trial (``flow/setup_classes.tcl``,
the flow's extraction, every endpoint), against run 66 on its own SS
parasitics ("Release 1.5 layout" run record), in ps:

=====================  ==========  ==============  ==========================================
class                  run 66      run 68          cause of run 68's worst path
=====================  ==========  ==============  ==========================================
input-port budgets     +15.9       +23.1           ``axi_arready``: 6 cells, 247.8 ps
output-port budgets    +22.9       +52.6           29.4 ps of wire to ``axi_rready``
SRAM reads             +32.3       +45.7           16 SLVT cells after the derated read
SRAM writes            +49.1       +85.9           46.8 ps of wire, 3 cells
``u_itx``              +36.6       +11.1           26 cells, 718.1 ps; 76.3 ps of skew
``u_lf``               +36.5       +52.5           16 cells; fanout 37
``u_mc``               +27.5       +72.3           21 cells, 679.8 ps
``u_rec``              +47.4       +55.2           23 cells, 689.3 ps
``u_refetch``          +47.5       +61.9           27 cells, 687.9 ps
``u_ingress``          +30.0       +106.1          18 cells; fanout 59
``u_seq``              +77.5       +71.1           22 cells
``u_port_ent``         +48.5       +63.9           14 cells
crossings              +305.9      +281.8          the 900 ps bounds
clock gates' enables   +101.9      +128.4          --
=====================  ==========  ==============  ==========================================

No class fails. Wire delay is under 50 ps on every worst path. The worst path,
``u_itx.transpose2[64]`` to ``u_itx.u_row.s1[14]``, launches at 345.7 ps and
captures at 269.4 ps at SS: skew and logic depth, as on release 1.5, not the
narrower die.

Hold buffers by class (``flow/hold_census.tcl``), run 68 against run 66:
SRAM inputs 3,783 against 2,075, flop D pins 2,697 against 2,224, scan inputs
554 against 626, ports 0 against 5, other 109 against 47; 7,143 against 4,977.
The clock plan of the macros (``flow/clock_plan.tcl``) left nine macros 1.0 to
39.7 ps short of input hold at the tree stage (``u_cb1``, ``u_ls_cf2``,
``u_ls_cf3``, ``u_mbb_f``, ``u_mbb_r`` and the four reference windows), against
three on run 66. The trial's tree reaches the flops that write them at 281 to
317 ps at SS, against 332 to 396 ps on run 66, and the nets of their branches
that arrive early enough lie 150 to 250 um away: hung from them, a macro's own
buffer saw more than the 110 ps of slew that the plan allows at its input, so
the plan took later nets.

The macro plan
~~~~~~~~~~~~~~

``flow/macros_compact.tcl`` places the 18 macros for the plan ``compact``. It
finds each macro by its wrapper's name and takes its size from its master. The
pins of every macro lie on one edge (west in R0, east in MY), clock and
controls at the top, so macros stand in facing pairs around a pin channel
without rows; north macros are flipped top to bottom (MX, R180) so that their
clock and controls face the band between the macro rows. The trial showed
release 1.2's arrangement closing on the narrower die with no overflow and
every class met, so the plan keeps each macro's place from the west edge and
its reason from the data flow:

.. list-table::
   :header-rows: 1
   :widths: 22 22 10 46

   * - macros
     - origin x; y (um, die)
     - orient
     - reason from the data flow
   * - ``u_rw_y0``, ``u_rw_y1``
     - 2.160, 63.504; 2.160
     - MY, R0
     - luma windows: ``u_refetch`` writes them from the AXI4 pins on the west
       edge, ``u_mc`` reads them in the band above
   * - ``u_rw_c0``, ``u_rw_c1``
     - 2.160, 63.504; 130.296
     - R180, MX
     - chroma windows, the same, under the north edge
   * - ``u_ls_yi``, ``u_ls_ci``
     - 102.384, 134.352; 2.160
     - MY, R0
     - intra rows: ``u_rec`` writes and reads them; first in the south row,
       next to ``u_mc``'s band and under ``u_rec``
   * - ``u_ls_yf0`` to ``u_ls_yf3``
     - 151.200, 183.168, 200.016, 231.984; 2.160
     - MY, R0 in pairs
     - luma filter rows: ``u_lf`` reads and writes them from the band above
   * - ``u_ls_cf0`` to ``u_ls_cf3``
     - 248.832, 280.800, 297.648, 329.616; 2.160
     - MY, R0 in pairs
     - chroma filter rows, the same, under ``u_lf``'s east half
   * - ``u_cb0``, ``u_cb1``
     - 124.416, 156.384; 155.496
     - R180, MX
     - coefficients: ``u_ingress`` (west) writes them, ``u_dq`` and ``u_itx``
       (east) read them; their shared channel opens between the two
   * - ``u_mbb_r``
     - 200.016; 130.296
     - MX
     - reconstructed macroblock: ``u_rec`` writes it, ``u_lf`` reads it; over
       the third pair of line stores, between the two
   * - ``u_mbb_f``
     - 320.976; 130.296
     - MX
     - filtered tiles: ``u_lf`` writes them, ``u_egress`` reads them beside
       the pixel pins on the east edge

The south row runs from x 102.4 to 346.3 um (die). The 5.6 um west of it and
the 7.9 um east of it are under the 20 um that a row needs, so moving the row
gains no cell area. The free room is the band between the macro rows (y 86.2
to 130.3 um, 44.1 um high, 352 um wide) and the north row between the macros:
37,496 um2 for 15,606 um2 of cells at global route (41.6%). The regions of
release 1.2 stay: ``u_ingress`` west of the coefficient buffers' channel,
``u_itx`` and ``u_dq`` from it to ``u_mbb_r``, the clock gates fenced beside
the ``clk`` pin, and ``u_egress`` in a column 30 um wide along the east edge
under ``u_mbb_f`` (``flow/place.tcl``, ``flow/place_margin.tcl``).

Channels
~~~~~~~~

Each channel carries its macros' pins on M4 to the vertical layers (M3, M5 and
M7) and up or down to the band. Tracks are the channel's width over each
layer's pitch (M3 0.036 um, M5 0.048 um, M7 0.064 um; supply straps not taken
off). The nets crossing are counted on the routed trial at the macros' inner
edge (``tools/cut_tracks.py``):

=================================  =======  ================  ======  ================
channel                            width    signal pins       tracks  nets crossing
=================================  =======  ================  ======  ================
``u_rw_y0`` / ``u_rw_y1``          28.1 um  2 x 521           1,804   596 (33%)
``u_rw_c0`` / ``u_rw_c1``          28.1 um  2 x 521           1,804   574 (32%)
``u_ls_yi`` / ``u_ls_ci``          15.2 um  2 x 267           975     155 (16%)
``u_ls_yf0`` / ``u_ls_yf1``        15.2 um  2 x 267           975     59 (6%)
``u_ls_yf2`` / ``u_ls_yf3``        15.1 um  2 x 267           968     236 (24%)
``u_ls_cf0`` / ``u_ls_cf1``        15.2 um  2 x 267           975     294 (30%)
``u_ls_cf2`` / ``u_ls_cf3``        15.1 um  2 x 267           968     323 (33%)
``u_cb0`` / ``u_cb1``              15.1 um  2 x 138           968     156 (16%)
band, east-west, at x 150 um       44.1 um  --                2,750   722 (26%)
band, east-west, at x 199 um       44.1 um  --                2,750   587 (21%)
band, east-west, at x 260 um       44.1 um  --                2,750   610 (22%)
=================================  =======  ================  ======  ================

The band's tracks are M2, M4 and M6 (M2 seven to a 0.27 um row, M4 0.048 um,
M6 0.064 um). The other pins of a macro leave over it on M5 to M7, which the
macros leave free. The widths stay release 1.5's: 28 um and 15 um.

Power grid
~~~~~~~~~~

The grid is release 1.5's on the narrower core, but for M7: rails on M1 and
M2, straps on M5 (0.12 um every 5.4 um) and M6 (0.288 um every 5.4 um), and on
M7 0.544 um straps every 5.4 um instead of 10.8 um. The block's supply pins are
its M7 straps; the chip's M8 straps cross them, VDD every 21.6 um from 5.4 um
above the core's lower edge and VSS halfway between, and feed the block where
they cross a strap of their net (``flow/power_sources.tcl``,
``signoff/recon_compact.power.toml``). The same workload current on a die
20.5% smaller meets 20.5% fewer M7 straps at release 1.5's pitch: 33 straps
and 264 feed points for each net, against 41 and 328 on run 66. The trial gave
1.32% (9.21 mV of 0.70 V) at that pitch, with 114.3 mW of workload power and
the 68 mW macro allowance, against 1.22% on run 66. At 5.4 um there are 65 straps and 520 feed points for
VDD (528 for VSS). The M7 straps then take 23% of M7 (11.6% before); M7 carried
15.4% of the trial's global routes.

Pin plan
~~~~~~~~

The pins keep release 1.5's ports, layers, shapes, edges and order
(``views/eco2/recon_pins.def``, copied by ``flow/pins_copy.tcl`` with the moves
of ``flow/pins_compact.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 30 44

   * - edge
     - pins
     - layer
     - release 1.5 (um)
     - release 1.6 (um)
   * - west
     - 461
     - M4
     - x 0.042, y 51.036 to 128.316
     - unchanged: the entropy decoder and the AXI4 fabric see the same pins
   * - east
     - 259
     - M4
     - x 448.374, y 103.548 to 128.316
     - x 356.358, the same y: the frame writer sees the same pins on the new
       edge
   * - north
     - 132
     - M5
     - x 144.252 to 304.188
     - x 98.220 to 258.156: 46.032 um west (959 M5 pitches, half the width
       change), order and spacing kept; ``clk`` and ``rst_n`` still over the
       clock gates' fence

Sign-off's ``[frozen]`` check keeps the ports and the pin order on each edge
against ``views/eco2/recon_pins.def``. The project's own check,
``tools/pins_kept.py`` (``make check-compact-pins``), holds every west pin at
its place and every east pin at its y, layer and shape on the new edge, and
the north pins in their order; it fails on a copy with one east pin moved and
on one with two north pins swapped (``make check-compact-pins-bad``).

Long buses at the new third
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A third of the new die's width is 118.8 um, against 149.5 um on release 1.5.
On the routed trial, 21 buses of 64 bits or more have a bit that spans
118.8 um or more (``checks/bus_plan_bits.tcl`` with an empty plan, on sign-off's
TT extraction of run 68), against 20 at 149.5 um on run 66. Every one keeps
its slack at SS with the 45% SRAM derate:

================================  =====  ============  ==========
bus                               bits   longest bit   slack, SS
================================  =====  ============  ==========
``u_ingress.frame``                 512    245.5 um      +90.7 ps
``u_rec.recon``                     128    196.3 um     +130.1 ps
``u_lf.mbbf_wdata``                 256    187.1 um      +93.8 ps
``u_port_ent.data_q``               128    169.6 um     +149.0 ps
``u_ls_yf0.u_macro/rd_out``         128    165.9 um     +410.5 ps
``u_seq.s1_mb``                     570    165.5 um      +70.9 ps
``u_rec.s2_pred``                   128    162.1 um     +162.7 ps
``u_rec.row_blocks``                384    162.0 um     +179.1 ps
``u_lf.chroma_row``                  64    146.1 um     +101.5 ps
``u_rw_y1.u_macro/rd_out``          256    145.1 um     +228.6 ps
``u_ls_yf1.u_macro/rd_out``         128    143.5 um     +408.0 ps
``u_rec.last_rows``                  64    143.2 um     +190.3 ps
``u_refetch.u_align.out_data``      168    138.1 um     +218.0 ps
``u_lf.chroma_next``                192    135.6 um     +419.8 ps
``u_ls_cf3.u_macro/rd_out``         128    133.2 um     +318.6 ps
``u_rw_y0.u_macro/rd_out``          256    132.0 um     +261.7 ps
``u_rw_c1.u_macro/rd_out``          256    129.9 um     +246.8 ps
``u_mbb_r.u_macro/rd_out``          256    129.5 um     +262.4 ps
``u_ls_cf0.u_macro/rd_out``         128    127.9 um     +431.1 ps
``u_rec.u_bottom``                   64    123.0 um     +406.9 ps
``u_rec.fifo``                      864    119.5 um     +157.6 ps
================================  =====  ============  ==========

The bus plan's rows are written by release 1.2's rule
(``tools/bus_plan_rows.py``) from release 1.6's own measured table and checked
bit by bit (``checks/bus_plan_compact.csv``).

Risks and their plans
~~~~~~~~~~~~~~~~~~~~~

1. Congestion in the channels between the line stores and the north macros:
   the trial's global route ends with no overflow; the busiest channel is 33%
   used and the band 26%. The plan keeps the channels' widths and judges each
   run at global route (overflow 0 before detailed routing).
2. IR drop with the same macro allowance (68 mW) on a smaller grid: the trial
   gave 1.32% against the block's 1.5% share, 0.18 points in hand. The plan
   halves the M7 pitch, which doubles the feed points, and reads each layout's
   IR by sign-off.
3. The long buses at 0.9 ns: 21 buses cross the new third on the trial and
   every one keeps its slack, the least +70.9 ps (``u_seq.s1_mb``). The plan
   rows take the new third and the rule's budgets from the layout's own table.
4. Hold buffers on a denser tree: the trial took 7,143 against release 1.5's
   4,977, most at the inputs of macros whose clock the plan could not take
   early enough (above). The plan lets the clock plan feed a macro's own
   buffer through relays (BUFx12f) from the driver of an early net, so that
   the upper net sees one short load and no relay drives a long wire, within
   the same slew bounds. It traces the rest by class and by branch
   (``flow/hold_census.tcl``, ``flow/hold_branches.tcl``) on each layout and
   fixes at the cause what the trace shows.

RTL changes: none are planned. No class fails on the trial, so both fixed
latencies (a line-store read in 2 cycles, the intra 4x4 turnaround in 3) and
148 cycles per macroblock stay release 1.5's. ``eco/compact/rtl`` holds no
patch.

Release 1.6 layout
~~~~~~~~~~~~~~~~~~

Run 75 was release 1.6's layout before the mends (``make compact``, flow of
commit 5ca06a7); the layout of record on the mended RTL is run 100, which
lays out its own netlist of the mended RTL with the hold settings of Known
weaknesses, item 66 (run record "Mends of releases 1.6 and 1.7"). Run 75 laid out release 1.5's synthesised netlist (86,718 cells) on the plan above:
the macro places of ``flow/macros_compact.tcl``, the pins of
``flow/pins_compact.tcl``, M7 at 5.4 um, release 1.2's regions and fence,
release 1.5's tree with the relays of the SRAM clock plan
(``flow/cts_compact.tcl``), and release 1.5's routing and ECO. Runs 69 to 75
found what the plan did not foresee (run record "Release 1.6 layout"):

1. The clock plan could not take the east macros' clocks early enough on the
   narrower tree (run 69: 6,116 hold buffers, 4,035 at SRAM inputs). It may
   now feed a macro's own buffer through relays, ``BUFx12f`` cells every 90
   um at most from the driver of an early net, the chains from one net
   sharing one trunk relay at its driver, and each candidate must keep every
   load of that net within the 110 ps bound at SS (eighth design review, W1).
   Run 75 has 3,687 hold buffers, 1,754 at SRAM inputs.
2. The hold census found buffers that the setup repair's near-miss step
   (RSZ-9940) inserts without a count in the log (4 at the tree and 13 at
   global route on run 69). It now takes them where such a step ran, and says
   so in its record (Known weaknesses, item 45). Run 75 has no such step.
3. Halving the M7 pitch lowered the IR drop by 0.05 points only (run 72 at
   10.8 um: 1.37%, run 71 at 5.4 um: 1.32%): the worst node lies in the rows
   of clock buffers beside the gates' fence, not on the grid (W2). Run 75,
   whose trunk relays put fewer buffers on the root, gives 1.13%. The pitch
   stays at 5.4 um.
4. The gates' fence follows the ``clk`` pin 46 um west, over ``u_cb0`` and the
   coefficient buffers' channel (W6). A fence east of the pin (runs 73 and 74)
   changed the tree's shape and failed the ECO's routing; the fence stays as
   release 1.5 draws it (Known weaknesses, item 48).
5. The utilisation check took the core as the box of the DEF's rows, which on
   this outline start at y 49 um (W8). It now takes the box of the rows and
   the macros; run 66's figure does not change.
6. The func SDC's walk to a scan chain's head now passes inverters (the trial,
   above).

The placer sets its own density on this outline: it reports 74% of the free
area in use and takes 0.75 for the script's 0.50 (GPL-0302). Cells and taps
fill 60.9% of the rows' area (run 71; run 66: 37.8%), against the plan's 41.6%
of the area outside the macros, which counts the pin channels and the strips
without rows (W7).

Targets of release 1.6 against release 1.5 (run 75 against run 66; sign-off's
figures unless a row names a project check; ``runs/compact_layout.rst``):

============================================  =================  =================
target                                        run 66             run 75
============================================  =================  =================
die (64,000 um2 at most, 179.28 um high)      80,392 um2         63,895 um2
die width x height                            448.416 x 179.28   356.400 x 179.28
utilisation (own check; 52% / 65% +- 2)       51.5%              64.5%
setup at SS, func (0 or more)                 +15.6 ps           +30.8 ps
setup at SS, shift                            +312.2 ps          +78.1 ps
hold at FF, both modes (0 or more)            +1.7 ps            +5.7 ps
speed from the worst setup slack              884.4 ps (est.)    869.2 ps (est.)
workload power at TT (123 mW at most)         115.3 mW           113.7 mW
standard-cell idle ratio (15% at most)        4.36%              4.38%
block idle ratio, macros' Liberty (15%)       9.01%              9.17%
SLVT share (25% at most)                      9.19%              8.45%
LVT share                                     13.58%             13.34%
leakage at TT                                 2.45 mW            2.44 mW
hold buffers (4,977 at most)                  4,977              3,687
cells as placed, taps apart                   104,060            100,928
wire length                                   1,373,560 um       1,017,484 um
clock buffers and gates                       2,038 and 47       1,994 and 47
clock network power                           9.27 mW            8.86 mW
mean insertion delay, SS                      336.6 ps           267.4 ps
port skew (45 ps)                             30.5 ps            23.6 ps
clock slew at TT (60 ps at most)              41.7 ps            45.6 ps
static IR drop (1.5%, the block's share)      1.22%              1.13%
buses at a third of the die, as planned       20 (149.5 um)      20 (118.8 um)
============================================  =================  =================

Every other target holds on run 75: 16 scan chains 0.08% apart, each of which
flushes; the four-state reset on the RTL and both netlists; the line-store read
in 2 cycles and the intra 4x4 turnaround in 3 on the RTL and both netlists;
148 cycles per macroblock; routing on M2 to M7 with 0 router and 0 DRC markers
and LVS clean; ports and pin order unchanged against
``views/eco2/recon_pins.def`` (sign-off ``frozen``), the west and east pins at
their y and layers (``make check-compact-pins``); the 18 SRAM clocks gated;
1,000 spares in 100 clusters with their ties. The worst setup path at SS is an
SRAM read, ``u_cb1.u_macro/rd_out[48]`` into ``u_itx.high_b[43]``. The shift
mode's setup slack falls to +78.1 ps (run 66: +312.2 ps): ``hresetn`` into
``u_ahb.read_req_q`` against the fabric reset's 900 ps bound, which both modes
keep; ``hresetn`` now stands 46 um west with the north pins.

No RTL change was needed: ``eco/compact/rtl`` holds no patch, and no report
showed a path that the floorplan could not fix.

Release 1.7 wide derivative
---------------------------

Release 1.7 serves frames up to 8,192 pixels wide. The chip's next product runs
one 7680x4320 stream at 30 fps on an instance: 480 x 270 macroblocks, 3.89 M
macroblocks a second, the macroblock rate of 3840x2160 at 120 fps. At ``clk``
0.900 ns that leaves 285 cycles a macroblock; the ``workload`` run takes 148.
The existing modes stay. Release 1.7 is release 1.6's RTL with the ten line
stores on ``fakeram7_256x256`` (33.25 x 84 um, 256 words of 256 bits, no write
mask) in place of ``fakeram_256x128`` (16.72 x 84 um). Every other memory
stays. Clocks, port budgets and modes are release 1.6's, with ``clk`` at
0.900 ns at SS. The block takes release 1.5's slot, 448.416 x 179.28 um, and
its pins, so a chip floorplan built for release 1.5 takes it unchanged. The
limits are release 1.6's with 8 mW for each ``fakeram7_256x256`` in the IR
analysis, a throughput goal on wide frames (``bench_wide_mb_cycles`` at most
240, from a line ``FIGURE wide_mb_cycles N``) and release 1.5's outline.

This section is the plan, written before any RTL or flow change. The section
Release 1.7 layout corrects it from the trial.

What a wider row changes
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6's RTL holds a macroblock column or row in 8 bits and a line-store
word per column. A row of 4,096 pixels is 256 columns, the depth of one
``fakeram_256x128``. The list below is every item that a row of up to 512
columns changes, read from release 1.6's RTL (release 1.5's patched copy) and
"Eidsvoll-RECON interface":

1. The frame header: ``mb_cols_minus1`` and ``mb_rows_minus1`` are 8 bits
   (``recon_pkg`` ``frame_t``, ``recon_ingress`` beat 0 ``[102:95]`` and
   ``[94:87]``). 7680x4320 has 480 columns and 270 rows.
2. ``y_stride`` is 13 bits (``[86:74]``), at most 8,160 bytes as a multiple of
   32, short of an 8,192-pixel row. ``uv_stride`` holds a 4,096-pixel chroma
   row in its 13 bits and stays.
3. The macroblock position: ``mb_t.mb_x`` and ``mb_y``; ``recon_seq``'s
   ``mb_x_q``, ``mb_y_q``, ``next_x``, ``next_y`` and the last-MB compare;
   ``s0_mb_x`` and ``s0_mb_y`` into ``recon_ingress``; the first-in-frame
   compare.
4. The first error's position: ``recon_seq``'s ``error_x_q`` and ``error_y_q``,
   ``recon_ingress``'s ``error_mb_x`` and ``error_mb_y``, and the register
   ``ERROR_POS`` (``[7:0]`` and ``[15:8]``).
5. The tile header: ``mb_x`` in ``[15:8]`` and ``mb_y`` in ``[23:16]``, and
   ``recon_egress``'s ``mb.mb_x - 8'd1`` for tile ``(x - 1, y)``.
6. Edge tests against the frame's size: ``recon_rec`` ``edge_last``,
   ``recon_lf`` ``last_col`` and ``last_row``, ``recon_egress``
   ``has_tile_b``, ``single_row`` and ``last_row``.
7. Reference fetch: ``recon_refetch``'s window origin ``window_bx`` and
   ``window_by`` (``{mb_x, 4'd0}``, 12 bits), the plane limits ``plane_xmax``
   and ``plane_ymax`` (12 bits) for the clamp at the right and bottom edges,
   the stride in 32-byte units ``plane_stride`` (``y_stride[12:5]``, 8 bits),
   and the address sum ``base + y * stride + x`` that they feed. Each pixel
   coordinate grows by one bit.
8. Line-store addressing: ``recon_rec``'s ``yi_addr`` (``mb_x`` for above,
   ``mb_x + 1`` for above-right, ``mb_x`` for the write) and ``ci_addr``;
   ``recon_lf``'s ``store_address`` (``mb_x`` for the read and the flush
   write, ``mb_x - 1`` for the write of the column to the left), shared by the
   four ``u_ls_yf*`` and the four ``u_ls_cf*``.
9. The line-store write side: one 128-bit column a word and a write for each
   column today. A 256-bit word holds two columns and the macro has no write
   mask.
10. The intra above-right read at ``mb_x + 1``, and the above-left pixel that
    ``recon_rec`` keeps from the above word (``keep_y``, ``keep_u``,
    ``keep_v``).
11. The filter's reads: the read of the column above at the end of the
    vertical pass (``store_read``), after the write of the column to its left
    in the same pass.

The header extension
~~~~~~~~~~~~~~~~~~~~

The added bits go where release 1.6 keeps reserved bits at 0. A stream for
release 1.6 has 0 in each, so every field takes its release 1.6 value and the
unit's tiles, registers and AXI4 reads are release 1.6's, bit for bit.

=====================  ===========  ===================================================
field                  added bit    field in release 1.7
=====================  ===========  ===================================================
``mb_cols_minus1``     beat 0 [28]  9 bits ``{[28], [102:95]}``, 0 to 511: up to 8,192 px
``mb_rows_minus1``     beat 0 [27]  9 bits ``{[27], [94:87]}``, 0 to 511: up to 8,192 rows
``y_stride``           beat 0 [26]  14 bits ``{[26], [86:74]}``, bits 4 to 0 unused: up to
                                    16,352 bytes
tile ``mb_x``          header [27]  9 bits ``{[27], [15:8]}``
tile ``mb_y``          header [28]  9 bits ``{[28], [23:16]}``
``ERROR_POS.mb_x``     [19]         9 bits ``{[19], [7:0]}``
``ERROR_POS.mb_y``     [20]         9 bits ``{[20], [15:8]}``
=====================  ===========  ===================================================

Frame beat 0 keeps bits 25 to 0 reserved. Every counter, register and address
of items 3 to 8 above grows from 8 to 9 bits, and each pixel coordinate and
address term of item 7 by one bit. A frame of 512 x 512 macroblocks is the
largest; ``mb_rows_minus1`` is widened with the columns so that the unit is
not square-limited by its header (7680x4320 needs 270 rows).

The line-store word
~~~~~~~~~~~~~~~~~~~

This holds for every frame, narrow and wide, and for all ten stores.

1. Word ``w`` (address ``w``, 0 to 255) holds macroblock columns ``2w`` and
   ``2w + 1``: bits ``[127:0]`` column ``2w``, bits ``[255:128]`` column
   ``2w + 1``. Each half keeps release 1.6's 128-bit layout for its column.
2. Each store has a column wrapper, ``recon_ls_wide``, beside its macro
   wrapper ``recon_sram_256x256``. The unit gives the wrapper a 9-bit column,
   128 bits of data and a ``last`` bit, as it gave release 1.6's macro an 8-bit
   column and 128 bits.
3. Write of an even column: the 128 bits wait in the wrapper's 128-bit pending
   register. The macro is not accessed.
4. Write of an odd column ``2w + 1``: one access writes ``{new, pending}`` to
   word ``w``.
5. The lone last column of an odd-width row (the last column, even, marked by
   ``last``) is written at once and alone, with the column in both halves:
   ``{new, new}``. No half of a word that a row wrote holds stale or unknown
   data.
6. Every read wants the row above, which the previous macroblock row wrote. A
   column that waits in the pending register belongs to the current row and is
   never read: in ``u_ls_yi`` the reads at ``x`` and ``x + 1`` come before the
   write of ``x``; in the filter stores the write of ``x - 1`` comes before the
   read of ``x``, and when ``x - 1`` is even it waits in the register, so word
   ``x >> 1`` still holds the row above when it is read. A read returns both
   halves; the column's bit 0, registered with the address, selects one.
7. At each row's end no column waits: an even-width row ends on an odd column,
   an odd-width row on a lone write. A frame switch or a core reset in mid-row
   therefore leaves nothing that a later read takes: the first row of a frame
   reads no store, and each later row reads only columns that the row above
   wrote in the same frame.
8. Accesses per macroblock: reads as release 1.6 (``u_ls_yi`` 2, ``u_ls_ci``
   1, the filter stores 1 each); writes one for each pair of columns, plus one
   for the lone column. The write of ``u_ls_yf*`` and ``u_ls_cf*`` in the last
   column, with the flush, is at most two.

The cost is 1,280 pending flops (ten 128-bit registers), ten half-select
flops, 1,280 write multiplexers and 1,280 read multiplexers.

The read path
~~~~~~~~~~~~~

The line-store latency ``ls_read_latency`` allows four edges from the address
register of ``u_ls_yi`` or ``u_ls_ci`` to the intra predictor's input
register. Release 1.7 keeps release 1.6's two:

1. Edge n: the unit's address register launches the word address
   (``column >> 1``) and the half bit (``column[0]``).
2. Edge n + 1: the macro takes the address; ``rd_out`` is valid 218 ps later
   (typical view; 316 ps with the 45% SRAM derate).
3. The half-select (128 two-input multiplexers) stands in the column wrapper
   beside the macro, so 128 bits, not 256, cross to the unit.
4. Edge n + 2: the unit's input register captures, as in release 1.6.

No station is added. If the trial shows the read short of setup, a station
after the multiplexer takes edge n + 3, within the four. The filter stores
keep release 1.6's timing in ``recon_lf`` (read at the end of the vertical
pass, loaded two states later).

The floorplan in the slot
~~~~~~~~~~~~~~~~~~~~~~~~~

The die is release 1.5's, 448.416 x 179.28 um, with a core of 444.096 x
174.96 um. The macros take 37,989 um2, 48.9% of the core. With run 75's
15,628 um2 of cells and taps they fill 69.0% of the core, before the wider
stores' own logic (about 1,300 flops and 2,560 multiplexers, about 700 um2).

1. The west and north edges hold pins at the same places as release 1.5 (AXI4
   and entropy pins at y 51.0 to 128.3 um on the west edge; AHB-Lite, clock,
   reset and scan pins at x 144.3 to 304.2 um on the north edge; pixel pins at
   y 103.5 to 128.3 um on the east edge). A macro 84 um high on the west edge
   would stand in front of the west pins below y 86 um (north edge: above
   y 93 um), and one on the east edge's north end in front of the pixel pins.
   The west column and the north-east corner therefore keep macros 46.8 um high.
2. West column, as release 1.5: the reference windows in facing pairs, luma
   ``u_rw_y0``, ``u_rw_y1`` south-west and chroma ``u_rw_c0``, ``u_rw_c1``
   north-west, each pair around a 28 um channel, x 0 to 94.5 um (core).
   ``u_refetch`` writes them from the AXI4 pins; ``u_mc`` reads them in the band
   between the pairs.
3. South row: the ten line stores in five facing pairs (west store ``MY``,
   pins east; east store ``R0``, pins west), from x 94.5 um, where
   ``u_rw_y1``'s east edge has no pins, to the core's east edge. Five pairs of
   33.25 um stores take 332.5 um of the 349.6 um; each pair's channel is then
   3.4 um.
4. Order by data flow: (``u_ls_yi``, ``u_ls_ci``) first, under ``u_rec``,
   which reads and writes them; then (``u_ls_yf0``, ``u_ls_yf1``),
   (``u_ls_yf2``, ``u_ls_yf3``), (``u_ls_cf0``, ``u_ls_cf1``), (``u_ls_cf2``,
   ``u_ls_cf3``) under ``u_lf``, in the order that ``u_lf``'s edge units walk
   them.
5. North row, as release 1.5: ``u_cb0`` and ``u_cb1`` at x 122 um around their
   15 um channel, between ``u_ingress`` (writer) and ``u_itx`` (reader);
   ``u_mbb_r`` between ``u_rec`` (writer) and ``u_lf`` (reader); ``u_mbb_f`` in
   the north-east corner, between ``u_lf`` (writer) and ``u_egress`` at the pixel
   pins. The band between the rows is 44.2 um high under the 46.8 um macros
   and 91.0 um high elsewhere.
6. No 84 um store stands over another: two would leave 7.0 um between them, a
   wall across the core. The ten stores need 332.5 um of the 349.6 um, so one
   edge holds them only with narrow channels. With release 1.5's rule of
   28 um a channel, five pairs take 472.5 um and two rows of stores would
   overlap by 123 um.

Channels and pin access. Each ``fakeram7_256x256`` has 523 signal pins on its
west edge (east when flipped), on M4, 0.024 um squares at 0.144 um pitch (three
M4 tracks of 0.048 um a pin), over 75 um of its 84 um. A pair faces 1,046 pins
into its channel. Release 1.6's routed trial (run 68, section Release 1.6
compact derivative, Channels) shows that 6% to 33% of a pair's nets leave
through the channel's mouth; the rest leave over the macros on M5 to M7,
which the macros' LEF leaves free (it obstructs M1 to M4). The plan relies on
that for all of them:

1. Each pin takes M4 into the channel and a via to M5 there: 1,046 V4 vias in
   3.4 x 75 um.
2. From M5 a net climbs to M6 and crosses its own macro west (the ``MY``
   store) or east (the ``R0`` store): 523 nets over 75 um, 7.0 a um, against
   15.6 M6 tracks a um (0.064 um pitch), 45%.
3. Over the macro the net turns north on M5 or M7 to the band: 693 M5 tracks
   (0.048 um) and 519 M7 tracks (0.064 um) over 33.25 um, 1,212, less the
   straps (M5 0.12 um every 5.4 um, M7 0.544 um every 10.8 um: about 15%),
   about 1,030 for 523 nets, 51%.
4. In the channel: 94 M3, 71 M5 and 53 M7 tracks (3.4 um), 218, for the nets
   that stay in it.

Global route judges the vertical use over the stores and the detailed router
the access to each pin. If either fails, the trial widens the channels: taking
the reference windows' channels from 28 to 15 um gives 26 um, 5.2 um a
channel; beyond that the row needs an overlap, which item 6 excludes.

Power grid and IR drop. The grid is release 1.5's (M1 and M2 rails, M5 and M6
straps every 5.4 um, M7 straps every 10.8 um; the block's supply pins are its
M7 straps, fed where the chip's M8 straps cross them). The IR analysis takes
8 mW for each ``fakeram7_256x256``, 4 mW for each ``fakeram7_64x256`` and 2 mW
for each ``fakeram7_128x64``: 108 mW, against 68 mW in release 1.6. 80 mW of it
stands in the south row, 84 um deep. The stores' supply pins are M4 stripes
across each macro, fed by the M5 and M7 straps over it. The risk is the
stores' far south end and the cells beside it; the block's share is 1.5%.
If the trial's IR exceeds 1.2%, the M7 straps go to 5.4 um over the south row,
as release 1.6 did on its whole core.

Pins unchanged. ``flow/pins_copy.tcl`` copies release 1.5's pins
(``views/eco2/recon_pins.def``) without release 1.6's moves, and sign-off's
``[frozen]`` check compares ports, pins, pin order and outline with that view.

The long buses
~~~~~~~~~~~~~~

A third of the die's width is 149.5 um, release 1.5's bound. Release 1.5's
table (run 66) holds 20 buses of 64 bits or more whose longest bit crosses it.
Release 1.7 moves the line stores east and doubles their width, so that:

1. Each store's read data (``rd_out``, 256 bits) stays inside its column
   wrapper, which the placer keeps beside the macro; 128 bits go to the unit.
2. The filter stores reach from x 163.4 um (``u_ls_yf0``) to x 444.1 um
   (``u_ls_cf3``, core coordinates), 280.7 um; ``u_lf`` stands over the middle of them. Its write
   data (``u_lf.mbbf_wdata``, 256 bits to ``u_ls_yf*``; the chroma rows to
   ``u_ls_cf*``) and the read data back are the buses most likely to cross
   149.5 um.
3. ``u_rec``'s reads of ``u_ls_yi`` and ``u_ls_ci`` stand under it and stay
   short.

Every such bus gets a row in the bus plan by the committed rule
(``tools/bus_plan_rows.py``) from release 1.7's own measured table, and the
check holds each bit as planned.

The SRAM clock plan
~~~~~~~~~~~~~~~~~~~

The 18 macros keep their access clock gates (release 1.4's scheme: enable
``ce | ce_q``, test enable ``scan_en``) and the clock plan's relays
(``flow/clock_plan.tcl``), with each gate placed beside its macro's clock pin.
The ten stores' clock pins are on the macros' pin edges, in the channels. The
plan's figures per macro (insertion, hold in, the write, read and read-hold
slacks) are redone on the new places. The pending registers and half-select
flops are ordinary flops on the unit's clock.

The scan plan
~~~~~~~~~~~~~

Release 1.6 has 20,232 scan flops in 16 chains of 1,264 and 1,265. Release
1.7 adds 1,290 (the pending registers and half bits) and about 30 from the
widened positions: about 21,550, 16 chains of about 1,347, within 5% of each
other. ``flow/scan_stitch.tcl`` builds them as before; every chain flushes.

Own checks' constraints
~~~~~~~~~~~~~~~~~~~~~~~

Every own timing check of release 1.7 (bus plan, clock groups, idle power,
SRAM slack) reads release 1.7's constraints (``flow/recon.fast.sdc`` first),
and fails when the clock period or the SRAM derate that it reads differs
from release 1.7's limits. Each is seen to fail once on a bad input. This
closes Known weaknesses item 53 for release 1.7.

Targets
~~~~~~~

The targets are the specification's limits for release 1.7, given beside
release 1.6 (run 75) and release 1.5 (run 66) in the section Release 1.7
layout: release 1.5's slot (locked); utilisation as the project's check gives
it, held to within 2 of the plan's figure (69%); pins against
``views/eco2/recon_pins.def`` by ``frozen``; setup at SS at 0.900 ns in
``func`` with the 45% derate, shift at 10 ns, hold at FF in both modes,
``hclk`` at 2 ns; static IR drop within 1.5% with the 8 mW stores; workload
power at TT at 1.11 GHz at most 163 mW on the narrow and the wide workload
(release 1.4's 123 mW and the 40 mW that the ten stores add to the fixed
allowance); idle ratios at most 15%; SLVT at most 25%; hold buffers at most
4,977; port skew within 45 ps and clock slew at most 60 ps at TT; 16 chains
within 5%; the four-state reset; latencies at most 4 and 3 cycles; throughput
at most 240 cycles a macroblock on ``workload`` and on the wide workload.


Release 1.7 layout
------------------

This section corrects the plan of section Release 1.7 wide derivative from
the trials and gives the layout as built. Runs 77 to 81 are the trials, run
82 the first layout by ``make wide`` and run 83 the layout before the mends
(``runs/wide_layout.rst``). Figures are the flow's own at SS with the 45% SRAM
derate unless they name sign-off, and are run 83's. The layout of record on
the mended RTL is run 92, with rows under the line stores (item 60 of Known
weaknesses); its figures are in the README and in the run record "Mends of
releases 1.6 and 1.7".

Corrections to the plan
~~~~~~~~~~~~~~~~~~~~~~~

1. The half bit (ninth review, X1). The read path's step 1 registers the
   column's bit 0 "with the address". ``recon_ls_wide`` loads ``half_q`` at
   the edge at which the macro takes the address (edge n + 1) and holds it
   until the next access; the plan's wording would select column 5's half for
   column 4's above read. The RTL was right from its first commit.
2. The read latency (X2). The line-store read takes 2 of its 4 edges, as in
   release 1.6. The first wide probe counted the above and above-right reads of
   one word as one read of 3 edges; the probe of ``make wide-latency`` counts
   each read edge, and gives 2 on the RTL and the synthesised netlist in all
   12 bench runs (wide frames among them) and the final netlist.
3. Stores that meet at their pinless edges (runs 77 and 78). On the 0.432 um
   grid a 33.25 um store is 76.97 steps, so abutted stores stand 0.014 um
   apart and give 20 spacing markers on M1 to M4 (run 77). Plan ``wide``
   puts 0.446 um there (``flow/macros_wide.tcl``).
4. Channels (X3, X4, X5). On the grid the channels are 2.606 um (``u_ls_yi``,
   ``u_ls_ci``) and 3.038 um (the other four), 166 and 194 tracks of M3, M5
   and M7. The plan read release 1.6's channel table as shares of a pair's
   nets; they are shares of tracks (X4). On run 80 112 to 163 of each pair's
   1,046 nets leave through the channel's mouth (67% to 84% of its tracks)
   and the rest leave north over the stores on M5 and M7: 123 (``u_ls_ci``)
   to 616 (``u_ls_yf3``) nets cross a store's north edge, M5 up to 66% over
   ``u_ls_yf3`` (``tools/cut_tracks.py``). Every pin is reached: 0 markers
   after detailed routing and after the ECO in runs 78, 80, 81, 82 and 83.
   The fallback of wider channels was not needed (X5).
5. The itx region (run 79). Release 1.2's region for ``u_itx`` and ``u_dq``
   (``flow/place_margin.tcl``) reached down to 2 um above the stores and held
   the band over the four west stores; their column wrappers stood 88 to
   124 um from their macros and the tree stage ended at -229.5 ps. Under plan
   ``wide`` the region starts 20 um above the stores.
6. The power grid and IR drop (X6). With M7 straps every 10.8 um sign-off's
   ``ir`` gave 1.37% (run 80), with the worst node at clock buffers at
   (92, 127) um beside ``u_rw_c1``, not at the stores (0.49% at
   ``u_ls_cf3``). With M7 every 5.4 um, as release 1.6 has it: 1.14% (run
   81). Plan ``wide`` takes 5.4 um (``flow/pdn.tcl``): 656 ``VDD`` and 664
   ``VSS`` feed points.
7. Area (X8). The stores' wrappers take 7,167 cells; the cells and taps take
   16,859 um2 on run 83, and utilisation is 70.6%, against the plan's 69%.
   The utilisation check and the floorplan check hold 69% +- 2.
8. Constraints. The mode SDCs derate release 1.0's three SRAM masters by
   name. Release 1.7's ``flow/recon.wide.sdc``, read first, names its masters
   (``fakeram7_256x256`` in place of ``fakeram_256x128``) in
   ``sram_masters``, which ``flow/recon.fast.sdc``, ``flow/recon.func.sdc``
   and ``flow/recon.shift.sdc`` now read, with release 1.0's three as the
   default. Run 82 derated the new stores by a file read after
   ``flow/recon.fast.sdc``, which still named ``fakeram_256x128``; sign-off's
   ``sdc`` check, which reads only the design's libraries, failed on it.
   Run 83 is the same layout on the corrected files: the same cells, places,
   LEF, Liberty and pins view; only the SDC views' headers differ.

The floorplan as built
~~~~~~~~~~~~~~~~~~~~~~

=========================  ==================================  ========  =====================================
macros                     x (die, um)                         y         reason
=========================  ==================================  ========  =====================================
``u_rw_y0``, ``u_rw_y1``   2.160, 63.504 (MY, R0)              2.160     ``u_refetch`` writes them from the west
                                                                         AXI4 pins; ``u_mc`` reads them
``u_rw_c0``, ``u_rw_c1``   2.160, 63.504 (R180, MX)            130.296   the same, under the north edge
``u_ls_yi``, ``u_ls_ci``   97.200, 133.056 (MY, R0)            2.160     under ``u_rec``, beside ``u_mc``'s band
``u_ls_yf0`` to ``yf3``    166.752, 203.040, 236.736, 273.024  2.160     under ``u_lf``, in the order of its
                                                                         edge units
``u_ls_cf0`` to ``cf3``    306.720, 343.008, 376.704, 412.992  2.160     under ``u_lf``'s east half
``u_cb0``, ``u_cb1``       124.416, 156.384 (R180, MX)         155.496   between ``u_ingress`` and ``u_itx``
``u_mbb_r``                236.736 (MX)                        130.296   between ``u_rec`` and ``u_lf``
``u_mbb_f``                412.992 (MX)                        130.296   between ``u_lf`` and ``u_egress``
=========================  ==================================  ========  =====================================

The clock gates' fence stands beside the ``clk`` pin at x 181.34 to
219.34 um, y 147.12 to 177.12 um, as in release 1.5: between ``u_cb1`` (east
edge 173.1 um) and ``u_mbb_r`` (236.7 um), over no macro. Release 1.6's W6
(the fence over ``u_cb0`` and its channel) does not arise in this slot.

Targets
~~~~~~~

==========================================  ======================  ======================  ======================
target (limit)                              run 83 (1.7)            run 75 (1.6)            run 66 (1.5)
==========================================  ======================  ======================  ======================
die (1.7: release 1.5's slot)               448.416 x 179.280 um    356.400 x 179.280 um    448.416 x 179.280 um
utilisation, own check (1.7: 69% +- 2)      70.6%                   64.5%                   51.5%
ports, pins, order, outline (``frozen``)    3 of 4; core open       ports, order kept       0 changes
setup at SS, 0.900 ns, func / shift         +16.1 / +249.7 ps       +30.8 / +78.1 ps        +15.6 / +312.2 ps
speed reached (estimate)                    883.9 ps, 1.131 GHz     869.2 ps, 1.150 GHz     884.4 ps, 1.131 GHz
hold at FF, both modes                      +6.2 ps                 +5.7 ps                 +1.7 ps
``hclk`` 2 ns, shift 10 ns                  met                     met                     met
static IR drop (1.5%)                       1.10%                   1.13%                   1.22%
workload power at TT (1.7: 163 mW)          158.3 mW; wide 159.3    113.7 mW                115.3 mW
idle ratio, cells / block (15%)             12.09% / 14.93%         4.38% / 9.17%           4.36% / 9.01%
SLVT (25%), LVT, leakage                    9.15%, 13.69%, 2.45 mW  8.45%, 13.34%, 2.44 mW  9.19%, 13.58%, 2.45 mW
hold buffers (4,977)                        3,086                   3,687                   4,977
port skew (45 ps), clock slew TT (60 ps)    39.1 ps, 44.2 ps        23.6 ps, 45.6 ps        30.5 ps, 41.7 ps
clock tree: buffers, gates, power, mean     2,297, 47, 10.83 mW,    1,994, 47, 8.86 mW,     2,038, 47, 9.27 mW,
insertion at SS                             302.6 ps                267.4 ps                336.6 ps
scan: 16 chains within 5%, flush            1,347 to 1,348, flush   1,264 to 1,265, flush   the same
four-state reset                            met, RTL and netlists   met                     met
latencies (4 and 3 cycles)                  2 and 3                 2 and 3                 2 and 3
throughput, workload / wide (240 cycles)    148 / 158 an MB         148 / --                148 / --
cells synthesised / placed                  93,952 / 108,885        86,718 / 100,928        86,718 / 104,060
wire length                                 1,446,411 um            1,017,484 um            1,373,560 um
routing (M1 to M7, DRC, LVS)                M2 to M7, 0, clean      M2 to M7, 0, clean      the same
bus plan (a third of the die)               19 held, as planned     20 held, as planned     20 held, as planned
==========================================  ======================  ======================  ======================

Setup and hold, power, IR, clock and wire figures are sign-off's (run 83,
``signoff run signoff/recon_wide.toml --record``); the wide workload's power
is sign-off's ``power`` group alone on ``signoff/recon_wide_wideload.toml``
(the run ``wideload``); utilisation, idle ratios, scan, reset, hold buffers
and the bus plan are the project's checks on run 83 (``make wide-checks``,
``wide-hold-census``). Release 1.7 synthesises 93,952 cells (sign-off counts
93,020 of them as synthesised, after its own sweep).

Hold buffers and the SRAM clock plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The census (``make wide-hold-census``) counts 3,086 hold buffers on run 83,
against 3,687 on run 75 and 4,977 on run 66: 662 at SRAM inputs (624 on
``wd_in``, 38 on controls), 1 at an output port, 1,521 at flop D pins, 804 at
scan inputs and 98 other. The branch trace (``make wide-hold-branches``)
places 1,376 of the 1,521 D-pin buffers on input-port paths, into
``u_port_r`` (1,070) and ``u_port_ent`` (306), whose capture registers sit
17.3 to 24.3 ps later than the ports' reference register at FF: the cause
that Known weaknesses items 39 and 51 give. No change was made to it in
release 1.7.

The SRAM clock plan (``5_cts.clock_plan.txt``) leaves every macro's input
hold positive after the plan and seven under its 20 ps guard:
``u_ls_yf0`` 4.0 ps, ``u_cb0`` 5.8 ps, ``u_ls_ci`` 9.4 ps, ``u_ls_cf3``
11.5 ps, ``u_mbb_r`` 12.0 ps, ``u_mbb_f`` 13.1 ps and ``u_ls_cf2`` 13.8 ps.
Release 1.6's W4 (the east stores and ``u_mbb_f`` short of the guard) is
redone: ``u_ls_cf0`` and ``u_ls_cf1`` now meet it (30.0 and 29.6 ps);
``u_ls_cf2``, ``u_ls_cf3`` and ``u_mbb_f`` stay short, and W4 stays listed
with these figures (ninth review X7).

Known weaknesses
----------------

These weaknesses are known. Items 3 to 6 are faults of release 1.0 that release
1.1 mends. Items 14 to 16 are faults of releases 1.0 to 1.2 that release 1.3
mends. Items 22 to 25 concern release 1.2's layout, which release 1.3 keeps.
Items 26 to 29 concern release 1.3 alone, items 31 to 37 release 1.4,
items 38 to 44 release 1.5, items 45 to 53 release 1.6, and items 54 to
60 release 1.7. The
others are open in every release unless they say otherwise.

1. The model has not been compared with an independent VP8 decoder. The model and
   the RTL agree in every bench run, but both come from this project's reading of
   RFC 6386, so a misreading that both share passes every test.
2. The loop filter clamps the level after the segment step as well as at the end,
   as libvpx does. A decoder that follows the RFC's reference code gives other
   pixels where the segment step leaves 0 to 63 and the deltas are not zero
   ("Eidsvoll-RECON algorithms", section Loop filter). The dequantiser clamps the
   segment's quantiser index to 0 to 127 before the factor deltas are added, as
   libvpx does. A decoder that follows the RFC's reference code gives other
   pixels where a segment's index leaves 0 to 127 and a factor delta is not zero
   ("Eidsvoll-RECON algorithms", section Dequantisation).
3. Release 1.0, mended in release 1.1: a 4x4 mode code of 10 to 15 is not
   reported as malformed. The model rejects such a code, and the unit's pixels for
   it are not defined.
4. Release 1.0, mended in release 1.1: ``hresetn`` alone sets
   ``IRQ_STATUS.frame_done`` or ``IRQ_STATUS.error`` without an event when the
   core has toggled that event an odd number of times since its last core reset
   ("Eidsvoll-RECON interface", section Differences from release 1.0). The bench's
   ``ahb`` run resets the fabric before any frame of the run has completed, so it
   does not see this. A one-off simulation of ``recon_ahb`` alone showed the bit
   set 6 ``hclk`` cycles after ``hresetn`` rose. It is not committed. In release
   1.1 the case ``fabric_reset`` covers it.
5. Release 1.0, mended in release 1.1: after a core reset the core's copy of
   ``AXI_ATTR`` is 0 until the register file has sent it again, while
   ``ent_ready`` rises five ``clk`` edges after ``rst_n`` with ``CTRL.enable``
   kept, so the first requests can carry 0 ("Eidsvoll-RECON interface", section
   Differences from release 1.0). Release 1.0's bench sets no ``AXI_ATTR`` other
   than 0 before a core reset. In release 1.1 the case ``attr_reset`` covers it.
6. Release 1.0, mended in release 1.1: ``u_ingress.frame_load`` is a one-cycle
   pulse from a flop on the gated clock ``clk_ingress``. The parser's ``busy``
   falls once it takes the last beat (beat 4) of a frame message. With no entropy
   beat at the parser in the next 2 cycles, ``clk_ingress`` stops with
   ``frame_load`` held at 1. ``u_seq``, on the free ``clk``, reads it again after
   its first advance and places the frame's second MB at (0, 0), and every later
   MB one column behind: the pixels are wrong after a legal pause of the entropy
   link. Release 1.0's ``stalls`` run happens not to leave that pause. The fault
   was found by running the latency monitor in the four-state simulator on
   release 1.1. In poppy 8 of 40 seeds of the ``stalls`` run fail on release 1.0;
   in Verilator all 40 fail with the case ``frame_gap`` (run record "Release 1.1
   bench cases").
7. The latency monitor that shows both fixed latencies on the netlists runs outside
   the sign-off bench, since sign-off's design check refuses a bench that reaches
   inside the design. It starts the netlists from unknown values only, while
   sign-off's gate-level runs start from random values and all ones. It covers 12
   of the 15 turnarounds of a B_PRED MB, and its simulations have no cell or wire
   delays. Its figures are of run 14's and run 19's netlists (run record "Fixed
   latencies on the netlist"; "Eidsvoll-RECON units", section Fixed latencies on
   the netlist).
8. Mutants 7 and 95 survive sign-off's draw. The unit benches ``gate_check`` and
   ``port_tb`` kill them, and sign-off counts neither. The argument that mutant 95
   cannot be seen at the ports holds only for an AXI4 slave that returns data for
   the requests it has taken, and no run tests a slave that breaks that rule (run
   record "Surviving mutants of run 14").
9. The block holds 103,407 placed cells on run 19, 2.07 times the estimate of
   about 50,000, and 105,020 on run 55 (release 1.4). The loop filter alone
   takes about 27,000 cells (run 14).
10. The SRAMs have a typical timing view only. Every path through an SRAM is an
    estimate at SS and FF. Releases 1.0 and 1.1 derate the view 10%, less than
    the cells' own spread: run 19's ``clk`` insertion delay is 329.2 ps at SS and
    241.7 ps at TT, a ratio of 1.36. Timed at 45% (run 30), release 1.1 misses
    setup at SS by 64 ps on ``u_cb0``'s read into ``u_itx``. Release 1.2 is
    timed at 45% and meets it (section Release 1.2 layout), but 45% is itself a
    figure taken from the kit's logic cells: the kit's SRAM-threshold cells
    slow by a median of 1.43 to 1.50, up to 11 ps more on a read, and one
    figure serves every arc of the macro (section Constraints). The macros'
    share of the workload power rests on the same view.
11. ``STALL_ENT`` and ``STALL_AXI`` count only the cycles in which one unit alone
    holds the pipeline, so they understate the waiting when several units are
    busy.
12. The egress sends at most one pixel beat in 3 cycles. A 13-beat tile takes at
    least 39 cycles on the link, and the two tiles of the last column at least 77.
13. The equivalence proof takes the unknown values of three RTL array reads past
    their end as don't care, so it says nothing about those values (run record
    "Equivalence of the placed netlist").
14. Releases 1.0 to 1.2, mended in release 1.3: the unit does not read
    ``axi_rid``. It relies on the slave returning every burst in order on one ID,
    and a write of ``AXI_ATTR`` while bursts are outstanding changes ``arid`` under
    them. Release 1.3 still does not read ``axi_rid``; its core changes
    ``AXI_ATTR`` only with no burst outstanding, so the slave needs to keep the
    order of each ID only.
15. Releases 1.0 to 1.2, mended in release 1.3: ``hresetn`` alone returns
    ``AXI_ATTR`` to 0 and sends it to the core while bursts with the old ``arid``
    can be outstanding. With a slave that may return bursts of different IDs out
    of order, the pixels of the MBs whose bursts straddle the change are not
    defined ("Eidsvoll-RECON interface", section Differences from release 1.2).
16. Releases 1.0 to 1.2, mended in release 1.3: a malformed beat and an AXI4
    error response that set their ``ERROR`` bits less than one ``hclk`` cycle
    apart flip the error toggle twice between two samples of the fabric side, so
    ``IRQ_STATUS.error`` is set once or not at all, while ``ERROR`` and
    ``STATUS.error`` read 1 ("Eidsvoll-RECON interface", section Differences from
    release 1.2).
17. The block's constraints cover the functional mode and scan shift. A scan
    capture cycle is timed in neither.
18. The GDS holds the 18 SRAM cells empty, since the kit has no layout for them,
    so DRC and LVS judge the block without the memories' layout.
19. Frames with many SPLITMV or B_PRED MBs are not held to 240 cycles an MB, and no
    run record gives their cycles an MB.
20. Releases 1.0 and 1.1 hold a bus in the bus plan by its median bit, so
    ten buses over 64 bits whose longest bits pass a third of the outline have
    no route, station or repeater plan there (section Long buses). Release 1.2
    holds every bus of 64 bits or more by its longest bit ("Eidsvoll-RECON bus
    plan", section Release 1.2: the plan by every bit).
21. The third design review read the plan on the fixed outline and the release 1.1
    engineering change ("Eidsvoll-RECON design review", section Third review:
    release 1.1 and the outline). Its finding R1 is closed in release 1.3 and
    stays open in releases 1.0 to 1.2. R2 and R4 are closed in release 1.2 and
    stay open in releases 1.0 and 1.1.
22. Release 1.2 needs 6,061 hold buffers against release 1.0's 5,085; 3,783 of
    them stand at SRAM inputs (run record "Release 1.2 layout", section Hold at
    its cause). Its clock tree reaches the port flops at a mean of 363.8 ps at
    SS against about 303 ps on run 34. The cause is traced in section Release
    1.4 power and area (The tree's deeper delay since run 34); releases 1.2 and
    1.3 keep it.
23. The coefficient buffers and two port flops are clocked by buffers of their
    own, chosen at the tree with placed wires (section Release 1.2 layout). A
    later change of the tree must keep their advance within its window; the
    flow stops outside it, but only at the tree stage.
24. The bus plan's rows of release 1.2 are written by rule from run 36's own
    measured figures. They hold later changes of this layout, and they do not
    show that another floorplan would give shorter buses.
25. The fourth design review read the plan of release 1.2 before its layout
    ("Eidsvoll-RECON design review", section Fourth review: release 1.2
    floorplan). Its findings S1 to S13 are closed by run 36, some with a reason
    and no change (S5, S7, S8): ``recon_seq`` splits into two groups, 20% of
    ``recon_mc`` stands east beside ``recon_rec``, and ``recon_ahb`` stands 70 to
    100 um from its pins. Each keeps its timing at SS with 45%, and none has a
    bus of 64 bits or more that the plan does not hold.
26. Release 1.3's core takes a new ``AXI_ATTR`` only at an edge with no burst
    outstanding. Within a frame the wait has no fixed bound: it ends at the
    frame's drain at the latest, 7.8 ms for a 3840 x 2160 frame at 240 cycles an
    MB (fifth design review, case 5). Write ``AXI_ATTR`` between frames, or with
    ``CTRL.enable`` at 0, when the value must take effect at once.
27. In release 1.3 an error event that comes before the fabric side has taken the
    last flip waits. It sets ``IRQ_STATUS.error`` up to 10 ``hclk`` cycles and 5
    ``clk`` cycles after the event before it, and ``rst_n`` drops it with
    ``ERROR`` ("Eidsvoll-RECON interface", section Interrupts, items 3 and 7).
28. In every release ``rst_n`` must stay low for three ``hclk`` periods at least.
    "Eidsvoll-RECON interface", section Resets, gives the reason and what a
    pulse of one ``hclk`` period does to ``IRQ_STATUS``. With ``hclk`` at 9.7 ns,
    a pulse of one ``clk`` cycle keeps the core's reset indication up for 9.0 ns,
    and the fabric side can miss it: it then sends ``AXI_ATTR`` no more, so
    ``ent_ready`` stays low until ``AXI_ATTR`` is written (fifth design review,
    T2). No bench run holds ``rst_n`` low for one ``hclk`` period or less. The
    bench case attr_wait_reset, in both reset runs, holds it low for two
    ``hclk`` periods and less than one ``clk`` cycle more, shorter than the rule
    allows.
29. Release 1.3 takes 13 spare cells: five of cluster 85's ten, three of cluster
    94's and two of cluster 72's, the clusters nearest the register file's core
    side, and one each of clusters 47, 67 and 70. A later change near
    ``u_ahb.u_core`` finds fewer spares within 40 um. Two inverters of release
    1.2 now drive nothing: the one after the attribute request's synchroniser and
    the one after ``u_seq.error_event_q``, whose loads the change moved.
30. In every release a beat that the entropy link takes at the first or second
    rising edge of ``clk`` after a write of ``CTRL.soft_reset`` completes is
    parsed before the request reaches the core: a malformed one sets
    ``ERROR.malformed`` and ``IRQ_STATUS.error`` before the soft reset clears
    ``ERROR`` ("Eidsvoll-RECON interface", section Resets, soft reset, item 4;
    item 63 gives the beats taken later, up to the pipeline reset). A bench
    probe with the malformed beat moved 1 to 6 ``clk`` cycles after the write
    found it at ``hclk`` 2.0 ns and 9.7 ns. The bench case error_soft_reset
    keeps its beat before the write completes.
31. Release 1.4 needs 5,227 hold buffers (run 55), against the target of 3,030
    and run 36's 6,061. The SRAM inputs take 1,796 (3,783 on run 36); flop D
    pins take 2,799 (1,550). Three layouts with different fixes (runs 47, 48 and
    55) gave 5,648, 4,798 and 5,227; run 48, the fewest, failed sign-off's port
    skew and hold at the AXI4 read data. The rise at the flops follows the
    tree's larger spread (sign-off clock skew 130.8 ps against 94.7 ps) and is
    not traced to single branches (section Release 1.4 layout).
32. The macro power figures rest on the kit's SRAM view, which charges the clock
    pin's energy at every edge whatever ``ce_in`` is. A macro that gates its
    clock inside on the chip enable would save less from release 1.4's gates.
    Sign-off adds the requirements' 68.0 mW allowance for IR analysis to the
    macros at every activity, so the block's idle power, counted with it, is
    68.01% of the workload's (run 55), not within 15%; with the macros' Liberty
    power it is 9.09%.
33. Each gate's enable path (``ce`` through the OR with ``ce_q`` into ``ENA``)
    is timed by sign-off, but the clock plan does not score it: a macro clock
    advanced further could fail ``ENA`` setup before it fails ``ce_in`` setup.
    Run 55 meets setup everywhere (sign-off ``slack``).
34. The clock plan moves a macro's clock in steps of 21 to 71 ps (the nets up
    its branch), so eight macros keep less than the budget's 20 ps on some side
    on run 55, ``u_ls_cf3`` -55.9 ps and ``u_mbb_f`` -42.7 ps of input hold.
    Finer steps (a smaller own buffer, a delay cell) were not tried.
35. The gate passes one edge after each access, so that the macro's read data go
    unknown as with a free clock. This costs the difference between the mean
    access duty (0.083) and clock duty (0.124) in the macros' clock energy, about
    2 mW of the workload's, and keeps the bench's check of stale read data.
36. Port registers are held to the mean of every register by buffers of their
    own (eight flops on run 55) and by the gates of whole groups (run 55:
    ``u_port_ar.u_icg_bank`` and ``u_seq.u_icg_stage``). Run 55's port skew is 45.3 ps against
    sign-off's 50 ps. A later change to the tree must keep it; the flow's own
    reading is taken at the tree on placed wires, 20 to 40 ps from the routed
    figure.
37. A trial that let the tree's buffers stand in ``ingress_region`` and
    ``itx_region`` took 54 ps from the latest sink at the tree stage on run 36's
    placement; it was not legalised, routed or signed off, and release 1.4 does
    not use it. Laid out on release 1.5's placement (run 59), it moved the mean
    arrival of every register 2.2 ps earlier and gave 5,071 hold buffers against
    4,176; release 1.5 does not use it either.
38. Release 1.5 keeps +1.7 ps of hold at FF and +15.6 ps of setup at SS (run 66,
    sign-off). The ECO keeps 6 ps of hold on its own extraction, which gave
    +6.2 ps where sign-off's gives +1.7 ps. A later change of the layout has
    little hold in hand at the paths from ``u_port_ent``'s FIFO entries into
    ``u_ingress``.
39. The hold buffers on the input ports' paths stay: 1,343 of run 66's 2,224 at
    flop D pins, on the 387 inputs of ``axi_rdata`` and ``ent_data``. The inputs'
    reference register and the input registers share no clock path, so the
    check takes no reconvergence credit (about 18 ps at FF), and the input
    groups still sit 17.6 and 28.1 ps after the reference at FF. Moving the
    receiving ports' units earlier moved part of the need onto the paths from
    ``u_port_ent``'s entries into ``u_ingress`` (343 buffers, 83.7 ps of skew at
    FF), whose gate is the latest of the units.
40. The ECO's port registers step (``flow/eco_port_skew.tcl``) times each
    candidate with the new nets estimated from placement and the rest
    extracted; the routed result is read again only by sign-off. Run 66's worst
    port register lies 27.8 ps after the mean at SS by the flow's reading.
41. At ``clk`` 0.9 ns the locked bench runs ``hclk`` at twice ``clk``'s
    period, 1.8 ns, unless a run sets ``hclk_ns``. Release 1.5's design file
    sets ``+hclk_ns=2.0`` on each run that set none, and the runs' names carry
    it; the bench itself is unchanged.
42. ``checks/load_design.tcl`` extracts a routed DEF when no SPEF is given.
    Until release 1.5 it handed the extraction to the timer directly. Under
    laypnr that reaches the timer not at all (LPN-0014); under OpenROAD, where
    the project's checks run, it reached it with less load than the same
    extraction written and read back as SPEF: on run 55 the ``idle_power``
    check's workload power of the standard cells was 28.10 mW, against 32.54 mW
    read back and sign-off's 33.8 mW. The step now writes the extraction and
    reads it back. With release 1.5's scripts run 55's idle ratios are 3.99%
    and 8.75% (its record: 3.69% and 9.09%), and the clock groups' figures
    change likewise; release 1.4's records keep the figures of its commit. The
    bus plan and SRAM slack checks read the views' SPEF and do not change.
43. ``checks/bus_plan_bits.tcl`` and ``flow/sram_slack.tcl`` read the SDC before
    the parasitics, so a port path in them is timed against a reference
    register picked without wires (seventh design review, V1). Their held and
    tabled paths start and end at registers and macros; they are left so that
    releases 1.2 to 1.4 keep their committed tables.
44. The speed that run 66 reaches is an estimate from sign-off's worst setup
    slack at SS: 900 - 15.6 = 884.4 ps (1.131 GHz). The layout was not closed
    at that period, and hold, port skew and the port budgets were not timed
    there.
45. The hold census counts a stage's hold buffers from its database and holds
    the count to the stage log's "Inserted" lines. The setup repair's
    near-miss step (RSZ-9940) inserts hold buffers with no such line (run 69:
    4 at the tree, 13 at global route). Where a stage's log shows that step,
    the census now takes more buffers than the log counts and names the
    difference in its record; a fault that adds buffers in such a stage
    would pass unseen. Run 75's logs show no near-miss step.
46. The SRAM clock plan still leaves the east line stores and ``u_mbb_f``
    short of input hold at the tree stage (run 75: ``u_ls_cf1`` -17.0,
    ``u_ls_cf2`` -25.7, ``u_ls_cf3`` -26.8 and ``u_mbb_f`` -22.7 ps, against
    the plan's 20 ps guard). Their clocks come through two or three relays
    and the shared trunk, whose stages set the arrival (eighth design review,
    W4). Their inputs hold 1,587 of the census's counts by macro on run 75
    (a buffer counts once for each macro and kind of pin it feeds), where
    1,754 buffers sit at SRAM inputs in all. On run 100 the plan hangs
    ``u_ls_cf0`` to ``u_ls_cf3`` from the root through relays and
    ``u_mbb_f`` from clknet_2_2_0_clk through one, and leaves ``u_mbb_f``
    -13.4, ``u_ls_cf3`` -12.8, ``u_ls_ci`` -8.8, ``u_ls_cf2`` -7.4 and
    ``u_ls_yf3`` -1.3 ps at the tree; their inputs hold 985 of the census's
    counts by macro on run 100, where 1,327 buffers sit at SRAM inputs in all
    (``runs/hold_census_run100.rst``). Fewer
    and stronger stages, or an early branch of their own, were not tried.
47. The relays and trunk relays run on the free-running clock, ahead of each
    macro's gate, and toggle when the block is idle (W5). Run 75's idle
    ratios with them are 4.38% and 9.17% (release run 76).
48. The clock gates' fence beside the ``clk`` pin follows the pin 46 um west,
    over the east 5.8 um of ``u_cb0`` and the coefficient buffers' channel,
    and keeps about 118 um2 of rows (W6). The worst IR node lies in the rows
    of clock buffers below it (W2): 1.13% on run 75. A fence east of the pin
    (runs 73 and 74) failed the ECO's routing.
49. The placer takes its own density on this outline (0.75 for the script's
    0.50, GPL-0302): the script's setting has no effect (W7).
50. The south row leaves 5.6 um west of ``u_ls_yi`` and 7.9 um east of
    ``u_ls_cf3`` without rows, under the 20 um that a row needs.
51. The paths from ``u_port_ent``'s FIFO entries into ``u_ingress`` keep their
    hold buffers, as in release 1.5 (item 39): 239 of run 75's 1,421 at flop D
    pins, with 63.3 to 76.2 ps of skew at FF between the entries' gates and
    ``u_clkrst.u_icg_ingress`` (``runs/hold_branches_run75.rst``). The input
    ports' paths take 1,037.
52. The speed that run 75 reaches is an estimate from sign-off's worst setup
    slack at SS: 900 - 30.8 = 869.2 ps (1.150 GHz). The layout was not closed
    at that period.
53. Release 1.6's own checks that time the layout (bus plan, clock groups,
    idle power, SRAM slack table) first ran on run 75 with their default
    constraints, ``clk`` at 1,000 ps and no SRAM derate, because the build
    never set release 1.6's constraints for them. Their first figures (idle
    4.04% and 8.92%) were published and then replaced. Commit aba29c3 sets
    release 1.5's constraints for them; release run 76 ran them again on the
    same layout: idle 4.38% and 9.17%, 20 held buses as planned, the bus
    plan's rows unchanged. No check compares the constraints that an own
    check reads with sign-off's. Release 1.7 closes this for itself: its own
    timing checks fail when the periods or SRAM derates that they read differ
    from its limits (section Release 1.7 wide derivative, Own checks'
    constraints; ``make wide-checks-bad``).
54. Release 1.7's SRAM clock plan leaves seven macros under its 20 ps
    input-hold guard on run 83, all positive: ``u_ls_yf0`` 4.0 ps, ``u_cb0``
    5.8 ps, ``u_ls_ci`` 9.4 ps, ``u_ls_cf3`` 11.5 ps, ``u_mbb_r`` 12.0 ps,
    ``u_mbb_f`` 13.1 ps and ``u_ls_cf2`` 13.8 ps (ninth review X7, release
    1.6's W4). The hold repair puts 662 buffers at SRAM inputs.
55. The paths from the input ports keep their hold buffers, as in releases
    1.5 and 1.6 (items 39 and 51): 1,376 of run 83's 1,521 at flop D pins,
    into ``u_port_r`` and ``u_port_ent``, whose capture registers sit 17.3 to
    24.3 ps after the ports' reference register at FF.
56. The speed that run 83 reaches is an estimate from sign-off's worst setup
    slack at SS. The layout was not closed at a shorter period.
57. Run 82's constraints named ``fakeram_256x128``, which release 1.7 does
    not use, and the flow read that master's Liberty for it, so the flow's
    timing passed and sign-off's ``sdc`` check failed. No own check compares
    the masters that the constraints name with the design's.
58. The shared SDC files changed for release 1.7 (``sram_masters``, with
    release 1.0's three masters as its default). Run 66's DEF and final
    netlist rebuilt byte for byte before that change (commit 37cf248). Run
    66 (release 1.5) was not rebuilt after it, nor after
    ``flow/recon.hresetn.sdc``, which releases 1.0 to 1.5 do not read.
    Release 1.6's layout of record is run 100, built on the changed files.
59. The line-store wrappers' pending registers and half-select flops (1,290)
    run on the free clock, not on the macros' gated clocks: they load only
    on an even column's write, through an enable, and their clock pins
    toggle at idle (the ninth review's X8 estimate: about 2 mW). The idle
    ratios of run 83 count them: 4.36 mW of idle cell power against 1.38 mW on run 75, 12.09% and 14.93% against the limit of 15%.
60. Run 83 keeps no row under its south row of stores, so the rows span a
    core from y 49.14 um, and sign-off's ``frozen`` check compares that core
    with release 1.5's, whose rows start at y 2.16 um: ``outline`` fails
    (``--only frozen``), while the die (448.416 x 179.28 um), the ports, the
    pins and the pin order are release 1.5's. Closed from run 86: the plan
    keeps rows under the line stores, from y 2.16 um, and ``frozen`` passes
    4 of 4 (run 86 alone, runs 89 and 92 in whole sign-offs). ``frozen`` reads its
    start view with the design's masters, so release 1.7's start view is
    release 1.5's without its ten ``fakeram_256x128`` components
    (``views/wide/recon_pins_1_5.def``).
61. Sign-off's ``placement`` check gives no verdict on release 1.7's ``legal``
    item: the ``check_placement`` that it runs (openroad 26Q2) stops on
    "vector::_M_range_check: __n (which is 512) >= this->size() (which is
    479)" on runs 89 and 92. Their rows leave the 171 row positions from
    y 2.97 to 49.14 um empty, between the three rows under the line stores and
    the rows above them; the same database with a 10.8 um row added at each
    empty position gives no violation. The item stays open on a 'tool:' row of
    ``signoff/pending``; laypnr's ``check_placement`` on the ECO stage's
    database stands in (``make check-wide-placement-legal``, which rejects a
    cell moved a tenth of a site off its site).
62. The fabric reset's timing into ``u_ahb.state_q``, ``ready_q`` and
    ``read_req_q`` (``hresetn`` rising synchronously to ``hclk``) has no case in
    the bench: a simulation without delays cannot place the rise within a
    flop's setup window. The project's check stands in (``make
    check-wide-fabric-reset``, ``check-compact-fabric-reset``): a setup and a
    hold check from ``hresetn`` to each of the three flops at SS and FF with no
    exception, and the arcs in each Liberty model. It fails on the constraints
    without ``flow/recon.hresetn.sdc`` and on release 1.5's Liberty model.
63. A malformed beat that the parser takes between a soft reset's write and
    its pipeline reset sets ``IRQ_STATUS.error``, which the soft reset keeps
    ("Eidsvoll-RECON interface", section Resets, soft reset, item 4). Software
    that abandons a stream by a soft reset can see an error of that stream
    after it.
64. The ECO stage hangs the port registers that clock tree synthesis leaves
    early or late one buffer deeper (``flow/eco_port_skew.tcl``,
    ``ECO_PORT_PER_NET`` 4, ``ECO_PORT_EARLY_PS`` 40; release 1.6 also
    ``ECO_PORT_EARLY_GROUP`` 1, the early registers of a leaf net on one
    shared buffer). The tree itself does not balance the port registers. On
    run 100 the ECO hangs four late port registers and no group, and the port
    skew is 24.3 ps at SS against the limit of 45 ps (sign-off ``clocks``);
    on run 94, whose tree put ``u_port_ent``'s unit 59 ps before the mean,
    the groups left it at 42.7 ps; on run 92 it is 31.9 ps. The ECO judges
    by late arrivals against the mean late arrival of every flop of ``clk``
    (297.4 ps on run 100), sign-off by arrivals midway between early and late
    (277.8 ps on run 100), so the ECO's bound is not sign-off's.
65. Before mend 7, ``res_hold`` in ``recon_itx`` fired after the soft resets
    of bench patch 3 in poppy's four-state runs (``make compact-latency``, 18
    times on run 90) and not in Verilator's runs of the same bench. A check
    that passes in Verilator alone is not taken as holding across resets.
66. Release 1.6's run 94 has 7,129 hold buffers (``make
    compact-hold-census``: 4,677 at SRAM inputs, 1,793 at flop D pins, 535 at
    scan inputs, 124 other), against the specification's 4,977 and run 75's
    3,687. Its databases show three causes. Every hold repair padded ends
    that met hold: at the tree ``u_cb0.u_macro/wd_in[10]`` met it by 15.5 ps
    at FF and took five buffers, 106 ps more. ``u_port_ent``'s hung clock
    buffer stood on the root's net 129 um from the root, took the root's
    loads to 115.0 ps at SS, over the SRAM clock plan's 110 ps bound, and so
    kept every macro off the root. ``u_cb1``'s gate drives its pin at 60.1 ps
    from every net, over the plan's 60 ps bound, which kept it on its leaf
    52.0 ps short of input hold. Release 1.6's flow sets
    ``HOLD_MISSED_ONLY``, ``PORT_UNIT_AT_DRIVER`` and ``PLAN_PIN_SLEW_KEEP``
    against them, and ``ECO_HOLD_MARGIN`` 10 (``eco/compact.mk``): without
    the padding the ECO's last ends stand at its margin, and sign-off reads
    up to 6 ps less hold than the ECO's extraction (trial run 98: +0.02 ps at
    sign-off with a 6 ps margin). Closed from run 100: 3,043 hold buffers
    (1,327 at SRAM inputs, 1,239 at flop D pins, 460 at scan inputs, 17
    other).
