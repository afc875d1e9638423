Eidsvoll-RECON units
====================

The unit works on one macroblock (MB) in each of four pipeline stages. The stages move
together: the sequencer starts every stage on its MB, waits until each has finished,
and then advances all of them by one MB. Ping-pong memories sit between the stages, so
a stage never waits for a memory that another stage is using. This document gives each
unit's job, its ports and the rules between units. ``rtl/recon_pkg.sv`` holds the
shared types: the frame parameters ``frame_t``, the MB descriptor ``mb_t`` and the mode
codes.

Stages
------

+-------+-------------------------------+----------------------------------+---------------------------+
| stage | units                         | reads                            | writes                    |
+=======+===============================+==================================+===========================+
| S0    | ``recon_ingress``,            | entropy link, AXI4               | ``u_cb0``/``u_cb1``,      |
|       | ``recon_refetch`` (prefetch)  |                                  | ``u_rw_*`` (half ``slot``)|
+-------+-------------------------------+----------------------------------+---------------------------+
| S1    | ``recon_itx`` + ``recon_dq``, | ``u_cb*``, ``u_rw_*``,           | ``u_mbb_r`` (half         |
|       | ``recon_mc``,                 | ``u_ls_yi``, ``u_ls_ci``         | ``slot``), ``u_ls_yi``,   |
|       | ``recon_intra``,              |                                  | ``u_ls_ci``               |
|       | ``recon_rec``                 |                                  |                           |
+-------+-------------------------------+----------------------------------+---------------------------+
| S2    | ``recon_lf``                  | ``u_mbb_r``, ``u_ls_yf*``,       | ``u_mbb_f`` (half         |
|       |                               | ``u_ls_cf*``                     | ``slot``), filter stores  |
+-------+-------------------------------+----------------------------------+---------------------------+
| S3    | ``recon_egress``              | ``u_mbb_f``                      | pixel link                |
+-------+-------------------------------+----------------------------------+---------------------------+

The sequencer ``recon_seq`` gives every MB a ``slot`` bit that alternates from MB to MB.
A unit uses the half ``slot`` of a ping-pong memory: ``u_cb0`` or ``u_cb1``, ``u_rw_y0``
or ``u_rw_y1``, ``u_rw_c0`` or ``u_rw_c1``, and words ``32*slot`` to ``32*slot+31`` of
``u_mbb_r`` and ``u_mbb_f``.

Start and busy
--------------

Every unit that works on an MB has an input ``start`` and an output ``busy``.

1. ``recon_seq`` drives ``start`` high for one cycle, from a register. The MB descriptor
   and the frame parameters on the unit's inputs are stable from that cycle until the
   next ``start``.
2. The unit raises ``busy`` at the edge that samples ``start`` and holds it until its
   last output has been taken. ``busy`` comes from a register.
3. The sequencer takes the unit as finished when ``start`` and ``busy`` are both low.
4. Each unit runs on its own gated clock. Its enable is ``start | busy`` or the
   synchronised reset, one cycle ahead of use. The enable of ``recon_ingress`` also
   holds while an entropy beat waits for it, and that of ``recon_dq`` uses
   ``frame_load`` as its start. A unit must therefore need no clock edge
   while ``busy`` is low, and an output that another unit reads must hold its value
   while the unit is idle. A pulse output is never left high by an idle unit.

Every unit has a synchronous active-high reset ``rst`` from ``recon_seq``: the core reset
or the pipeline part of a soft reset.

Advance
-------

The sequencer advances when every stage that holds an MB has finished. At the advance
the descriptors move S0 to S1 to S2 to S3. The next MB of the open frame enters S0.
After the last MB of a frame the stages behind it run empty until every stage is idle
(the drain). ``recon_ingress`` does not take the first beat of the next frame message
before the drain has ended.

While the MB in S0 waits for entropy beats, an MB is behind it and every unit but
``recon_ingress`` is idle, the sequencer steps S1 to S3 without an advance: the MBs in
S1 and S2 move on to S2 and S3, S1 is left empty, and the S0 MB keeps its place and its
parse. "Eidsvoll-RECON interface", section Valid/ready links, gives what this means at
the ports.

S0 runs in two parts. ``recon_ingress`` parses the MB header and presents the
descriptor. The sequencer then starts ``recon_refetch`` on it, while
``recon_ingress`` goes on writing coefficients.

Memories
--------

Every macro sits in a wrapper in the top ``recon``. The wrapper's ports are ``clk``,
``ce``, ``we``, ``addr``, ``wdata`` and ``rdata``. A read returns ``rdata`` one cycle
after the cycle with ``ce`` high. ``rdata`` is not defined after a cycle with ``ce``
low, so a reader captures it in the cycle after its read. There is no write mask.

+--------------------+-----------+----------------------------+-------------------------------+
| instance           | words     | user                       | layout                        |
+====================+===========+============================+===============================+
| ``u_cb0``,         | 128 x 64  | ingress writes, itx reads  | block b in words 4b to 4b+3;  |
+--------------------+-----------+----------------------------+-------------------------------+
| ``u_cb1``          |           |                            | word 4b+k holds raster        |
|                    |           |                            | positions 4k to 4k+3, 16 bits |
|                    |           |                            | each, sign-extended           |
+--------------------+-----------+----------------------------+-------------------------------+
| ``u_rw_y0``,       | 64 x 256  | refetch writes, mc reads   | see Reference windows         |
+--------------------+-----------+----------------------------+-------------------------------+
| ``u_rw_y1``        |           |                            |                               |
+--------------------+-----------+----------------------------+-------------------------------+
| ``u_rw_c0``,       | 64 x 256  | refetch writes, mc reads   | see Reference windows         |
+--------------------+-----------+----------------------------+-------------------------------+
| ``u_rw_c1``        |           |                            |                               |
+--------------------+-----------+----------------------------+-------------------------------+
| ``u_ls_yi``        | 256 x 128 | rec                        | word x: luma row 15 of MB     |
|                    |           |                            | column x, unfiltered          |
+--------------------+-----------+----------------------------+-------------------------------+
| ``u_ls_ci``        | 256 x 128 | rec                        | word x: U row 7 in bytes 0-7, |
|                    |           |                            | V row 7 in bytes 8-15         |
+--------------------+-----------+----------------------------+-------------------------------+
| ``u_mbb_r``        | 64 x 256  | rec writes (priority),     | word 32*slot+w: w 0-7 luma    |
|                    |           | lf reads                   | rows 2w, 2w+1; w 8, 9 U rows  |
|                    |           |                            | 0-3, 4-7; w 10, 11 V likewise |
+--------------------+-----------+----------------------------+-------------------------------+
| ``u_ls_yf0..3``    | 256 x 128 | lf                         | store k, word x: luma row     |
|                    |           |                            | 12+k of MB column x, as the   |
|                    |           |                            | filter left it                |
+--------------------+-----------+----------------------------+-------------------------------+
| ``u_ls_cf0..3``    | 256 x 128 | lf                         | store k, word x: U row 4+k in |
|                    |           |                            | bytes 0-7, V row 4+k in 8-15  |
+--------------------+-----------+----------------------------+-------------------------------+
| ``u_mbb_f``        | 64 x 256  | lf writes (priority),      | tile A from word 32*slot,     |
|                    |           | egress reads               | tile B from word 32*slot+16,  |
|                    |           |                            | pixel beats in link order     |
+--------------------+-----------+----------------------------+-------------------------------+

Within a 256-bit word a row of 16 luma pixels takes bytes 0 to 15 or 16 to 31, and a
4-row chroma group takes row k in bytes ``8k`` to ``8k+7``. A 4x4 block in a 128-bit bus
has pixel (row r, column c) in byte ``4r+c``.

``u_mbb_r`` and ``u_mbb_f`` have one port for two users. The top grants the port to the
writer whenever it asks. The reader asks with ``req`` and ``addr``; ``gnt`` tells it in
the same cycle whether the read was issued, and the data arrives in the next cycle.

Reference windows
-----------------

``recon_refetch`` writes each window row aligned, so that window column 0 is byte 0 of
its word, with every reference coordinate clamped to the plane.

Whole-MB motion, MB at (mx, my) with luma vector (row, col) in quarter pixels, and the
chroma vector (crow, ccol) in eighth chroma pixels that "Eidsvoll-RECON algorithms"
derives (section Inter prediction):

1. Luma: word r (0 to 20) of ``u_rw_y<slot>`` holds window row r. Byte i (0 to 20) is
   ``Y[clamp(y0+r)][clamp(x0+i)]``, with ``x0 = 16mx + (col >>> 2) - 2`` and
   ``y0 = 16my + (row >>> 2) - 2``.
2. Chroma: word r (0 to 12) of ``u_rw_c<slot>`` holds U window row r and word 16+r the V
   row. Byte i (0 to 12) is ``U[clamp(cy0+r)][clamp(cx0+i)]``, with
   ``cx0 = 8mx + (ccol >>> 3) - 2`` and ``cy0 = 8my + (crow >>> 3) - 2``.

SPLITMV: the windows are fetched in S1, while ``recon_mc`` works, in six groups.
Groups 0 to 3 are the luma subblock rows: group g holds subblocks 4g to 4g+3, and
subblock 4g+j has its 9 x 9 window in words 9j to 9j+8 of ``u_rw_y<g mod 2>``. Group 4
is U and group 5 is V: chroma subblock j (0 to 3) has its 9 x 9 window in words 9j to
9j+8 of ``u_rw_c0`` (U) or ``u_rw_c1`` (V). ``recon_refetch`` sets ``grp_ready[g]`` when a
group is written. ``recon_mc`` pulses ``grp_free`` with ``grp_id`` when it has read a group,
and ``recon_refetch`` writes group g+2 into that half only after group g is free. The
prefetch of the next MB waits until all six groups are free.

Units
-----

``recon_ingress``
    Parses the entropy link from the port's two-beat skid buffer. Loads the frame
    parameters (``frame_load`` pulse with ``frame_t``) once ``pipe_empty`` is high. On
    ``start`` (with the expected ``mb_x``, ``mb_y``, ``slot``, ``last_in_frame``) parses
    one MB header, presents ``mb_t`` with a ``hdr_valid`` pulse, then writes the
    coefficients into ``u_cb<slot>`` (two words a beat). Reports ``error`` pulses and
    discards beats as the interface's Errors section says. Parses 1 beat in 2 cycles
    while writing coefficients. After a malformed beat in an MB header or its
    coefficients it discards in state ``DISCARD``, busy, since it holds the S0 MB.
    In releases 1.6 and 1.7 a malformed beat where frame beat 0 is expected, or in a
    frame message, leads to state ``DROP``, which discards the same way but is not
    busy, so the advance drains the MBs before it. ``STATUS.busy`` stays 1 from any
    malformed beat until the soft reset (``recon_seq`` adds ``error_malformed_q``).

``recon_refetch``
    AXI4 read master. ``start`` with the S0 descriptor prefetches its windows (nothing
    for intra MBs or SPLITMV). ``split_start`` with the S1 descriptor fetches the six
    SPLITMV groups. Forms addresses from the frame parameters' base addresses and
    strides. Up to 16 bursts outstanding. Splits bursts at 4 KB boundaries. Aligns and
    clamps each row as it writes the window. Pulses ``axi_error`` on a response other
    than OKAY. ``busy`` covers prefetch, groups and outstanding bursts. Stops issuing
    requests while ``drain`` is high.

``recon_mc``
    ``LANES`` six-tap lanes (parameter, 4 to 6). Reads the windows of ``slot`` and sends
    the inter prediction as 4x4 blocks in the order Y0 to Y15, U0 to U3, V0 to V3, on
    ``pred_valid``/``pred_ready``/``pred[127:0]``. Does nothing for intra MBs.

    Clock edges while the unit is idle change none of its outputs, so a clock gate
    that stays open costs power and nothing else. Two groups of registers load at
    such an edge. ``stall``, ``lane_stall``, ``complete``, ``pred_valid``, ``busy``,
    ``grp_free``, ``moved`` and ``blocks_m1`` load at every edge, but while ``run``,
    ``setup``, ``read_valid`` to ``out_valid``, ``complete`` and ``pred_valid`` are low
    their next value equals their present one. The read-stage and filter-stage
    registers and the six-tap filters' registers load at every edge with ``stall`` low,
    which it always is while the unit is idle, and they do take new values. Each of
    them is read only in a cycle whose valid flag shows that it was loaded for the
    present MB: the read stage loads at the edge at which ``read_valid`` rises, and
    every later stage loads from the stage before it. ``line``, ``collect``, ``pred``,
    ``grp_id``, the pass registers and the chroma registers load only under their own
    enables.

``recon_dq``
    On ``frame_load`` computes the six factors (Y1 DC, Y1 AC, Y2 DC, Y2 AC, UV DC,
    UV AC; 9 bits each) for each of the four segments from ``frame_t``, and holds them.

``recon_itx``
    Reads the coefficients of ``slot``, dequantises with the factors of the MB's segment,
    runs the Walsh-Hadamard on the Y2 block when the mode has one (not B_PRED, not
    SPLITMV), then the 24 inverse DCTs. Sends 24 residue blocks, Y0 to Y15, U0 to U3, V0
    to V3, each 16 residues of 9 bits saturated to -256 to 255 (residue of raster
    position k in bits ``[9k+8:9k]``) on ``res_valid``/``res_ready``/``res[143:0]``. Blocks
    without coefficients send zeros (or the Y2 DC).

``recon_intra`` and ``recon_rec``
    ``recon_rec`` holds the residue FIFO (at least 6 blocks), adds prediction and
    residue, clamps to 0 to 255, writes ``u_mbb_r`` (two luma words after each subblock
    row, one chroma word after each pair of chroma subblocks), keeps the left column and
    above-left registers, and reads and writes ``u_ls_yi`` and ``u_ls_ci``.
    ``recon_intra`` predicts a whole 4x4 block (16 pixels) a cycle for every intra mode.
    For B_PRED, ``recon_rec`` starts the luma loop when the FIFO holds 6 blocks or all
    luma blocks, so that the loop never waits for a residue. The two fixed latencies
    are assertions named ``ls_read_latency`` (address register at edge n, intra input
    register at edge n+4 or earlier) and ``intra4_turnaround`` (a subblock's
    reconstructed pixels register at edge n, the next subblock's at edge n+3 or
    earlier). Synthesis drops both assertions, so a monitor measures the two latencies
    at the SRAM pins (section Fixed latencies on the netlist).

``recon_lf``
    Filters the MB of ``slot`` and writes the finished tiles: tile A (x-1, y) when
    x > 0, and tile B (x, y) when x is the last column, in ``u_mbb_f`` half ``slot``. A
    vertical pass sends 16 luma lines of 20 pixels (the previous MB's columns 12 to 15
    and this MB's 16) through four edge filters in series, one line a cycle, then a
    horizontal pass sends 16 columns of 20 pixels (rows -4 to -1 from the filter stores
    and this MB's 16 rows) through the same filters. Chroma uses 12-pixel lines through
    two edge filters. Keeps the previous MB in registers until its right columns are
    final, then writes its tile and its rows 12 to 15 to the filter stores.

``recon_egress``
    Sends tile A when x > 0 and tile B when x is the last column, header beat first,
    from ``u_mbb_f`` half ``slot``. ``pix_ready`` loads the output register directly.
    Pulses ``frame_done`` after the last tile of the frame.

``recon_seq``
    Holds the frame parameters and the stage descriptors, counts MB positions, starts
    the units, advances, drains at frame ends, runs the soft reset, computes the clock
    enables, keeps the error position and the performance counters.

``recon_ahb``
    AHB-Lite slave and register file in ``hclk``, with both halves of every crossing.

``recon_port_rx``
    Receiving port of the entropy link (``u_port_ent``, 128 bits) and of the AXI4 read
    data (``u_port_r``, 259 bits: ``rdata``, ``rresp`` and ``rlast``). Registers the pins
    and passes a beat straight on when the buffer is empty and the unit takes it.
    Otherwise it stores the beat in one of two entries, written in turn by ``tail_q``
    and read in turn by ``head_q``. Ready comes from a register, so a sender sees it a
    cycle late, and it is high only while two more beats fit.

    In ``u_port_r`` the buffer never holds a beat. ``recon_refetch`` drives ``r_ready``
    low only in a pipeline reset, and its clock next runs, setting ``r_ready``, at its
    next ``start``, before it issues a burst. Beats arrive only for bursts issued after
    that, and a soft reset waits until every burst has returned and the request register
    is empty. So ``push`` is never high in ``u_port_r``: neither entry is written,
    ``head_q`` and ``tail_q`` stay 0 and ``axi_rready`` stays high outside a core reset
    ("Eidsvoll-RECON interface", section AXI4 read port). A change to the entries,
    ``head_q`` or ``tail_q`` of ``u_port_r`` alone, such as ``tail_q`` holding its value
    where it should toggle, cannot be seen at the ports while the slave keeps to AXI4.
    In ``u_port_ent`` both entries are used, since ``recon_ingress`` refuses beats while
    it writes coefficients, 1 beat in 2 cycles. In releases 1.6 and 1.7 the pipeline
    reset (``rst_pipe``) flushes ``u_port_ent`` through its ``flush`` input: the stored
    beats and the beat taken in the cycle before are dropped, and ``ready_q`` follows
    the emptied buffer, so no beat taken before a soft reset's pipeline reset is parsed
    after it. ``u_port_r`` ties ``flush`` to 0.

``recon_port_ar``
    AXI4 read address register. Loads the fetch's next request when it is empty or when
    ``axi_arready`` takes the request it holds, so ``axi_arvalid`` never waits for
    ``axi_arready``. The request bank is clock-gated, so it loads only a valid request.

``recon_clkrst``
    Reset synchronisers, one clock gate per unit, and the scan-mode hold of the
    synchronisers' outputs. A gate lets a rising edge of ``clk`` through exactly when
    its enable, the core reset or ``scan_en`` was high while ``clk`` was low before
    that edge. With every unit idle, every gated clock stands still.

Fixed latencies on the netlist
------------------------------

The netlists carry neither ``ls_read_latency`` nor ``intra4_turnaround``, so a monitor
measures both latencies at the pins of the SRAM macros. The macro models in
``rtl/models`` are the same modules in the RTL and in both netlists. A probe bound into
``fakeram_256x128`` and ``fakeram7_64x256`` samples ``ce_in``, ``we_in`` and ``addr_in``
at each rising edge of the macro's ``clk``, as the model does, and finds ``u_ls_yi``,
``u_ls_ci`` and ``u_mbb_r`` by their instance paths. The monitor also reads the MB
headers on the entropy link and soft resets written to ``CTRL``, at the ports.
Sign-off's design check refuses a ``bind`` in a bench file, so the probes are bound in
a harness around the bench (``tests/latency``), not in the sign-off bench. You run
every bench run with the monitor on the RTL and both netlists with ``make latency``.

Line-store read
    ``recon_rec`` launches the reads of an MB from registers at the edge n that
    samples ``start``: ``u_ls_yi`` word ``mb_x`` (``yi_addr``) and ``u_ls_ci`` word
    ``mb_x`` (``ci_read``), then ``u_ls_yi`` word ``mb_x + 1`` at edge n+1. For each
    read the monitor counts:

    1. From the edge before the first edge at which the macro samples the read
       (``ce_in`` high, ``we_in`` low). An address register launches the read at
       that edge.
    2. To the first later edge at which the macro samples no access or another
       address. ``rd_out`` holds the word until that edge. After it the model drives
       another word or an unknown value.

    ``rd_out`` is the predictor's input (``yi_rdata``, ``ci_rdata``), and the input
    registers ``above``, ``above_right``, ``above_u`` and ``above_v`` load it with no
    register between. They capture the word at the end edge or earlier, or the bench's
    pixel check fails. The count is therefore an upper bound of the required latency.
    A read sampled at one edge counts 2 cycles, and a read held for k edges counts
    k + 1. A pipeline station between ``rd_out`` and the input registers would not
    show at the pins. The RTL has none, and run 14's sign-off proves the netlists'
    outputs equal to the RTL's (checks ``equiv`` and ``rtl``).

Intra 4x4 turnaround
    Block k's pixels register in ``recon`` at edge e(k). ``recon_rec`` writes luma word
    2r of ``u_mbb_r``, the first word of subblock row r, in the cycle after block
    4r+3 registers, so the macro samples the write at edge e(4r+3) + 1.

    1. Between the writes of words 2r and 2r+2 (r = 0, 1, 2) lie the four turnarounds
       from block 4r+3 to block 4r+7. The monitor takes their span S in cycles.
    2. No turnaround is shorter than 3 cycles: a block issues only after the block
       before has registered its pixels, and issue, prediction and pixel registers
       take three edges. The longest of the four is therefore at most S - 9 cycles.
    3. The monitor reports the largest S - 9 of a run and fails when it exceeds 3. It
       also fails on a span under 12 cycles, which the loop cannot give.

    The monitor pairs the MBs at ``u_mbb_r`` (word 0 opens one) in order with the MB
    headers that the link took, and judges the B_PRED ones. Each pair is confirmed by
    the word of ``u_ls_yi`` that the MB writes, which is its ``mb_x``. A soft reset
    or a malformed beat ends the pairing until the next frame. The spans cover 12 of
    the 15 turnarounds of a B_PRED MB; the three within subblock row 0 show at no pin.

A run fails when the monitor measured no read although the link carried an MB below
the top row, or no span although it carried a B_PRED MB. The figures below come from
the four-state simulator, with the kit's cell models and the macro models, over the
bench's twelve runs. The simulations start from unknown values and have no cell or
wire delays.

+-----------------------------------+----------+--------------+--------+-----------+----------------+
| design, run                       | reads    | longest read | B_PRED | longest   | turnaround at  |
|                                   |          | (cycles)     | MBs    | span      | most (cycles)  |
|                                   |          |              |        | (cycles)  |                |
+===================================+==========+==============+========+===========+================+
| RTL, commit 22e70d0               | 3,263    | 2            | 159    | 12        | 3              |
+-----------------------------------+----------+--------------+--------+-----------+----------------+
| run 14, synthesized netlist       | 3,263    | 2            | 159    | 12        | 3              |
+-----------------------------------+----------+--------------+--------+-----------+----------------+
| run 14, final netlist             | 3,263    | 2            | 159    | 12        | 3              |
+-----------------------------------+----------+--------------+--------+-----------+----------------+
| run 19, synthesized netlist       | 3,263    | 2            | 159    | 12        | 3              |
+-----------------------------------+----------+--------------+--------+-----------+----------------+
| run 19, final netlist             | 3,263    | 2            | 159    | 12        | 3              |
+-----------------------------------+----------+--------------+--------+-----------+----------------+

The limits are 4 and 3 cycles. ``make latency-bad`` shows the monitor failing on a
copy of ``recon_rec`` with one more cycle in the B_PRED loop (spans of 16 cycles,
turnaround at most 7), on a copy that holds the ``u_ls_ci`` read for four more cycles
(5 cycles), and on a harness without probes (nothing measured). The copies drop the
RTL's assertions, as a netlist does. The run record "Fixed latencies on the netlist"
has the runs.

