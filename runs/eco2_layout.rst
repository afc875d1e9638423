Release 1.3 ECO: runs 38 and 39
===============================

Release 1.3 changes run 36's routed database (release 1.2, ``build/recon_margin``)
in metal and via layers only, on release 1.2's spare cells ("Eidsvoll-RECON
specification", section Release 1.3 metal-only change). ``make eco2`` rebuilds
run 36 (``make margin``), then ``flow/eco2.tcl`` makes the change at 8 threads and
``flow/eco2_finish.tcl`` times it and writes the DEF and GDS. The change and its
detailed routing took about 10 seconds; the whole stage, with extraction,
reports and the GDS, about 2 minutes. Run 38 was the first trial; run 39 is
release 1.3's layout. A rebuild from empty build folders gave run 39's DEF
byte for byte (SHA-256 ``f22b8c01...``).

The patch's cones against the spare cells
-----------------------------------------

The RTL change is the two patches of ``eco/eco2/rtl``. Their cones in release
1.3's synthesised netlist (``make eco2-synth``) were written as spare-cell gates
by hand, in ``flow/eco2.tcl``, and sign-off's ``equiv`` proves the changed
layout's netlist equal to that netlist, register by register (6 of 6 items).

.. list-table::
   :header-rows: 1
   :widths: 26 30 22 22

   * - cone
     - logic
     - spare cells used (kind)
     - clusters
   * - ``u_refetch`` burst count at 0, to the core side (``fetch_idle``)
     - NAND2 of the existing AND4 and ``outstanding[4]``'s QN; a 230 um wire
     - 1 nand2, 2 buf
     - 47; 67, 70
   * - ``attr_req_take`` in ``u_ahb.u_core``
     - AOI22 in place of the request synchroniser's inverter
     - 1 aoi22
     - 85
   * - ``u_ahb.u_core.u_sync_error_ack``
     - two synchroniser stages and the inverter between them
     - 2 flop, 1 inv
     - 85, 94; 85
   * - error event flow: caught up, fire, ``error_pend_q``
     - XOR2, AOI22 and INV for fire, NAND2 and AOI22 for the waiting flop's D,
       one flop
     - 1 xor2, 2 aoi22, 1 inv, 1 nand2, 1 flop
     - 85; 94, 72; 94; 85; 72

In all 13 of the 1,000 spare cells: 3 flops, 3 aoi22, 2 nand2, 2 buf, 2 inv and
1 xor2, from clusters 47, 67, 70, 72 (2 cells), 85 (5) and 94 (3). Each was the
free spare of its kind nearest to its target; the distances run from 4.0 um to
43.3 um (``build/recon_eco2/eco2_spares_used.csv``). 987 spares stay on their
tie nets: 200 nor2, 198 nand2, 100 oai22, 99 xor2, 98 buf, 98 inv, 97 aoi22
and 97 flops (``views/eco2/recon_spares.csv``, own check ``spares_used``). No
cone needed a kind that the clusters lack, so no base-layer change stands in.

Nets and layers
---------------

``flow/eco2.tcl`` changed the connections of 31 nets
(``build/recon_eco2/eco2_touched.txt``): 13 new ``eco2_*`` nets, 9 existing
signal nets that gained or lost loads, the clock leaf ``clknet_leaf_54_clk``
that the three flops join, ``net10858`` (the core reset's inverse, read by
``eco2_error_pend_hold``), ``net901`` (a scan enable, read by the two flops that
join a chain), and the tie nets of the six clusters. It destroyed their wires and routed them again. The detailed router
also moved three untouched nets (``_010415_``, ``_040786_``, ``net22901``), so
sign-off's ``frozen`` counts 34 nets rerouted. ``flow/mask_diff.py``
(``runs/eco2_masks.csv``) compares run 36's DEF with run 39's, layer by layer:

========  ============  ============  ==============
layer     nets changed  shapes added  shapes removed
========  ============  ============  ==============
M1, V0    0             0             0
V1        31            88            80
M2        31            171           145
V2        32            144           76
M3        32            137           72
V3        27            78            27
M4        27            101           26
V4        19            85            8
M5        21            130           16
V5        14            57            7
M6        14            68            8
V6        9             64            6
M7        9             33            4
V7 to M9  0             0             0
========  ============  ============  ==============

Twelve masks change: M2 to M7 and V1 to V6. No cell changed master, place or
orientation; 13 cells were renamed in place (the spares used), of 290,700
instances, fill and taps included. Sign-off's ``frozen`` counts those 13 as
13 added and 13 removed by name, with 0 moved and 0 resized, and 0 changes of
the base layers, ports, pins, pin order, outline and clock tree (its 6 listed
exceptions are the three flops' clock and scan pins).

What each run changed and found
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - run
     - change
     - result
   * - 38
     - the change on 11 spare cells, the busy wire from ``u_refetch`` to
       ``u_ahb.u_core`` (230 um) driven by the NAND2 alone
     - slew 519 ps at SS on the busy wire, over the 320 ps limit; new-net setup
       +68.3 ps at SS. Sign-off's netlist reader refused a cell and a net of one
       name. Dropped
   * - 39
     - two BUFx2 spares as repeaters on the busy wire (clusters 67 and 70); each
       new net named ``eco2_*_y`` or ``eco2_*_n``, apart from its cell's name
     - slew 164 ps on the busy wire; flow setup +15.9 ps and hold +6.8 ps, as run
       36; whole sign-off SIGNOFF PASS (``runs/signoff_run39.rst``)

Before and after
----------------

Flow figures are the ECO stage's reports (``9_eco2.figures.txt``,
``9_eco2.new_wires.txt``) at SS and FF on its own extraction, in mode ``func``
with the 45% SRAM derate. Sign-off figures are the whole sign-off runs:
run 36's (``runs/signoff_run36.rst``) and run 39's
(``runs/signoff_run39.rst``). Own checks are ``make margin-checks`` and ``make
eco2-checks``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2, run 36
     - release 1.3, run 39
   * - setup WNS, TNS at SS, ``clk`` (flow)
     - +15.9 ps, 0 ps
     - +15.9 ps, 0 ps
   * - setup slack at SS, ``func`` (sign-off)
     - +27.5 ps
     - +27.5 ps (the same ``recon_mc`` filter path)
   * - hold slack at FF (sign-off)
     - +6.8 ps
     - +6.8 ps (the same scan link in ``u_rec``)
   * - worst slack on the changed nets, setup at SS (flow)
     - -
     - +73.2 ps (``net10858``, the core reset's inverse, into ``error_pend_q``); +117.1 ps on the ``eco2_*`` nets
       (the busy wire into ``u_ahb.u_core.attr_q``)
   * - worst slack on the changed nets, hold at FF (flow)
     - -
     - +39.7 ps (``_019430_``); +47.9 ps on the ``eco2_*`` nets
       (``eco2_error_ack_stage1_y``)
   * - static IR drop, VDD (sign-off, TT)
     - 1.44% (10.06 mV), at ``u_cb0``
     - 1.44% (10.06 mV), at ``u_cb0``
   * - workload power at TT (sign-off)
     - 153.97 mW
     - 153.98 mW
   * - idle to workload power (own check ``idle_power``)
     - 3.97%
     - 3.99%
   * - wire length (sign-off)
     - 1,346,620 um
     - 1,347,479 um
   * - router and DRC markers (sign-off)
     - 0 and 0
     - 0 and 0
   * - LVS (sign-off)
     - clean, 7 of 7 items
     - clean, 7 of 7 items
   * - frozen (sign-off)
     - against release 1.1: ports, pins, pin order, outline 0 changes
     - against run 36: base layers, ports, pins, pin order, outline, clock tree
       0 changes; 0 cells moved or resized; 34 nets rerouted
   * - scan chains (own check)
     - 16 chains of 1,263 to 1,264 flops
     - 16 chains of 1,263 to 1,266 flops (0.24% apart); every chain flushes
   * - hold buffers (own check ``hold_census``)
     - 6,061
     - 6,061; the ECO added none

What failed or went unchecked
-----------------------------

1. Run 38 failed the slew limit on the busy wire and sign-off's netlist reader;
   run 39 mends both (table above).
2. The flow extracts its own parasitics for the changed-net table; sign-off's
   ``slack`` times the whole layout on its own extraction and gives the design's
   worst path, not each changed net's. No sign-off figure exists for the changed
   nets alone.
3. The ECO runs no timing repair (``flow/eco2_finish.tcl``): a repair may use
   spare cells and wire only, so it would be a hand edit in ``flow/eco2.tcl``.
   Run 39 needed none beyond the two repeaters that run 38 showed were needed:
   no setup, hold, slew or capacitance miss in the flow or in sign-off.
4. The first synchroniser stage of ``u_sync_error_ack`` stays off the scan
   chains (specification, section Release 1.3 metal-only change, Clocks, resets
   and scan of the new flops). Its stuck-at faults are not tested by scan.
5. Two inverters of the old ``attr_req_sync`` and error toggle logic lost their
   loads and stay in the layout, driving nothing (specification, Known
   weaknesses).
6. The hold census traces the chains of run 36's scan chain list. The link
   into which the ECO put two flops is listed as not traced back
   (``checks/README.rst``, release 1.3 section, item 5).
