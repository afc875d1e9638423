Eidsvoll-RECON integration notes
================================

You place ``recon`` as a hard block in its slot of the decoder row. This note
says what the block needs from the chip and what it gives. The ports, link
formats and registers are in "Eidsvoll-RECON interface". The closing layout of
release 1.0 is run 19: the RTL of commit 22e70d0 laid out on the fixed outline,
with 103,407 placed cells (taps apart), 51.3% utilisation and 5.78% SLVT cells.
Figures of other runs name their run. Release 1.1 is run 19's routed database
with a functional engineering change, and section Changes from release 1.0 to
1.1 says what it changes for you. Release 1.2 is release 1.1's function on a
new layout of the same outline and pins, run 36, and section Changes from
release 1.1 to 1.2 says what it changes. Release 1.3 is a metal-only change of
run 36 on its spare cells, run 39, and section Changes from release 1.2 to 1.3
says what it changes. Releases 1.4 (run 55) and 1.5 (run 66, ``clk`` at 0.900
ns) are new layouts of the same outline and pins, and sections Changes from
release 1.3 to 1.4 and Changes from release 1.4 to 1.5 say what they change.
The figures below are of release 1.0 unless they name another release.

Hand-off views
--------------

``make views`` builds the hand-off views of the routed block into
``build/recon/views/`` and compares them with the block's own timing and
layout. It reads the routed database of the ECO stage
(``build/recon/8_eco.odb``, written by ``flow/eco.tcl``), the final DEF
``build/recon/recon.def`` and the GDS ``build/recon/recon.gds``, which both come
from that database. The rules are in ``flow/views.mk``, and ``make -f
flow/views.mk views-build views-check BUILD=FOLDER`` runs them on another build
folder (``VIEW_DB`` names another database). The LEF, the Liberty models and the
SDC files of run 19 are also committed in ``views/``, and sign-off holds them
equal to the ones just built.

.. list-table::
   :header-rows: 1
   :widths: 28 46 26

   * - file
     - contents
     - made by
   * - ``recon.gds``
     - the layout, streamed from the final DEF with the platform's layer map.
       The 18 SRAM cells (``fakeram_256x128``, ``fakeram7_64x256``,
       ``fakeram7_128x64``) are empty, since the kit has no layout for them.
       You merge the memories' own layout into these cells.
     - ``flow/stream.py``, copied
   * - ``recon.lef``
     - the abstract: outline 448.416 x 179.280 um, 852 signal pins (720
       rectangles on M4, 132 on M5), ``VDD`` on 41 and ``VSS`` on 42 M7 straps,
       obstructions on M1 to M7 (run 19)
     - ``flow/views_abstract.tcl``
   * - ``recon.v``
     - the netlist of the routed database
     - ``flow/views_abstract.tcl``
   * - ``recon_ss.spef``, ``recon_tt.spef``, ``recon_ff.spef``
     - parasitics, extracted as sign-off extracts
     - ``flow/views_spef.tcl``
   * - ``recon_func_ss.sdc`` to ``recon_shift_ff.sdc``
     - the constraints of each mode at each corner, crossings included, read
       without the sign-off installation's procedures
     - ``flow/views_sdc.tcl``
   * - ``recon_ss.lib``, ``recon_tt.lib``, ``recon_ff.lib``
     - timing models of the functional mode, one session a corner
     - ``flow/views.tcl``
   * - ``compare.txt``
     - the comparisons below, one line each
     - ``flow/views_compare.py``

Times are in ps and capacitances in fF in every view.

Parasitics
~~~~~~~~~~

The parasitics are extracted from the DEF with the platform's rules
(``rcx_patterns.rules``) and the via resistances of its ``setRC.tcl``, as
sign-off extracts. The router's own extraction gave the mean ``clk`` latency at
the reference register 9.5 ps less at SS on run 14, which would have moved
every port delay of the written constraints by that much. The rules hold one
process model, so the three files are one extraction. On run 14 they equalled
the parasitics of run 14's sign-off but for the date line.

On run 19 (``make -f flow/views.mk views-check VIEW_SIGNOFF=build/signoff/recon``)
each of the three files, 6,402,879 lines, equals the parasitics of run 19's whole
sign-off run but for the date line.

Constraints
~~~~~~~~~~~

The mode's SDC counts the port delays from a reference register, the one
nearest the mean clock arrival, through the sign-off installation's procedure
``at_mean_arrival``. The procedure chooses that register from the clock
arrivals of the corner loaded, so the written constraints come one file a mode
and corner. Read the file of the corner whose Liberty and SPEF you time with.
Each file holds the propagated clocks, the port delays with
``-reference_pin``, the crossing exceptions, case analysis on ``scan_en`` and
``scan_mode``, the port drivers and loads, and the derates. It sources nothing,
and its ``set_units -time ps -capacitance fF`` line makes a reader in other
units warn.

The router's timer can choose another register than sign-off's among those
near the mean. In the router's session the procedure also counts the SRAMs'
clock pins, so at FF on run 14 it chose the clock pin of ``u_cb1``, whose mean
latency is 0.166 ps below that of sign-off's register (estimate, since the pin
load comes from the SRAM's typical view).

On run 19 the reference registers' clock arrivals lie within 0.083 ps of those of
its sign-off run, in both modes at SS, TT and FF (largest: ``hclk`` at TT,
139.710 ps against 139.793 ps); 241 comparisons of the views passed.

The files time the block's own netlist with its SPEF. With the block placed as
a hard macro, the Liberty model stands for it instead, and the chip's
constraints give its ports their delays.

Timing models
~~~~~~~~~~~~~

Each model is written in a session with one corner loaded, from that corner's
functional constraints without the port driving cells and with no load on the
outputs. With several corners loaded, the fast model would take the slow
clock-to-output, and a driving cell on ``clk`` would count into every arc.

1. The setup and hold arcs carry the SDC's derates (5% on cells and wires,
   10% on the SRAMs). The clock-to-output arcs carry none, so the chip's own
   ``set_timing_derate -cell_delay`` applies to them, as to any cell's delay
   arcs, and not to the check arcs.
2. The models leave out exceptions with ``-through`` or ``-to``. In ``recon``
   those bound paths between internal registers only, so no port arc changes.
3. ``rst_n`` has a setup arc to ``clk`` for the crossing bound and no hold
   arc. In releases 1.0 to 1.5 ``hresetn`` has the same to ``hclk``. In releases
   1.6 and 1.7 ``hresetn`` has a setup arc and a hold arc to ``hclk``, since it
   rises synchronously to ``hclk`` (section Resets).
4. The SRAMs have one typical Liberty view, read at every corner and derated
   10% by the SDC. Every arc whose path passes an SRAM is an estimate, at SS
   and FF most of all.

Comparisons
~~~~~~~~~~~

``views-check`` writes ``compare.txt`` and fails on any difference beyond the
tolerance. A part that cannot be read fails too.

.. list-table::
   :header-rows: 1
   :widths: 26 34 12 28

   * - view
     - compared with
     - tolerance
     - result
   * - each written SDC (6), read in a fresh session
     - the constraints that the mode's own SDC gives, read as sign-off reads
       it (8 clock, 1,694 port delay, 12 exception and 863 other commands)
     - equal
     - run 19: equal in all 6
   * - each written SDC (6), read in a fresh session
     - the timing that the mode's own SDC gives (clocks, reference registers,
       the times at all 852 ports, and the worst setup and hold slack of
       87,174 endpoints in ``func`` and 87,166 in ``shift``)
     - 0.001 ps
     - run 19: equal in all 6
   * - SPEF, each corner
     - the parasitics of a sign-off run (``VIEW_SIGNOFF=FOLDER``), line by line
     - equal but the date
     - run 14: equal, 6,555,870 lines
   * - reference registers
     - the registers that the sign-off run chose, by their mean latency
       (``VIEW_SIGNOFF=FOLDER``)
     - 0.5 ps
     - run 14: 0.166 ps at most (``clk`` at FF, estimate)
   * - Liberty, each corner
     - ``report_checks`` on the routed database with the same SPEF: 7 inputs
       (setup and hold) and 7 outputs (late and early), rising and falling,
       56 arcs a corner
     - 0.5 ps or 0.3%
     - run 19: 1.33 ps (0.19%) at SS, 0.85 ps (0.18%) at TT, 0.58 ps (0.15%)
       at FF, all on late clock-to-output arcs; the others within 0.11 ps
   * - LEF pins
     - the layer and rectangles of all 854 pins (935 rectangles) against the
       GDS pin shapes and labels
     - 0.001 um
     - run 19: equal
   * - LEF outline
     - the GDS bounding box
     - 0.001 um
     - run 19: 448.416 x 179.280 um in both
   * - netlist ports, Liberty pins
     - the LEF's 852 signal pins, and ``VDD`` and ``VSS``
     - names and directions
     - run 19: equal
   * - database
     - the GDS instances by cell (292,974 of 279 cells)
     - equal
     - run 19: equal

The late clock-to-output arcs of the models lie 0.09 to 0.19% above
``report_checks`` at every corner on run 19, and the early ones on it. No data
path of the 56 compared arcs passes an SRAM.

``make -f flow/views.mk views-bad`` shows that the comparison fails on bad
views. On run 14, a LEF with ``ent_valid`` moved up by one track (0.048 um)
failed on that pin, and ``recon_func_tt.sdc`` without its first exception (the
bound from ``clk`` to the fabric's synchronisers) failed on one missing
exception and on 6 endpoint slacks.

Outline and pins
----------------

The die is 448.416 x 179.280 um (80,392 um2, 2.501 : 1), fixed at RTL freeze
and built by ``flow/floorplan.tcl``. The core is 444.096 x 174.960 um inside a
2.16 um ring. The origin of the LEF is the die's lower-left corner, and every
coordinate below is in that frame. Every signal pin is on M4 (west and east
edges) or M5 (north edge), at least two tracks from the next. No signal uses
M8 or M9, which stay free for the chip grid over the block.

+---------------+------------------------------------------------+-----------------------------+
| edge          | pins (run 19 LEF)                              | span                        |
+===============+================================================+=============================+
| west, M4      | ``ent_*`` (130) and ``axi_*`` (331)            | y 51.0 to 128.3 um, between |
|               |                                                | the luma and chroma windows |
+---------------+------------------------------------------------+-----------------------------+
| east, M4      | ``pix_*`` (259)                                | y 103.5 to 128.3 um, below  |
|               |                                                | ``u_mbb_f``                 |
+---------------+------------------------------------------------+-----------------------------+
| north, M5     | ``ahb_*``, ``hclk``, ``hresetn`` (96)          | x 144.3 to 218.2 um         |
+---------------+------------------------------------------------+-----------------------------+
| north, M5     | ``rst_n`` and ``clk``                          | x 221.24 and 221.34 um      |
+---------------+------------------------------------------------+-----------------------------+
| north, M5     | ``scan_*`` (34)                                | x 230.3 to 304.2 um         |
+---------------+------------------------------------------------+-----------------------------+

The floorplan allows each group a wider region: west y 51.0 to 128.3 um, east
y 2.2 to 128.3 um, and on the north edge ``clk`` and ``rst_n`` within 3 um of
the centre (x 224.2 um), AHB-Lite from 80 to 6 um west of it and scan from 6 to
80 um east of it. A new pin placement stays inside these regions.

Clocks
------

+----------+---------------+----------------------------------------------------+
| clock    | period        | use                                                |
+==========+===============+====================================================+
| ``clk``  | 1.000 ns      | core; setup uncertainty 30 ps, hold 10 ps          |
+----------+---------------+----------------------------------------------------+
| ``hclk`` | 2.000 ns      | AHB-Lite fabric; setup uncertainty 60 ps, hold     |
|          |               | 10 ps                                              |
+----------+---------------+----------------------------------------------------+
| both     | 10.000 ns     | scan shift, driven by the tester                   |
+----------+---------------+----------------------------------------------------+

``clk`` and ``hclk`` are asynchronous. The block synchronises every crossing
itself, and its constraints bound each crossing path at 1.000 ns. Do not put
the two clocks in asynchronous clock groups at the chip level, since that would
remove those bounds. The block is timed with ``hclk`` at 2.000 ns, and you may
run it at 2.000 ns or any longer period: register accesses, ``CTRL``, the soft
reset and ``AXI_ATTR`` cross as levels or as a request and an acknowledge, and
the 1.000 ns bounds do not depend on the period. Interrupt events cross as
toggles, and two events of one kind less than one ``hclk`` cycle apart can be
lost ("Eidsvoll-RECON interface", section Interrupts). ``clk`` enters at the north edge's centre, and the eight
unit clock gates stand in a fenced cluster within 40 um west of its pin.

On run 19 (whole sign-off run) the mean insertion delay from the pin to the
register clock pins is, for ``clk``, 329.2 ps at SS, 241.7 ps at TT and 193.0 ps
at FF, and for ``hclk`` 193.6 ps at SS, 139.7 ps at TT and 109.3 ps at FF. The
clock slew is 26.0 ps at TT (limit 60 ps), the skew 25.0 ps, and the port
registers lie within 14.1 ps of the mean arrival.

Port budgets
------------

The block's port delays count from the mean clock arrival at its port
registers, as the written constraints give them. Your side of each link must
fit the budget below. The inputs are driven by a ``BUFx4_ASAP7_75t_R`` and the
outputs load 5 fF in the block's own constraints. The Liberty models leave both
out, so your chip's drivers and loads apply.

+-----------------------+-------------+--------------+--------------+-------------------+
| ports                 | clock       | input delay  | output delay | edge              |
+=======================+=============+==============+==============+===================+
| entropy link          | ``clk``     | 400 ps       | 400 ps       | west              |
+-----------------------+-------------+--------------+--------------+-------------------+
| AXI4 read port        | ``clk``     | 550 ps       | 550 ps       | west              |
+-----------------------+-------------+--------------+--------------+-------------------+
| pixel link            | ``clk``     | 450 ps       | 450 ps       | east              |
+-----------------------+-------------+--------------+--------------+-------------------+
| AHB-Lite              | ``hclk``    | 900 ps       | 900 ps       | north             |
+-----------------------+-------------+--------------+--------------+-------------------+
| ``scan_in``,          | ``clk``     | 500 ps       | 500 ps       | north             |
| ``scan_out`` (func)   |             |              |              |                   |
+-----------------------+-------------+--------------+--------------+-------------------+
| ``scan_in``,          | ``clk``     | 2,000 ps     | 2,000 ps     | north             |
| ``scan_out`` (shift)  | (10 ns)     |              |              |                   |
+-----------------------+-------------+--------------+--------------+-------------------+
| ``rst_n``;            | own clock   | 1.000 ns     |              | north             |
| ``hresetn`` in        |             | bound, no    |              |                   |
| releases 1.0 to 1.5   |             | hold check   |              |                   |
+-----------------------+-------------+--------------+--------------+-------------------+
| ``hresetn`` in        | ``hclk``    | 900 ps       |              | north             |
| releases 1.6 and 1.7  |             | (its rise)   |              |                   |
+-----------------------+-------------+--------------+--------------+-------------------+

``pix_ready`` and ``axi_arready`` drive load enables inside the block in the
cycle they arrive, so the chip must meet their input budgets exactly. In shift
mode the functional ports take 2,000 ps of the tester's 10 ns each way, so that
every port stays constrained.

Resets
------

``rst_n`` is the chip reset of the unit and of its link partners together: the
entropy decoder, the frame-buffer cache and the frame writer must be reset with
it. ``hresetn`` is the fabric's reset. Both may assert asynchronously and are
synchronised inside the block. In releases 1.6 and 1.7, ``hresetn`` must rise
synchronously to ``hclk``, as AMBA AHB-Lite has it: the AHB-Lite transfer state
takes it at the pin, the constraints time it there for setup and hold with the
AHB-Lite inputs' budget, and the Liberty model gives it both arcs. Drive it from
the fabric's reset flop on ``hclk``. Releases 1.0 to 1.5 take an asynchronous
rise but can stop the fabric on a rise close to an edge of ``hclk`` ("Eidsvoll-RECON
interface", section Releases 1.0 to 1.5). Both clocks must run during and after a reset.
"Eidsvoll-RECON interface", section Resets, says what each reset does alone.
In releases 1.0 to 1.2, ``hresetn`` alone returns ``AXI_ATTR`` to 0 while bursts
with the old ``arid`` can be outstanding, and the unit does not read
``axi_rid``. If your AXI4 slave may return bursts of different IDs out of order,
assert ``hresetn`` alone in those releases only while ``STATUS.busy`` reads 0, or
keep ``AXI_ATTR.arid`` at 0. Release 1.3 changes ``AXI_ATTR`` only with no burst
outstanding, and needs neither rule. In every release, hold ``rst_n`` low for three
``hclk`` periods at least (same section, with the reason).

Power
-----

The block's supply pins are its M7 straps, 0.544 um wide, running north to
south over the core's height (y 2.151 to 177.129 um). Each net has one strap
every 10.8 um: ``VDD`` 41 straps from x 3.864 to 435.864 um and ``VSS`` 42 from
x 3.160 to 445.960 um (strap centres, run 19 LEF). Below them the grid has M5
and M6 straps every 5.4 um and M1 and M2 rails (``flow/pdn.tcl``).

The chip grid feeds the block where its M8 straps cross the block's M7 straps.
The block's IR analysis assumes M8 straps running east to west: ``VDD`` every
21.6 um from 5.4 um above the core's lower edge (y 7.56 to 158.76 um, 8
straps) and ``VSS`` half-way between (y 18.36 to 169.56 um, 8 straps). That
gives 328 ``VDD`` and 336 ``VSS`` feed points. ``flow/power_sources.tcl``
generates them from the grid into ``signoff/recon.power.toml`` (``make
power-sources``), and ``make check-power-sources`` fails if that file differs
from the grid. If your M8 straps lie elsewhere, change the pitch and offsets in
that script and run the block's IR analysis again.

The IR analysis takes each 256x128 or 64x256 macro at 4 mW and each 128x64
macro at 2 mW, 68 mW in all, as "Eidsvoll-RECON requirements", section 4,
gives. The requirements hold the static drop to 3% per rail and share the limit
out between the levels of a hierarchy, since their drops add:

1. The block takes 1.5% per rail, from the feed points to its cells.
2. Your chip grid takes 1.5% per rail, up to the feed points.

Sign-off's limit file holds the block to the whole 3%, so compare each block
run's figure with its 1.5% share. On run 14 the block's drop was 1.31% (9.15 mV at
TT), and its standard cells and macros drew 154.0 mW in the workload run, 119.4
mW of it in the macros (estimate, from the SRAMs' typical view).

On run 19 the block's static drop is 1.41% (9.89 mV at TT, sign-off's IR check),
fed at the M8 crossings of ``signoff/recon.power.toml``, within the block's 1.5%.
On run 28, release 1.1's layout, it is 1.41% (9.90 mV at TT) and the block draws
153.3 mW in the workload run, 119.4 mW of it in the macros (estimate).

On run 19 the block draws 153.2 mW in the workload run at TT, 119.4 mW of it in
the macros (estimate, from the SRAMs' typical view); leakage is 2.40 mW and the
clock network 8.54 mW.

Frame-buffer visibility
-----------------------

The unit does not track frame-buffer writes. The entropy decoder must hold the
frame message of a frame until every write of that frame's three reference
frames is visible to reads on the AXI4 port, as "Eidsvoll-RECON interface",
section Reference frames in memory, requires. The AXI4 slave must return data
for every request that it takes, in order, or a soft reset waits for ever.

Test
----

The block is constrained in two modes: functional, with ``scan_en`` and
``scan_mode`` at 0, and scan shift, with both at 1 and ``clk`` and ``hclk`` at
100 MHz from the tester. A capture cycle is timed in neither mode. In
functional use tie ``scan_en`` and ``scan_mode`` to 0.

1. Sixteen chains run from ``scan_in[k]`` to ``scan_out[k]``. On run 19 they hold
   1,263 to 1,264 flops each (spread 0.08%), 20,214 in all, and every chain
   flushes (the project's own checks ``scan_chains`` and ``scan_flush`` on the
   routed DEF).
2. The 98 ``hclk`` flops head chains 4 and 5, and a lockup latch (``DLLx1``)
   stands where each of those chains passes to ``clk`` flops.
3. Ten chains invert an odd number of times and six an even number. The check's
   report ``build/checks/scan_chains.txt`` gives each chain's length, latches,
   inversion and last flop, and ``build/recon/scan_chains.txt`` the order of
   every chain.
4. The four flops of the two reset synchronisers are on no chain, since ASAP7
   has no scan flop with an asynchronous reset. ``scan_mode`` holds the
   synchronised resets inactive and must be static in test.
5. ``scan_en`` is the clock gates' test enable, so every gated clock runs in
   shift.

Changes from release 1.0 to 1.1
-------------------------------

Release 1.1 mends four faults that release 1.0 shows at its ports. It changes
no port, pin, register offset, field or reset value. ``ID`` reads 0x56503852 in
both releases, so software cannot tell them apart by a register. Take the
release from the hand-off.

What you see at the ports and registers ("Eidsvoll-RECON interface", sections
Resets, Errors and Differences from release 1.0):

1. After a core reset, power-up included, ``ent_ready`` now rises only once the
   core holds ``AXI_ATTR`` again, so every AXI4 request after a core reset
   carries ``AXI_ATTR``. ``ent_ready`` therefore rises later after ``rst_n`` than
   in release 1.0, and at power-up later after the write of ``CTRL.enable``. The entropy decoder must wait for
   ``ent_ready``, as the link's rules already require, and not for a fixed
   number of cycles.
2. ``hresetn`` alone no longer sets a bit of ``IRQ_STATUS`` without an event.
   Events that reach the fabric side shortly before and during the fabric reset
   are lost, as in release 1.0. Release 1.0's workaround, a write of 0x3 to
   ``IRQ_STATUS`` after the fabric reset, is not needed. It does no harm, but it
   also clears any event recorded before the write.
3. A 4x4 mode code above 9 in MB header beat 1 of a B_PRED MB is now a malformed
   header. It sets ``ERROR.malformed`` and ``IRQ_STATUS.error``, and the unit
   discards beats until a soft reset, as after any malformed header. A VP8
   stream never holds such a code, so only a faulty entropy decoder meets this.
4. A pause of the entropy link right after a frame message no longer shifts the
   frame's macroblocks. In release 1.0, when no beat reached the parser in the 2
   ``clk`` cycles after it took the frame message's last beat, the frame's second
   MB was placed at (0, 0) and every later one a column behind, and the pixels
   were wrong. The entropy decoder may pause anywhere, as the link's rules allow.

The cycles per MB of normal operation do not change: the ``workload`` run gives
148 cycles an MB, and 157 over its inter frames, on both releases' RTL (run 28's
sign-off bench). The one change on the pipeline's path keeps the parser busy one
``clk`` cycle longer after each frame message, which can delay a frame's first
step by that cycle.

Release 1.1 is built from release 1.0's routed database and has its own
sign-off configuration, ``signoff/recon_eco1.toml``, whose ``[frozen]`` table
holds the ports, pins, pin order, outline, placement and clock tree to release
1.0's ("Eidsvoll-RECON specification", section Release 1.1 engineering change).
The hand-off views of release 1.1 are built from the ECO's database by the same
rules as release 1.0's (``make eco1-views``) and committed in ``views/eco1/``.
The table compares them with release 1.0's views in ``views/``, run 28 against
run 19.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - view
     - release 1.1 against 1.0
     - why
   * - ``recon.gds``
     - changes
     - the ECO adds 838 cells, removes 86 and routes 1,837 nets again. The 18
       SRAM cells stay empty.
   * - ``recon.v``
     - changes
     - the new flop ``u_ahb.u_core.attr_valid_q``, the patch's gates and the
       repair's buffers come in, and the removed gates go. The ports are the
       same.
   * - ``recon_ss.spef``, ``recon_tt.spef``, ``recon_ff.spef``
     - change
     - the new and rerouted nets are extracted again
   * - ``recon_ss.lib``, ``recon_tt.lib``, ``recon_ff.lib``
     - change in values
     - the same pins and the same 1,614 timing arcs in each; the values are
       written again from release 1.1's database and parasitics
   * - ``recon.lef``, outline and pins
     - unchanged
     - the 854 pins have the same shapes and the size is the same, 448.416 x
       179.28 um; ``[frozen]`` holds them
   * - ``recon.lef``, obstructions
     - change
     - the obstructions follow the routed shapes and cells, so the new cells and
       wires change some of them (5,458 differing lines)
   * - ``recon_func_*.sdc``, ``recon_shift_*.sdc``
     - change in reference pins
     - the constraints and values are the same; the register named as each
       port's ``-reference_pin``, which the writer takes from the mean clock
       arrival, is another flop of the same clock

Scan changes by one flop. The new flop joins chain 4 between two flops of its
clock leaf. On run 28 chain 4 holds 1,264 flops, 20,215 flops are on the 16
chains of 1,263 to 1,264 flops, nine chains invert an odd number of times and
seven an even number, and every chain flushes (``make eco1-checks``).

Changes from release 1.1 to 1.2
-------------------------------

Release 1.2 is release 1.1's function on a new layout (run 36). It changes no
port, pin, register offset, field or reset value, and its cycles per MB are
release 1.1's: the RTL and the synthesised netlist are release 1.1's. ``ID``
reads 0x56503852, as in releases 1.0 and 1.1. Take the release from the
hand-off.

What stays equal, and what holds it:

1. The outline, 448.416 x 179.28 um, and the 854 pins of the LEF, the 852
   signal pins and the ``VDD`` and ``VSS`` M7 straps, shape for shape. Release
   1.2's floorplan copies the signal pins from release 1.1's outline-and-pins
   view (``views/eco1/recon_pins.def``), and the grid script is release 1.0's.
   Sign-off's ``frozen`` check of ``signoff/recon_margin.toml`` holds ports,
   pins, pin order and outline to that view. A comparison of the two LEF files
   finds every ``PIN`` block equal.
2. The IR feed points: ``signoff/recon.power.toml`` is the grid's in all three
   releases (``make margin-check-power-sources``).
3. The clocks, resets, port budgets and the register map.

What changes for you:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - view
     - release 1.2 against 1.1
     - why
   * - ``recon.gds``, ``recon.v``, ``recon_*.spef``
     - change
     - a new placement, tree and routing. ``u_cb0`` and ``u_cb1`` stand 22 um
       further east; the other 16 macros keep their places. 105,402 cells
       (run 36) against 104,159 (run 28), spare cells included.
   * - ``recon.lef``, obstructions
     - change
     - they follow the new routed shapes: the ``OBS`` rectangles change on M2
       to M7 (M7 4,096 to 5,145, M5 11,130 to 9,529, run 28 to run 36)
   * - ``recon_ss.lib``, ``recon_tt.lib``, ``recon_ff.lib``
     - change in values
     - written from release 1.2's database with the 45% SRAM derate. No port
       arc passes through an SRAM (the timing reports that the models are
       compared with name no SRAM pin, run 36), so the derate reaches the
       models only through the layout that closed against it.
   * - ``recon_func_*.sdc``, ``recon_shift_*.sdc``
     - change
     - each carries ``set_timing_derate`` of 0.55 and 1.45 on the three SRAM
       cells' delays (``-cell_delay``) and 1.45 on their setup checks
       (``-cell_check -late``), in place of 0.90 and 1.10 on delays only. A top
       that reads the block's SDC times the SRAMs as the block did.
   * - scan chains
     - change in order
     - 16 chains of 1,263 to 1,264 flops, as before, stitched on the new
       placement. The 100 spare flops are on no chain.
   * - ``recon_spares.csv``
     - new
     - the spare cells, below

The views of release 1.2 are built by ``make margin-views`` into
``build/recon_margin/views`` and committed in ``views/margin/``; sign-off's
``rebuilt`` check holds them equal. ``views/margin/recon_pins.def`` is release
1.2's own outline-and-pins view.

Spare cells
~~~~~~~~~~~

Release 1.2 holds 1,000 spare cells for later metal-only changes, in 100
clusters of 10, and 100 tie cells (run 36). Releases 1.0 and 1.1 hold none.
``views/margin/recon_spares.csv`` lists every one: name, master, cluster, kind,
the placed origin in um, orientation and area. ``make margin-spares`` writes it
from the layout (``flow/spares_list.py``), and ``make check-margin-spares``
holds the committed copy equal to it.

Every cluster holds the same cells, all RVT:

.. list-table::
   :header-rows: 1
   :widths: 30 30 10 30

   * - names
     - master
     - cells
     - use
   * - ``spare_N_nand2_0``, ``spare_N_nand2_1``
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - NAND2, or an inverter with one input tied high
   * - ``spare_N_nor2_0``, ``spare_N_nor2_1``
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - NOR2
   * - ``spare_N_inv``
     - ``INVx1_ASAP7_75t_R``
     - 1
     - inverter
   * - ``spare_N_buf``
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - buffer
   * - ``spare_N_aoi22``
     - ``AOI22x1_ASAP7_75t_R``
     - 1
     - AOI22, or a multiplexer with ``spare_N_inv``
   * - ``spare_N_oai22``
     - ``OAI22x1_ASAP7_75t_R``
     - 1
     - OAI22
   * - ``spare_N_xor2``
     - ``XOR2x1_ASAP7_75t_R``
     - 1
     - XOR2
   * - ``spare_N_flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - scan flop, the design's own master
   * - ``spare_N_tie``
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - ties every input of the cluster low

``N`` is the cluster, 0 to 99. The spare cells take 129.8 um2 and the tie cells
4.4 um2; the utilisation check counts both as cells and reports the spares on
a line of their own (51.6%, run 36). The kit has no multiplexer cell.

The placement stage adds the clusters after global placement. The core is cut
into 24 x 10 bins of 18.5 x 17.5 um; a bin qualifies with at least 100 cells and
more datapath flops than flops of ``u_ahb``, ``u_seq``, ``u_clkrst`` and
``u_egress``, and with its centre 3 um clear of macros and their channels and
2 um clear of the clock-gate fence and the egress region. The 100 densest of
the 128 qualifying bins get a cluster; 20 clusters fall in the regions of the
coefficient path and join them. Half of the 18,928 datapath flops lie within
7.6 um of a cluster, 99% within 20.4 um and all within 69.3 um (run 36).

Every input of a spare cell, the flop's ``CLK``, ``D``, ``SE`` and ``SI``
included, is tied to its cluster's ``TIELOx1`` through the net
``spare_N_tie_lo``; every output is open. The spare flops are off the clock
tree and on no scan chain, so they add no clock load and no toggling. The spare
gates and tie cells are ``dont_touch``; the flops are not, since the tree
builder stops on a ``dont_touch`` flop. To use a spare, disconnect its inputs
from ``spare_N_tie_lo``, connect them and its output to the change's nets and
route those nets again. Connect a spare flop's ``CLK`` to the nearest leaf of
its clock, and put it on a chain (``SI`` from the previous flop's ``QN``,
``SE`` to ``scan_en``) to keep full scan.

Changes from release 1.2 to 1.3
-------------------------------

Release 1.3 mends two faults at the fabric interface by a change of metal and
via layers on release 1.2's routed layout (run 36), using its spare cells; run
39 is the result. Release 1.2's base layers stand as taped out: no cell is
added, removed, moved or resized, and fill, taps and tie cells stay. ``ID``
reads 0x56503852, as in every release. Take the release from the hand-off.

What changes at the registers ("Eidsvoll-RECON interface", section Differences
from release 1.2):

1. The core takes a new ``AXI_ATTR`` (after a register write, after a fabric
   reset's 0, or sent again after a core reset) only at a rising edge of ``clk``
   with no AXI4 burst outstanding. Every burst outstanding therefore carries one
   ``arid``, and a slave that reorders across IDs returns the unit's bursts in
   order. The rules of releases 1.0 to 1.2 (write ``AXI_ATTR`` only while
   ``STATUS.busy`` reads 0; assert ``hresetn`` alone only while ``STATUS.busy``
   reads 0 or with ``arid`` 0) no longer apply. The register reads the written
   value at once; requests take it when the core does.
2. No error event is lost: ``IRQ_STATUS.error`` is set for each, however close
   together, and ``ahb_irq`` follows it. An event that comes before the fabric
   side has taken the last one waits up to 10 ``hclk`` cycles and 5 ``clk``
   cycles.

What stays equal, and what holds it (run 39 against run 36):

1. The outline, 448.416 x 179.28 um, and the LEF's 854 pins, shape for shape:
   a comparison of ``views/eco2/recon.lef`` with ``views/margin/recon.lef``
   finds every ``PIN`` block and the ``SIZE`` equal, and
   ``views/eco2/recon_pins.def`` equals ``views/margin/recon_pins.def`` byte
   for byte. Sign-off's ``frozen`` check holds ports, pins, pin order, outline
   and the base layers to run 36's routed DEF.
2. The ports, clocks, resets, port budgets, register offsets, fields and reset
   values, and the feed points (``signoff/recon.power.toml``).
3. The clock tree: the same buffers in the same places; three spare flops join
   ``clknet_leaf_54_clk`` as sinks.

What changes for you:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - view
     - release 1.3 against 1.2
     - why
   * - masks
     - M2 to M7 and V1 to V6 change; M1, V0, M8, M9 and every base layer stay
     - 34 nets are routed again: the 31 whose pins changed and 3 neighbours that
       the router moved (``runs/eco2_masks.csv`` gives the nets and shapes by
       layer). Twelve metal and via masks change.
   * - ``recon.gds``, ``recon.v``, ``recon_*.spef``
     - change
     - 13 spare cells are connected and renamed; the netlist holds the same
       105,402 cells.
   * - ``recon.lef``, obstructions
     - change
     - the ``OBS`` rectangles follow the rerouted wires on M4 to M7 (M4 5,459 to
       5,454, M5 9,529 to 9,504, M6 2,538 to 2,537, M7 5,145 to 5,168); pins
       and size are equal
   * - ``recon_ss.lib``, ``recon_tt.lib``, ``recon_ff.lib``,
       ``recon_func_*.sdc``, ``recon_shift_*.sdc``
     - change in values
     - written from run 39's database, with release 1.2's 45% SRAM derate
   * - scan chains
     - one chain gains two flops
     - ``u_ahb.u_core.error_pend_q`` and ``u_ahb.u_core.u_sync_error_ack.stage2_q``
       join the chain that holds ``u_ahb.u_core.error_toggle_q``; the first
       stage of the new synchroniser stays off the chains
   * - ``recon_spares.csv``
     - used and left
     - ``views/eco2/recon_spares.csv`` lists every spare of release 1.2 as
       ``left`` or ``used``, with the instance name it now has

The views of release 1.3 are built by ``make eco2-views`` into
``build/recon_eco2/views`` and committed in ``views/eco2/``; sign-off's
``rebuilt`` check holds them equal.

Spare cells used and left
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 uses 13 of the 1,000 spare cells; 987 are left, with the 100 tie
cells. "Eidsvoll-RECON specification", section Release 1.3 metal-only change,
gives each cell's function.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - cluster
     - spares used
     - now
   * - 47
     - ``nand2_0``
     - ``eco2_fetch_busy``
   * - 67, 70
     - ``buf``, ``buf``
     - ``eco2_fetch_busy_1``, ``eco2_fetch_busy_2``
   * - 85
     - ``aoi22``, ``flop``, ``inv``, ``xor2``, ``nand2_0``
     - ``eco2_attr_req_take``, ``u_ahb.u_core.u_sync_error_ack.stage1_q``,
       ``eco2_error_ack_stage1``, ``eco2_error_caught_up_n``,
       ``eco2_error_pend_hold``
   * - 94
     - ``flop``, ``aoi22``, ``inv``
     - ``u_ahb.u_core.u_sync_error_ack.stage2_q``, ``eco2_error_fire``,
       ``eco2_error_fire_n``
   * - 72
     - ``flop``, ``aoi22``
     - ``u_ahb.u_core.error_pend_q``, ``eco2_error_pend_next``

Clusters 85, 94 and 72, the nearest to ``u_ahb.u_core``, keep 5, 7 and 8 of their
10 spares. A used spare keeps ``dont_touch``, the flops included; its unused
inputs stay on ``spare_N_tie_lo``. ``make check-eco2-spares`` holds the
committed list equal to the layout.

Changes from release 1.3 to 1.4
-------------------------------

Release 1.4 is release 1.3's design on a new layout (run 55), for power and
area. Each SRAM macro's clock passes through a clock gate of its own, open in
each cycle with an access and in the cycle after it. It changes no port,
register offset, field or reset value, and no behaviour at the ports or
registers, cycle for cycle: the bench runs unchanged and its cycles per MB are
release 1.3's (148). ``ID`` reads 0x56503852, as in every release. Take the
release from the hand-off.

Power for the chip's budget (run 55, TT, sign-off's power check and the
project check ``idle_power``; the macros' figures rest on the kit's SRAM
views and are estimates):

=====================================================  ============  ============
figure                                                 release 1.3   release 1.4
=====================================================  ============  ============
workload, sign-off's figure                            154.0 mW      110.8 mW
  of it: macros, Liberty view                          51.4 mW       9.0 mW
  of it: the allowance for IR analysis (4 mW and 2     68.0 mW       68.0 mW
  mW a macro, whatever its activity)
  of it: standard cells                                34.6 mW       33.8 mW
idle, standard cells                                   1.15 mW       1.04 mW
idle, macros (Liberty: leakage once their clocks       50.74 mW      2.32 mW
stop)
idle to workload, standard cells (limit 15%)           3.99%         3.69%
idle to workload, block with the macros' Liberty       65.25%        9.09%
power
=====================================================  ============  ============

The idle rows compare the bench's idle run with a 2 us slice of its workload
run on the final netlist. For your budget, take the macros at their Liberty
power when idle (2.32 mW of leakage); the 68.0 mW allowance is the figure for
IR analysis, which sign-off adds to its power total at every activity.

The macros' clocks are gated: each SRAM wrapper holds an ``ICGx8DC`` gate
beside its macro (instance ``u_<wrapper>.u_icg.u_cell``), enabled by the access
and the cycle after it, and open in scan shift (``scan_en``). Your scan test
clocks the macros in shift as before. A top that times the block flat sees the
18 gates on ``clk`` and each macro's clock behind its gate; the block's Liberty
models carry no macro pin.

What stays equal, and what holds it (run 55 against run 39):

1. The outline, 448.416 x 179.28 um, and the LEF's 854 pins:
   ``views/lowpower/recon_pins.def`` equals ``views/eco2/recon_pins.def`` byte
   for byte, and the first 6,926 lines of ``views/lowpower/recon.lef`` (header,
   ``SIZE`` and every ``PIN`` block) equal those of ``views/eco2/recon.lef``
   (``cmp`` of the two heads). Sign-off's ``frozen`` check holds ports, pins,
   pin order and outline to release 1.3's view.
2. The ports, clocks, resets, port budgets, register map and the IR feed points
   (``signoff/recon.power.toml``, ``make lowpower-check-power-sources``).

What changes for you:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - view
     - release 1.4 against 1.3
     - why
   * - masks
     - all new
     - a new placement, clock tree and routing: every base layer and every
       metal and via mask changes
   * - ``recon.gds``, ``recon.v``, ``recon_*.spef``
     - change
     - 105,020 cells (run 55) against 105,402, spare and tie cells included;
       18 clock gates and 18 flops more in the SRAM wrappers, 834 hold buffers
       fewer
   * - ``recon.lef``, obstructions
     - change
     - the ``OBS`` rectangles follow the new shapes (M3 7,774 to 8,751, M4
       5,454 to 5,151, M5 9,504 to 10,501, M7 5,168 to 5,063); pins and size
       are equal
   * - ``recon_ss.lib``, ``recon_tt.lib``, ``recon_ff.lib``
     - change in values
     - written from run 55's database with the 45% SRAM derate
   * - ``recon_func_*.sdc``, ``recon_shift_*.sdc``
     - change
     - each also carries an early ``-cell_check`` derate of 1.45 on the three
       SRAM cells, so their hold checks are 72.5 ps for the views' 50 ps. A top
       that reads the block's SDC times the SRAMs as the block did.
   * - clock latency
     - shorter
     - the mean clock arrival at the registers is 334.8 ps at SS, 244.4 ps at
       TT and 194.6 ps at FF, against 363.8, 271.2 and 219.9 ps; balance your
       tree to the new models
   * - scan chains
     - change in order
     - 16 chains of 1,264 to 1,265 flops; each chain's first and last flops are
       taken near the mean clock arrival. The 100 spare flops are on no chain.
   * - ``recon_spares.csv``
     - new list
     - 1,000 spare cells in 100 clusters and their 100 tie cells, as in
       release 1.2, on the new placement (``views/lowpower/recon_spares.csv``)

The views of release 1.4 are built by ``make lowpower-views`` into
``build/recon_lowpower/views`` and committed in ``views/lowpower/``; sign-off's
``rebuilt`` check holds them equal. ``views/lowpower/recon_pins.def`` is release
1.4's own outline-and-pins view.

Changes from release 1.4 to 1.5
-------------------------------

Release 1.5 is release 1.4's design on a new layout (run 66) for the chip's
faster speed grade: ``clk`` at 0.900 ns (1.11 GHz) at SS. It changes no port,
register offset, field or reset value, and no behaviour at the ports or
registers, cycle for cycle: the RTL is release 1.4's, the bench runs unchanged
with ``clk`` at 0.9 ns, and its cycles per MB are release 1.4's (148 on the
workload run, 157 over its inter frames). ``ID`` reads 0x56503852, as in every
release. Take the release from the hand-off.

Clocks and crossings:

1. ``clk``: 0.900 ns at SS, setup uncertainty 30 ps, hold 10 ps. ``hclk`` stays
   at 2.000 ns, or any longer period, and scan shift at 10 ns.
2. Each crossing between ``clk`` and ``hclk``, each asynchronous reset and each
   lockup latch is bounded at 900 ps, one core period, counted without clock
   latency. Do not put the two clocks in asynchronous clock groups.
3. A scan input whose chain starts on ``hclk`` flops is timed on ``hclk``
   (``scan_in[6]`` and ``scan_in[7]`` on run 66); the others on ``clk``. In
   scan shift every port keeps 2,000 ps of the tester's 10 ns each way.

Port timing that the chip sees (run 66, sign-off's timing in the functional
mode; budgets from the mean clock arrival, as in every release):

The block's Liberty models give the chip these arcs, against the edge at the
``clk`` or ``hclk`` pin (``views/fast/recon_ss.lib`` against
``views/lowpower/recon_ss.lib``, SS, rising data, the values that ``make
fast-views`` and ``make lowpower-views`` compare with the timer; a setup or hold
arc under 0 gives the chip that much more room). The port budgets in
picoseconds are release 1.4's: the block takes its input and output delays
(entropy link 400 ps, AXI4 550 ps, pixel link 450 ps, AHB-Lite 900 ps on
``hclk``) from the mean clock arrival, so inside the 900 ps cycle the block has
500, 350 and 450 ps of ``clk`` left for them.

======================  ================  ================  ================
port and arc            release 1.4       release 1.5       the chip's side
======================  ================  ================  ================
``ent_valid`` setup     -111.9 ps         -34.6 ps          at 0.9 ns
``ent_data[0]`` setup   -109.1 ps         -93.5 ps          at 0.9 ns
``axi_rvalid`` setup    -104.6 ps         -109.8 ps         at 0.9 ns
``axi_rdata[0]`` setup  -106.7 ps         -111.7 ps         at 0.9 ns
``pix_ready`` setup     87.4 ps           -45.3 ps          at 0.9 ns
``ahb_hsel`` setup      205.3 ps          247.6 ps          ``hclk``, 2 ns
``ent_ready`` late      581.6 ps          616.6 ps          after ``clk``
``axi_arvalid`` late    547.4 ps          542.1 ps          after ``clk``
``axi_araddr[5]`` late  480.8 ps          447.7 ps          after ``clk``
``pix_valid`` late      603.5 ps          597.0 ps          after ``clk``
``pix_data[0]`` late    501.3 ps          468.2 ps          after ``clk``
``ahb_hrdata[0]`` late  394.1 ps          343.4 ps          after ``hclk``
======================  ================  ================  ================

Sign-off times each port against its budget at 900 ps: the worst input is
``axi_arready`` into ``u_port_ar.valid_q``, +15.6 ps at SS (run 66), and every
input and output meets hold at SS, TT and FF in both modes.

Power for the chip's budget (run 66, TT, at 1.11 GHz, sign-off's power check
and the project check ``idle_power``; the macros' figures rest on the kit's
SRAM views and are estimates):

=====================================================  ============  ============
figure                                                 release 1.4   release 1.5
=====================================================  ============  ============
``clk``                                                1.000 ns      0.900 ns
workload, sign-off's figure                            110.8 mW      115.3 mW
  of it: macros, Liberty view                          9.0 mW        9.7 mW
  of it: the allowance for IR analysis (4 mW and 2     68.0 mW       68.0 mW
  mW a macro, whatever its activity)
  of it: standard cells                                33.8 mW       37.6 mW
leakage, macros and cells                              2.42 mW       2.45 mW
idle, standard cells                                   1.30 mW       1.43 mW
idle, macros (Liberty: leakage once their clocks       2.32 mW       2.32 mW
stop)
idle to workload, standard cells (limit 15%)           3.99%         4.36%
idle to workload, block with the macros' Liberty       8.75%         9.01%
power
=====================================================  ============  ============

The workload power is 4.1% above release 1.4's for an 11% faster clock: the
same workload takes 10% less time, so its energy falls from 13,024.1 to
12,200.9 nJ. The idle rows come from the bench's idle run, with ``clk`` at
1.0 and 0.9 ns, both with release 1.5's scripts; release 1.4's section above
gives 1.04 mW, 3.69% and 9.09%, taken with less wire load (Known weaknesses,
item 42). For your budget, take 115.3 mW at
1.11 GHz, and the macros at their Liberty power when idle.

What stays equal, and what holds it (run 66 against run 55):

1. The outline, 448.416 x 179.28 um, and the LEF's 854 pins:
   ``views/fast/recon_pins.def`` equals ``views/eco2/recon_pins.def`` and
   ``views/lowpower/recon_pins.def`` byte for byte, and the first 6,924
   lines of ``views/fast/recon.lef`` (header, ``SIZE`` and every ``PIN`` block)
   equal those of ``views/lowpower/recon.lef`` (``cmp`` of the two heads).
   Sign-off's ``frozen`` check holds ports, pins, pin order and outline to
   release 1.3's view.
2. The ports, resets, port budgets in picoseconds, register map, the SRAM clock
   gates and the IR feed points (``signoff/recon.power.toml``, ``make
   fast-check-power-sources``).
3. The cycles at the ports: none change. The RTL is release 1.4's, and the
   bench's twelve runs pass on it and on both netlists with ``clk`` at 0.9 ns.

What changes for you:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - view
     - release 1.5 against 1.4
     - why
   * - masks
     - all new
     - a new netlist (synthesised for 900 ps), placement, clock tree and
       routing: every base layer and every metal and via mask changes
   * - ``recon.gds``, ``recon.v``, ``recon_*.spef``
     - change
     - 104,060 cells (run 66) against 105,020, spare and tie cells included;
       13.58% LVT and 9.19% SLVT cells against 11.28% and 6.48%; 250 hold
       buffers fewer
   * - ``recon.lef``, obstructions
     - change
     - the ``OBS`` rectangles follow the new shapes (M3 8,751 to 8,487, M4
       5,151 to 4,857, M5 10,501 to 9,788, M7 5,063 to 5,289); pins and size
       are equal
   * - ``recon_ss.lib``, ``recon_tt.lib``, ``recon_ff.lib``
     - change in values
     - written from run 66's database at 900 ps with the 45% SRAM derate
   * - ``recon_func_*.sdc``, ``recon_shift_*.sdc``
     - change
     - ``clk`` at 0.900 ns; each crossing and lockup latch bounded at 900 ps;
       ``scan_in[6]`` and ``scan_in[7]`` timed on ``hclk``
   * - clock latency
     - equal within 2 ps
     - the mean clock arrival at the registers is 336.6 ps at SS, 246.1 ps at
       TT and 196.1 ps at FF, against 334.8, 244.4 and 194.6 ps
   * - scan chains
     - change in order
     - 16 chains of 1,264 to 1,265 flops; chains 6 and 7 start on ``hclk``
       flops. The 100 spare flops are on no chain.
   * - ``recon_spares.csv``
     - new list
     - 1,000 spare cells in 100 clusters and their 100 tie cells, as in
       release 1.4, on the new placement (``views/fast/recon_spares.csv``)

The views of release 1.5 are built by ``make fast-views`` into
``build/recon_fast/views`` and committed in ``views/fast/``; sign-off's
``rebuilt`` check holds them equal. ``views/fast/recon_pins.def`` is release
1.5's own outline-and-pins view.

Changes from release 1.5 to 1.6
-------------------------------

Release 1.6 is release 1.5's design, the compact derivative for the chip's
next decoder row: the same RTL, clocks, port budgets and modes, with ``clk`` at
0.900 ns at SS, on a narrower outline of the same height (run 75). Run 75
changed no port, register offset, field or reset value, and no behaviour at
the ports or registers, cycle for cycle: its RTL was release 1.5's with no
patch of its own, the bench's twelve runs passed on it and on both netlists
with ``clk`` at 0.9 ns, and its cycles per MB were release 1.5's (148 on the
workload run, 157 over its inter frames). The mends that release 1.6 now
carries change behaviour in resets and errors only; section Mends of releases
1.6 and 1.7 gives them. ``ID`` reads
0x56503852, as in every release. Take the release from the hand-off.

The outline and the area:

=================================  =======================  =======================
figure                             release 1.5 (run 66)     release 1.6 (run 75)
=================================  =======================  =======================
die                                448.416 x 179.280 um     356.400 x 179.280 um
die area                           80,392 um2               63,895 um2
core                               444.096 x 174.960 um     352.080 x 174.960 um
ring                               2.16 um                  2.16 um
utilisation (own check)            51.5%                    64.5%
area saved for each instance       --                       16,497 um2 (20.5%)
area saved for the chip's four     --                       65,987 um2
=================================  =======================  =======================

The pins (``views/compact/recon_pins.def`` against ``views/eco2/recon_pins.def``;
die coordinates of the pins' centres, um). The 854 ports and their names,
directions, layers and shapes are release 1.5's, and so is the order on each
edge. The west and east pins keep their y and layers, so neither neighbour in
the row changes; the east edge moves 92.016 um west with the die; the north
pins move 46.032 um west, in order and with their spacing.

=======  =====  =====  ===============================  ===============================
edge     pins   layer  release 1.5                      release 1.6
=======  =====  =====  ===============================  ===============================
west     461    M4     x 0.042, y 51.036 to 128.316     the same places
east     259    M4     x 448.374, y 103.548 to 128.316  x 356.358, the same y
north    132    M5     x 144.252 to 304.188, y 179.238  x 98.220 to 258.156, y 179.238
=======  =====  =====  ===============================  ===============================

Some pins, release 1.5 against release 1.6 (x, y in um):

=================  ==================  ==================
pin                release 1.5         release 1.6
=================  ==================  ==================
``ent_valid``      0.042, 91.452       0.042, 91.452
``axi_rvalid``     0.042, 103.164      0.042, 103.164
``pix_valid``      448.374, 103.548    356.358, 103.548
``pix_data[0]``    448.374, 125.340    356.358, 125.340
``clk``            221.340, 179.238    175.308, 179.238
``hclk``           156.636, 179.238    110.604, 179.238
``scan_in[0]``     304.188, 179.238    258.156, 179.238
=================  ==================  ==================

The supply pins are the block's M7 straps, now every 5.4 um (10.8 um before):
131 straps for the two nets. Where the chip's M8 straps cross them (``VDD``
every 21.6 um from 5.4 um above the core's lower edge, ``VSS`` halfway
between), the block takes its supply: 520 points for ``VDD`` and 528 for
``VSS`` (``signoff/recon_compact.power.toml``, ``make
compact-check-power-sources``).

Port timing that the chip sees (``views/compact/recon_ss.lib`` against
``views/fast/recon_ss.lib``, SS, rising data, the values that ``make
compact-views`` compares with the timer). The port budgets in picoseconds are
release 1.5's. The clock tree is shorter on the narrower die: the mean clock
arrival at the registers is 267.4 ps at SS against 336.6 ps, so the
setup arcs rise and the outputs come earlier.

======================  ================  ================  ================
port and arc            release 1.5       release 1.6       the chip's side
======================  ================  ================  ================
``ent_valid`` setup     -34.6 ps          1.3 ps            at 0.9 ns
``ent_data[0]`` setup   -93.5 ps          -49.9 ps          at 0.9 ns
``axi_rvalid`` setup    -109.8 ps         -40.4 ps          at 0.9 ns
``axi_rdata[0]`` setup  -111.7 ps         -52.1 ps          at 0.9 ns
``pix_ready`` setup     -45.3 ps          31.7 ps           at 0.9 ns
``ahb_hsel`` setup      247.6 ps          186.9 ps          ``hclk``, 2 ns
``ent_ready`` late      616.6 ps          540.6 ps          after ``clk``
``axi_arvalid`` late    542.1 ps          466.0 ps          after ``clk``
``axi_araddr[5]`` late  447.7 ps          413.8 ps          after ``clk``
``pix_valid`` late      597.0 ps          477.6 ps          after ``clk``
``pix_data[0]`` late    468.2 ps          433.4 ps          after ``clk``
``ahb_hrdata[0]`` late  343.4 ps          375.8 ps          after ``hclk``
======================  ================  ================  ================

Sign-off times each port against its budget at 900 ps (run 75): every input
and output meets setup and hold at SS, TT and FF in both modes. The worst
output is ``axi_rready`` from ``u_clkrst.u_core_rst_stage2``, +86.0 ps at SS;
the worst input, by the project's class table on the views' SPEF, is
``axi_arready`` into ``u_refetch.queue_count[1]``, +48.6 ps at SS
(``flow/setup_classes.tcl``). The port registers sit within 23.6 ps of the
mean clock arrival at SS (sign-off's bound: 45 ps).

Power for the chip's budget (run 75, TT, at 1.11 GHz, sign-off's power check
and the project check ``idle_power``; the macros' figures rest on the kit's
SRAM views and are estimates):

=====================================================  ============  ============
figure                                                 release 1.5   release 1.6
=====================================================  ============  ============
``clk``                                                0.900 ns      0.900 ns
workload, sign-off's figure                            115.3 mW      113.7 mW
  of it: macros, Liberty view                          9.7 mW        9.5 mW
  of it: the allowance for IR analysis (4 mW and 2     68.0 mW       68.0 mW
  mW a macro, whatever its activity)
  of it: standard cells                                37.6 mW       36.1 mW
leakage, macros and cells                              2.45 mW       2.44 mW
idle, standard cells                                   1.43 mW       1.38 mW
idle, macros (Liberty: leakage once their clocks       2.32 mW       2.32 mW
stop)
idle to workload, standard cells (limit 15%)           4.36%         4.38%
idle to workload, block with the macros' Liberty       9.01%         9.17%
power
static IR drop at TT (the block's share: 1.5%)         1.22%         1.13%
=====================================================  ============  ============

With the shorter wires (1,017,484 um against 1,373,560 um) sign-off's
switching power falls from 13.6 to 12.4 mW and the clock network's from 9.27
to 8.86 mW. For your budget, take 113.7 mW at 1.11 GHz, and the macros at
their Liberty power when idle.

What changes for you:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - view
     - release 1.6 against 1.5
     - why
   * - masks
     - all new
     - a new outline, floorplan, placement, clock tree and routing from
       release 1.5's synthesised netlist: every base layer and every metal and
       via mask changes
   * - ``recon.lef``
     - new
     - ``SIZE 356.4 BY 179.28``; the east and north pins moved as above, the
       west pins equal; the M7 supply straps every 5.4 um; new obstructions
   * - ``recon.gds``, ``recon.v``, ``recon_*.spef``
     - change
     - 100,928 cells (run 75) against 104,060, spare and tie cells included;
       13.34% LVT and 8.45% SLVT cells against 13.58% and 9.19%; 3,687 hold
       buffers against 4,977
   * - ``recon_ss.lib``, ``recon_tt.lib``, ``recon_ff.lib``
     - change in values
     - written from run 75's database at 900 ps with the 45% SRAM derate; the
       arcs above
   * - ``recon_func_*.sdc``, ``recon_shift_*.sdc``
     - change
     - the same constraints; the chain heads on ``hclk`` flops follow the new
       scan order
   * - scan chains
     - change in order
     - 16 chains of 1,264 to 1,265 flops, stitched by the new placement; the
       100 spare flops are on no chain
   * - ``recon_spares.csv``
     - new list
     - 1,000 spare cells in 100 clusters and their 100 tie cells, as in
       release 1.5, on the new placement (``views/compact/recon_spares.csv``)

The views of release 1.6 are built by ``make compact-views`` into
``build/recon_compact/views`` and committed in ``views/compact/``; sign-off's
``rebuilt`` check holds them equal. ``views/compact/recon_pins.def`` is release
1.6's own outline-and-pins view, for the chip's floorplan.

Changes from release 1.6 to 1.7
-------------------------------

Release 1.7 is the wide derivative (run 83): frames up to 8,192 pixels wide,
with the ten line stores on ``fakeram7_256x256``, in release 1.5's slot with
release 1.5's pins. Clocks, port budgets and modes are release 1.6's, with
``clk`` at 0.900 ns at SS. ``ID`` reads 0x56503852, as in every release.
Take the release from the hand-off.

The header extension ("Eidsvoll-RECON interface", section Differences from
release 1.6). The added bits stand where release 1.6 keeps reserved bits at 0:

=====================  ===========  ==========================================
field                  added bit    release 1.7
=====================  ===========  ==========================================
``mb_cols_minus1``     beat 0 [28]  9 bits: up to 512 columns, 8,192 pixels
``mb_rows_minus1``     beat 0 [27]  9 bits: up to 512 rows, 8,192 lines
``y_stride``           beat 0 [26]  14 bits: up to 16,352 bytes
tile ``mb_x``          header [27]  9 bits
tile ``mb_y``          header [28]  9 bits
``ERROR_POS.mb_x``     [19]         9 bits
``ERROR_POS.mb_y``     [20]         9 bits
=====================  ===========  ==========================================

A stream for release 1.6 has 0 in every added bit and decodes on release 1.7
exactly as on release 1.6: the locked bench's twelve runs pass unchanged on
release 1.7's RTL and both netlists, with release 1.6's cycle counts (148 an
MB on the workload run, 157 over its inter frames). The frame writer sees bits
27 and 28 of a tile header at 0 for every tile of a frame up to 4,096 pixels
wide and 4,096 lines high.

Frame sizes and rates served, at ``clk`` 0.900 ns (1.11 GHz), 285 cycles a
macroblock at 3.89 M macroblocks a second:

================================  =================  ======================================
frame                             macroblocks        sustained on one instance
================================  =================  ======================================
7680 x 4320 at 30 fps             480 x 270          158 cycles an MB (``wideload``, 7680
                                                     wide, inter, no SPLITMV), within 285
3840 x 2160 at 120 fps            240 x 135          the same rate; 148 cycles an MB
                                                     (``workload``)
up to 8,192 x 8,192 pixels        512 x 512          the header's limit
================================  =================  ======================================

Outline and pins: release 1.5's. The die is 448.416 x 179.28 um (80,392 um2),
the core 444.096 x 174.96 um with a 2.16 um ring. Sign-off's ``frozen``
check compares ports, pins, pin order and outline with
``views/eco2/recon_pins.def`` without its ten ``fakeram_256x128`` line stores (``views/wide/recon_pins_1_5.def``, since the check reads its start view with release 1.7's masters): ports, pins and pin order 0 changes; the core that the rows span differs (its rows start at y 49.14 um, release 1.5's at 2.16 um), which the chip's floorplan does not see, and which is open ("Eidsvoll-RECON specification", Known weaknesses item 60). ``views/wide/recon.lef`` equals
``views/fast/recon.lef`` (release 1.5) in ``SIZE`` and in all 852 signal pins'
names, directions, layers and rectangles (``make check-wide-lef``,
``tools/lef_footprint.py``). A chip floorplan built for release 1.5 takes
release 1.7 unchanged. The supply pins are the block's M7 straps, every
5.4 um as in release 1.6 (10.8 um in release 1.5): 656 feed points for ``VDD``
and 664 for ``VSS`` where the chip's M8 straps cross them
(``signoff/recon_wide.power.toml``).

Port timing: the port budgets in picoseconds are release 1.6's at 900 ps.
Sign-off times each port against its budget at 900 ps (run 83): every input
and output meets setup and hold at SS, TT and FF in both modes. The worst
input, by the project's class table on the views' SS SPEF, is ``axi_arready``
into ``u_refetch.queue_count[1]``, +16.2 ps at SS (run 75: +48.6 ps); the
worst output is ``axi_rready`` from ``u_clkrst.u_core_rst_stage2``, +49.3 ps
(run 75: +86.0 ps). The mean clock arrival at the registers is 302.6 ps at SS
(run 75: 267.4 ps; run 66: 336.6 ps), and the port registers sit within
39.1 ps of it (sign-off's bound: 45 ps). The Liberty views ``views/wide/recon_ss.lib``, ``recon_tt.lib`` and
``recon_ff.lib`` give the arcs, written from run 83's database with the 45%
SRAM derate on all 18 macros.

Power for the chip's budget (run 83, TT, 1.11 GHz; the macros' figures rest
on the kit's SRAM views and are estimates). The fixed allowance for IR
analysis grows from 68 mW to 108 mW: 8 mW for each ``fakeram7_256x256``
(4 mW for each ``fakeram_256x128`` before). The workload limit grows with it
from 123 mW to 163 mW.

=====================================================  ============  ============
figure                                                 release 1.6   release 1.7
=====================================================  ============  ============
workload (``workload`` run), sign-off's figure         113.7 mW      158.3 mW
  of it: macros, with the allowance for IR analysis    77.5 mW       117.5 mW
  (68.0 and 108.0 mW)
wide workload (``wideload``, 7680 wide), sign-off's    --            159.3 mW
``power`` alone
clock network                                          8.86 mW       10.83 mW
leakage, macros and cells                              2.44 mW       2.45 mW
idle, standard cells                                   1.38 mW       4.36 mW
idle to workload, standard cells (limit 15%)           4.38%         12.09%
idle to workload, block with the macros' Liberty       9.17%         14.93%
power
static IR drop at TT (the block's share: 1.5%)         1.13%         1.10%
=====================================================  ============  ============

The idle cell power rises with the 1,290 pending and half-select flops of the
line stores' wrappers, which stand on the free clock ("Eidsvoll-RECON
specification", Known weaknesses item 59). For your budget, take 159.3 mW at
1.11 GHz on the wide workload, and the macros at their Liberty power when
idle.

Spare cells: 1,000 spare cells in 100 clusters and their 100 tie cells, as
in releases 1.4 to 1.6, on run 83's placement (``views/wide/recon_spares.csv``,
``make check-wide-spares``).

What changes for you:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - view
     - release 1.7 against 1.6
     - why
   * - masks
     - all new
     - new macros, RTL, netlist, floorplan, placement, clock tree and routing
   * - ``recon.lef``
     - release 1.5's outline and pins
     - ``SIZE 448.416 BY 179.28``; the 852 signal pins as release 1.5's; the
       M7 supply straps every 5.4 um; new obstructions
   * - ``recon.gds``, ``recon.v``, ``recon_*.spef``
     - change
     - 108,885 cells (run 83) against 100,928; ten ``fakeram7_256x256`` in
       place of ten ``fakeram_256x128``; 3,086 hold buffers against 3,687
   * - ``recon_ss.lib``, ``recon_tt.lib``, ``recon_ff.lib``
     - change in values
     - written from run 83's database at 900 ps with the 45% SRAM derate
   * - ``recon_func_*.sdc``, ``recon_shift_*.sdc``
     - change
     - the same constraints, with ``fakeram7_256x256`` derated as the other
       SRAMs; the chain heads follow the new scan order
   * - scan chains
     - change
     - 16 chains of 1,347 to 1,348 flops (1,264 to 1,265 before), with the
       stores' 1,290 pending and half-select flops
   * - ``recon_spares.csv``
     - new list
     - 1,000 spare cells in 100 clusters on the new placement

The views of release 1.7 are built by ``make wide-views`` into
``build/recon_wide/views`` and committed in ``views/wide/``; sign-off's
``rebuilt`` check holds the LEF, Liberty, SDC and pins view equal. The GDS,
the netlist and the SPEF are built by the same target and not committed.

Mends of releases 1.6 and 1.7
-----------------------------

Releases 1.6 and 1.7 carry seven RTL mends (``eco/compact/rtl``), laid out
anew in run 100 (release 1.6) and run 92 (release 1.7). No port, register
offset, field or reset value changes, and the cycles per MB stay 148 on the
workload run. What changes for the chip:

1. ``hresetn`` must rise synchronously to ``hclk`` (section Resets). The
   functional SDC gives it the AHB-Lite inputs' budget (-max 900 ps, -min 0
   on ``hclk``), the shift SDC the shift budget (-max 2,000 ps, -min 0), and
   each Liberty model a ``setup_rising`` and a ``hold_rising`` arc on
   ``hclk``. Time the fabric's reset flop into ``hresetn`` as an AHB-Lite
   input.
2. A soft reset empties the entropy port's buffer: no beat that the link
   takes before the pipeline reset is parsed after it ("Eidsvoll-RECON
   interface", section Resets, soft reset, item 4).
3. After a malformed beat where no MB is held, the MBs of the frame before
   still finish and send their tiles, and ``STATUS.busy`` reads 1 until the
   soft reset (same document, section Errors, items 4 and 5).
4. A core-register read that a core reset meets returns the value before the
   reset or the value read in reset, never a mix (same document, section
   Resets, ``rst_n``, item 3).

The views in ``views/compact`` and ``views/wide`` are those of runs 100 and 92.
Their LEF ``SIZE`` and ``PIN`` blocks and their pins views' ``DIEAREA`` and
``PINS`` sections equal those of run 75 (release 1.6's first views) and run 82
(release 1.7's first views), compared line by line.
