Eidsvoll-RECON integration notes
================================

You place ``recon`` as a hard block in its slot of the decoder row. This note
says what the block needs from the chip and what it gives. The ports, link
formats and registers are in "Eidsvoll-RECON interface".

Hand-off views
--------------

``make views`` builds the hand-off views of the routed block into
``build/recon/views/`` and compares them with the block's own timing and
layout. It reads the routed database of the ECO stage
(``build/recon/8_eco.odb``), the final DEF ``build/recon/recon.def`` and the
GDS ``build/recon/recon.gds``, which both come from that database. The rules
are in ``flow/views.mk``, and ``make -f flow/views.mk views-build views-check
BUILD=FOLDER`` runs them on another build folder (``VIEW_DB`` names another
database). The figures below come from run 14, whose final database is
``7_final.odb``.

.. list-table::
   :header-rows: 1
   :widths: 28 46 26

   * - file
     - contents
     - made by
   * - ``recon.gds``
     - the layout, streamed from the final DEF with the platform's layer map
     - ``flow/stream.py``, copied
   * - ``recon.lef``
     - the abstract: outline 436.320 x 177.120 um, 852 signal pins (720
       rectangles on M4, 132 on M5), ``VDD`` and ``VSS`` on 80 M7 straps,
       obstructions on M1 to M7 (run 14)
     - ``flow/views_abstract.tcl``
   * - ``recon.v``
     - the netlist of the routed database
     - ``flow/views_abstract.tcl``
   * - ``recon_ss.spef``, ``recon_tt.spef``, ``recon_ff.spef``
     - parasitics, extracted as sign-off extracts
     - ``flow/views_spef.tcl``
   * - ``recon_func_ss.sdc`` to ``recon_shift_ff.sdc``
     - the constraints of each mode at each corner, crossings included, read
       without the sign-off helper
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
process model, so the three files are one extraction. On run 14 they equal
the parasitics of run 14's sign-off but for the date line.

Constraints
~~~~~~~~~~~

The mode's SDC counts the port delays from a reference register, the one
nearest the mean clock arrival, through a helper of the sign-off
installation. The helper chooses that register from the clock arrivals of the
corner loaded, so the written constraints come one file a mode and corner.
Read the file of the corner whose Liberty and SPEF you time with. Each file
holds the propagated clocks, the port delays with ``-reference_pin``, the
crossing exceptions, case analysis on ``scan_en`` and ``scan_mode``, the port
drivers and loads, and the derates. It sources nothing, and its ``set_units
-time ps -capacitance fF`` line makes a reader in other units warn.

The router's timer can choose another register than sign-off's among those
near the mean. In the router's session the helper also counts the SRAMs' clock
pins, so at FF on run 14 it chose the clock pin of ``u_cb1``, whose mean
latency is 0.166 ps below that of sign-off's register (estimate, since the pin
load comes from the SRAM's typical view).

The files time the block's own netlist with its SPEF. With the block placed as
a hard macro, the Liberty model stands for it instead, and the chip's
constraints give its ports their delays.

Timing models
~~~~~~~~~~~~~

Each model is written in a session with one corner loaded, from that corner's
functional constraints without the port driving cells. With several corners
loaded, the fast model would take the slow clock-to-output, and a driving cell
on ``clk`` would count into every arc.

1. The setup and hold arcs carry the SDC's derates (5% on cells and wires,
   10% on the SRAMs). The clock-to-output arcs carry none, so the chip's own
   ``set_timing_derate -cell_delay`` applies to them, as to any cell's delay
   arcs, and not to the check arcs.
2. The models leave out exceptions with ``-through`` or ``-to``. In ``recon``
   those bound paths between internal registers only, so no port arc changes.
3. ``rst_n`` and ``hresetn`` have a setup arc to their clock for the 1.000 ns
   crossing bound and no hold arc.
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
     - run 14
   * - each written SDC (6), read in a fresh session
     - the constraints that the mode's own SDC gives, read as sign-off reads
       it (8 clock, 1,694 port delay, 12 exception and 863 other commands)
     - equal
     - equal in all 6
   * - each written SDC (6), read in a fresh session
     - the timing that the mode's own SDC gives (clocks, reference registers,
       the times at all 852 ports, and the worst setup and hold slack of
       87,174 endpoints in ``func`` and 87,166 in ``shift``)
     - 0.001 ps
     - equal in all 6
   * - SPEF, each corner
     - the parasitics of a sign-off run (``VIEW_SIGNOFF=FOLDER``), line by line
     - equal but the date
     - equal, 6,555,870 lines
   * - reference registers
     - the registers that the sign-off run chose, by their mean latency
       (``VIEW_SIGNOFF=FOLDER``)
     - 0.5 ps
     - 0.166 ps at most (``clk`` at FF, estimate)
   * - Liberty, each corner
     - ``report_checks`` on the routed database with the same SPEF: 7 inputs
       (setup and hold) and 7 outputs (late and early), rising and falling,
       56 arcs a corner
     - 0.5 ps or 0.3%
     - 1.11 ps (0.17%) at SS, 0.74 ps at TT, 0.62 ps at FF, all on late
       clock-to-output arcs; the others within 0.12 ps
   * - LEF pins
     - the layer and rectangles of all 854 pins (932 rectangles) against the
       GDS pin shapes and labels
     - 0.001 um
     - equal
   * - LEF outline
     - the GDS bounding box
     - 0.001 um
     - 436.320 x 177.120 um in both
   * - netlist ports, Liberty pins
     - the LEF's 852 signal pins, and ``VDD`` and ``VSS``
     - names and directions
     - equal
   * - database
     - the GDS instances by cell (294,203 of 274 cells)
     - equal
     - equal

The late clock-to-output arcs of the models lie 0.1 to 0.2% above
``report_checks`` at every corner, and the early ones on it. No data path of
the 56 compared arcs passes an SRAM.

``make -f flow/views.mk views-bad`` shows that the comparison fails on bad
views. On run 14, a LEF with ``ent_valid`` moved up by one track (0.048 um)
failed on that pin, and ``recon_func_tt.sdc`` without its first exception (the
bound from ``clk`` to the fabric's synchronisers) failed on one missing
exception and on 6 endpoint slacks.

Pins and clocks
---------------

The entropy link and the AXI4 read port are on the west edge, the pixel link on
the east edge, and AHB-Lite, scan, ``clk``, ``rst_n``, ``hclk`` and ``hresetn`` on
the north edge. Every pin is on M4 or above and no signal uses M8 or M9.

The port budgets assume that the chip times each link from the mean clock
arrival at the block's port registers: 400 ps for the entropy link, 550 ps for
AXI4, 450 ps for the pixel link and 900 ps for AHB-Lite on ``hclk``.
``pix_ready`` and ``axi_arready`` drive load enables inside the block in the
cycle they arrive, so the chip must meet their input budgets exactly.

``clk`` and ``hclk`` are asynchronous. The block synchronises every crossing
itself, and its constraints bound each crossing path at 1.000 ns. Do not put
the two clocks in asynchronous clock groups at the chip level, since that would
remove those bounds.

Resets
------

``rst_n`` is the chip reset of the unit and of its link partners together: the
entropy decoder, the frame-buffer cache and the frame writer must be reset with
it. ``hresetn`` is the fabric's reset. Both may assert asynchronously and are
synchronised inside the block.

Power
-----

The block's supply pins are its M7 straps, VDD and VSS, 10.8 um apart per net.
The chip grid feeds the block where its M8 straps cross them. The IR analysis
of the block assumes M8 straps running east-west, VDD every 21.6 um from 5.4 um
above the core's lower edge and VSS half-way between, with the macros' power
of "Eidsvoll-RECON requirements", section 4. Your chip's drop adds to the
block's own; the block's figure is in the README.

Frame-buffer visibility
-----------------------

The unit does not track frame-buffer writes. The entropy decoder must hold the
frame message of a frame until every write of that frame's three reference
frames is visible to reads on the AXI4 port, as "Eidsvoll-RECON interface",
section Reference frames in memory, requires.

Test
----

Scan shift runs at 100 MHz on both clocks with ``scan_en`` and ``scan_mode`` at 1.
The sixteen chains start at ``scan_in[15:0]`` and end at ``scan_out[15:0]``; each
chain inverts an odd or even number of times, as the chain report in
``build/checks/scan_chains.txt`` gives. In functional use tie ``scan_en`` and
``scan_mode`` to 0.
