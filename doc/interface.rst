Eidsvoll-RECON interface
========================

Eidsvoll-RECON reconstructs VP8 macroblocks. It takes headers, motion vectors and
coefficients from the entropy decoder, reads reference pixels over AXI4, and sends
loop-filtered pixel tiles to the frame writer. Software controls it over AHB-Lite.
This document gives everything that you can see at the ports and registers, bit by
bit, so that you can verify the unit from it alone.

Bit and byte order is little-endian everywhere. Pixel ``i`` of a 256-bit word is
bits ``[8i+7:8i]``. A signed field is two's complement.

Ports
-----

+----------------------+-----+-------+-------+----------------------------------------------+
| port                 | dir | width | clock | description                                  |
+======================+=====+=======+=======+==============================================+
| ``clk``              | in  | 1     |       | core clock, 1.000 ns                         |
| ``rst_n``            | in  | 1     |       | core reset, active low, asynchronous assert  |
| ``hclk``             | in  | 1     |       | AHB-Lite clock, 2.000 ns, asynchronous       |
| ``hresetn``          | in  | 1     |       | AHB-Lite reset, active low                   |
| ``ent_valid``        | in  | 1     | clk   | entropy beat valid                           |
| ``ent_ready``        | out | 1     | clk   | entropy beat ready                           |
| ``ent_data``         | in  | 128   | clk   | entropy beat                                 |
| ``axi_arvalid``      | out | 1     | clk   | read address valid                           |
| ``axi_arready``      | in  | 1     | clk   | read address ready                           |
| ``axi_araddr``       | out | 40    | clk   | byte address, 32-byte aligned                |
| ``axi_arlen``        | out | 8     | clk   | beats minus one (0 or 1)                     |
| ``axi_arsize``       | out | 3     | clk   | always 5 (32 bytes)                          |
| ``axi_arburst``      | out | 2     | clk   | always 1 (INCR)                              |
| ``axi_arid``         | out | 4     | clk   | ``AXI_ATTR.arid``                            |
| ``axi_arcache``      | out | 4     | clk   | ``AXI_ATTR.arcache``                         |
| ``axi_arprot``       | out | 3     | clk   | ``AXI_ATTR.arprot``                          |
| ``axi_rvalid``       | in  | 1     | clk   | read data valid                              |
| ``axi_rready``       | out | 1     | clk   | read data ready                              |
| ``axi_rdata``        | in  | 256   | clk   | read data                                    |
| ``axi_rresp``        | in  | 2     | clk   | read response                                |
| ``axi_rlast``        | in  | 1     | clk   | last beat of a burst                         |
| ``axi_rid``          | in  | 4     | clk   | read ID (not checked)                        |
| ``pix_valid``        | out | 1     | clk   | pixel beat valid                             |
| ``pix_ready``        | in  | 1     | clk   | pixel beat ready                             |
| ``pix_data``         | out | 256   | clk   | pixel beat                                   |
| ``pix_last``         | out | 1     | clk   | last beat of a tile                          |
| ``ahb_hsel``         | in  | 1     | hclk  | slave select                                 |
| ``ahb_haddr``        | in  | 12    | hclk  | byte address                                 |
| ``ahb_htrans``       | in  | 2     | hclk  | transfer type                                |
| ``ahb_hwrite``       | in  | 1     | hclk  | write                                        |
| ``ahb_hsize``        | in  | 3     | hclk  | size (every access is taken as a word)       |
| ``ahb_hburst``       | in  | 3     | hclk  | burst type (ignored)                         |
| ``ahb_hprot``        | in  | 4     | hclk  | protection (ignored)                         |
| ``ahb_hwdata``       | in  | 32    | hclk  | write data                                   |
| ``ahb_hready``       | in  | 1     | hclk  | previous transfer complete                   |
| ``ahb_hreadyout``    | out | 1     | hclk  | this slave ready                             |
| ``ahb_hrdata``       | out | 32    | hclk  | read data                                    |
| ``ahb_hresp``        | out | 1     | hclk  | always 0 (OKAY)                              |
| ``ahb_irq``          | out | 1     | hclk  | interrupt, active high, level                |
| ``scan_en``          | in  | 1     |       | scan shift enable                            |
| ``scan_mode``        | in  | 1     |       | scan test mode, static in test               |
| ``scan_in``          | in  | 16    |       | scan chain inputs                            |
| ``scan_out``         | out | 16    |       | scan chain outputs                           |
+----------------------+-----+-------+-------+----------------------------------------------+

In functional use ``scan_en`` and ``scan_mode`` are 0.

Valid/ready links
-----------------

The entropy link, the pixel link and both AXI4 channels transfer a beat in every cycle
in which valid and ready are both high at a rising edge of ``clk``. A sender keeps
valid high and its data unchanged until the beat is taken. The unit drives
``ent_ready``, ``axi_rready``, ``axi_arvalid`` and ``pix_valid`` from registers. It
takes ``pix_ready`` and ``axi_arready`` in the cycle that they apply to.

Entropy link
------------

Every beat carries its type in bits ``[127:124]``, so the unit can find the start of a
frame header after a soft reset. A message is a fixed sequence of beats.

+------+-------------+------------------------------------------------------------+
| type | message     | beats                                                      |
+======+=============+============================================================+
| 1    | frame       | 5 beats, index 0 to 4 in ``[123:120]``                     |
| 2    | MB header   | 2 beats (index 0, 1), or 6 beats (index 0 to 5) for SPLITMV|
| 3    | coefficients| 2 beats for each block whose ``nz_mask`` bit is set        |
+------+-------------+------------------------------------------------------------+

Type codes 0 and 4 to 15 are malformed.

A frame is one frame message, then ``(mb_cols_minus1 + 1) * (mb_rows_minus1 + 1)``
macroblocks in raster order. A macroblock is its header message, then two coefficient
beats for each set bit of ``nz_mask``, in increasing block index, half 0 before half 1.
After the last macroblock of a frame the next message is a frame message. Unused and
reserved bits are 0.

Frame beat 0:

+-------------+--------------------------------+-------------------------------------------+
| bits        | field                          | meaning                                   |
+=============+================================+===========================================+
| [119:117]   | ``stream_id``                  | stream 0 to 7, copied into tile headers   |
| [116]       | ``key_frame``                  | 1 for a key frame                         |
| [115]       | ``filter_type``                | 0 normal loop filter, 1 simple            |
| [114:109]   | ``filter_level``               | frame loop-filter level, 0 to 63          |
| [108:106]   | ``sharpness``                  | 0 to 7                                    |
| [105]       | ``segmentation_enabled``       |                                           |
| [104]       | ``segment_abs``                | 1 segment values absolute, 0 deltas       |
| [103]       | ``mode_ref_lf_delta_enabled``  |                                           |
| [102:95]    | ``mb_cols_minus1``             | frame width in MBs minus 1 (width <= 4096)|
| [94:87]     | ``mb_rows_minus1``             | frame height in MBs minus 1               |
| [86:74]     | ``y_stride``                   | luma stride in bytes, multiple of 32      |
| [73:61]     | ``uv_stride``                  | chroma stride in bytes, multiple of 32    |
| [60:54]     | ``base_q_index``               | 0 to 127                                  |
| [53:49]     | ``y1dc_delta``                 | signed, -15 to 15                         |
| [48:44]     | ``y2dc_delta``                 | signed                                    |
| [43:39]     | ``y2ac_delta``                 | signed                                    |
| [38:34]     | ``uvdc_delta``                 | signed                                    |
| [33:29]     | ``uvac_delta``                 | signed                                    |
+-------------+--------------------------------+-------------------------------------------+

Frame beat 1 (segment ``s`` and index ``i`` from 0 to 3):

+---------------------+-----------------------+------------------------------------------+
| bits                | field                 | meaning                                  |
+=====================+=======================+==========================================+
| [88+8s+7:88+8s]     | ``segment_q[s]``      | signed 8 bits, quantiser index or delta  |
| [60+7s+6:60+7s]     | ``segment_lf[s]``     | signed 7 bits, filter level or delta     |
| [32+7i+6:32+7i]     | ``ref_lf_delta[i]``   | signed 7 bits; i = intra, last, golden,  |
|                     |                       | altref                                   |
| [4+7i+6:4+7i]       | ``mode_lf_delta[i]``  | signed 7 bits; i = B_PRED, ZEROMV,       |
|                     |                       | other whole-MB MV modes, SPLITMV         |
+---------------------+-----------------------+------------------------------------------+

Frame beats 2, 3 and 4 give the luma, U and V base byte addresses of the three
reference frames: last in ``[119:80]``, golden in ``[79:40]``, altref in ``[39:0]``.
A base address is a multiple of 32.

MB header beat 0:

+-------------+----------------+-----------------------------------------------------------+
| bits        | field          | meaning                                                   |
+=============+================+===========================================================+
| [119:118]   | ``segment_id`` | 0 to 3                                                    |
| [117]       | ``skip``       | 1 when no block has coefficients; equals ``nz_mask == 0`` |
| [116:113]   | ``ymode``      | 0 DC_PRED, 1 V_PRED, 2 H_PRED, 3 TM_PRED, 4 B_PRED,       |
|             |                | 5 NEARESTMV, 6 NEARMV, 7 ZEROMV, 8 NEWMV, 9 SPLITMV       |
| [112:111]   | ``uvmode``     | 0 DC_PRED, 1 V_PRED, 2 H_PRED, 3 TM_PRED (intra only)     |
| [110:109]   | ``ref_frame``  | 0 intra, 1 last, 2 golden, 3 altref                       |
| [108:84]    | ``nz_mask``    | bit b set when block b has coefficient beats              |
| [83:70]     | ``mv_row``     | signed, quarter luma pixels (whole-MB inter modes)        |
| [69:56]     | ``mv_col``     | signed, quarter luma pixels                               |
+-------------+----------------+-----------------------------------------------------------+

Blocks are numbered 0 to 15 for the luma subblocks in raster order, 16 to 19 for U,
20 to 23 for V and 24 for Y2. ``ymode`` 0 to 4 needs ``ref_frame`` 0 and 5 to 9 needs
``ref_frame`` 1 to 3. ZEROMV, NEARESTMV, NEARMV and NEWMV differ only in the loop
filter's mode delta; the motion vector is always the one given.

MB header beat 1 holds the sixteen 4x4 modes for B_PRED, subblock ``j`` in
``[4j+3:4j]``: 0 B_DC_PRED, 1 B_TM_PRED, 2 B_VE_PRED, 3 B_HE_PRED, 4 B_LD_PRED,
5 B_RD_PRED, 6 B_VR_PRED, 7 B_VL_PRED, 8 B_HD_PRED, 9 B_HU_PRED. It is 0 for other
modes.

MB header beats 2 to 5 (SPLITMV only): beat ``2+k`` holds the motion vectors of luma
subblocks ``4k`` to ``4k+3``. Subblock ``4k+j`` has ``mv_row`` in ``[28j+27:28j+14]``
and ``mv_col`` in ``[28j+13:28j]``, each 14 bits signed in quarter luma pixels.

Coefficient beat:

+-------------+---------------------------------------------------------------------+
| bits        | field                                                               |
+=============+=====================================================================+
| [123:119]   | block index, 0 to 24                                                |
| [118]       | half: 0 for positions 0 to 7, 1 for positions 8 to 15               |
| [14j+13:14j]| coefficient at raster position ``8*half + j`` of the 4x4 block,     |
|             | signed 14 bits, before dequantisation (j = 0 to 7)                  |
+-------------+---------------------------------------------------------------------+

Position 0 is the DC coefficient. The entropy decoder undoes the zigzag order.

Reference frames in memory
--------------------------

Each plane is stored row by row, one byte a pixel: pixel ``(x, y)`` of a plane lies at
``base + y * stride + x``. A frame of ``W x H`` macroblocks has a luma plane of
``16W x 16H`` pixels and U and V planes of ``8W x 8H``. Reference pixels outside the
plane take the value of the nearest pixel inside it, so any motion vector is legal.
The unit reads only bytes of rows ``0`` to ``16H-1`` (``8H-1``) and columns below the
32-byte word that holds the last pixel of a row.

A frame message may be sent only when every write to its three reference frames is
visible to reads on the AXI4 port. The frame writer's completion of the frame before
(its own write response, outside this unit) is the event that the entropy decoder
waits for. The unit does not track frame-buffer writes.

AXI4 read port
--------------

The unit reads each window row as one INCR burst of one or two 32-byte beats. A burst
never crosses a 4 KB boundary: a row whose two beats would straddle one is read as two
single-beat bursts. At most 16 bursts are outstanding. All bursts carry the same ID,
and data returns in order. A response other than OKAY sets ``ERROR.axi``; the unit
uses the data as returned and goes on. ``axi_rready`` is high whenever the unit is not
in reset and data can arrive.

The unit raises ``axi_arvalid`` without waiting for ``axi_arready``: an empty request
register loads the fetch's next request whatever ``axi_arready`` is. A slave may
therefore hold ``axi_arready`` low until it sees ``axi_arvalid``, as the AMBA AXI
protocol specification allows (section A3.3.1, dependencies between channel handshake
signals). The bench's ``stalls`` run uses such a slave.

The unit never lowers ``axi_rready`` to hold read data back, since the fetch has no
reason to refuse a beat. Its aligner takes a beat in every cycle and writes the row
into a window half that no other unit uses until the window is complete
("Eidsvoll-RECON units", section Reference windows), and the fetch's write always
takes the window macro's port. A window takes its place in the fetch's return queue
before its first burst is issued. So the port's two-beat buffer never holds an AXI4
beat, and ``axi_rready`` is low only from the start of a core reset until 3 cycles
after it ends.

Pixel link and tiles
--------------------

The loop filter finishes a macroblock's pixels only after its right and lower
neighbours have been filtered. The unit therefore sends tiles. Tile ``(x, y)`` holds
the pixels of macroblock column ``x`` whose filtering is complete once macroblock
``(x + 1, y)`` has been filtered:

+---------------+-------------------+---------------------------------+-------------------+
| MB row ``y``  | luma rows         | chroma rows (U and V)           | beats with header |
+===============+===================+=================================+===================+
| 0 (H > 1)     | 0 to 11           | 0 to 3                          | 9                 |
| 0 < y < H - 1 | 16y - 4 to 16y + 11 | 8y - 4 to 8y + 3              | 13                |
| H - 1 (H > 1) | 16y - 4 to 16y + 15 | 8y - 4 to 8y + 7              | 17                |
| 0 (H = 1)     | 0 to 15           | 0 to 7                          | 13                |
+---------------+-------------------+---------------------------------+-------------------+

Luma columns are ``16x`` to ``16x + 15`` and chroma columns ``8x`` to ``8x + 7``. Tiles
leave in raster order of ``(x, y)``. Tile ``(x, y)`` is sent after macroblock
``(x + 1, y)`` is filtered, or after ``(x, y)`` itself for the last column.

Beat 0 of a tile is its header. The pixel beats follow: luma rows two to a beat (the
upper row in bytes 0 to 15), then U rows four to a beat (row ``k`` of the group in
bytes ``8k`` to ``8k + 7``), then V rows likewise. ``pix_last`` is high on the last
pixel beat.

+-----------+-------------------+---------------------------------------------+
| bits      | field             | meaning                                     |
+===========+===================+=============================================+
| [2:0]     | ``stream_id``     | from the frame message                      |
| [15:8]    | ``mb_x``          | tile column                                 |
| [23:16]   | ``mb_y``          | tile row                                    |
| [24]      | ``first_row``     | ``y = 0``                                   |
| [25]      | ``last_row``      | ``y = H - 1``                               |
| [26]      | ``last_tile``     | last tile of the frame                      |
| [39:32]   | ``luma_rows``     | 12, 16 or 20                                |
| [47:40]   | ``chroma_rows``   | 4, 8 or 12                                  |
+-----------+-------------------+---------------------------------------------+

Registers
---------

The registers are 32 bits wide at word offsets of ``ahb_haddr``. Every access is taken
as a word access. Reads of unlisted offsets return 0, and writes to them or to
read-only fields are ignored. Every response is OKAY.

+--------+------------------+--------+-------------------------------------------------+
| offset | name             | access | fields                                          |
+========+==================+========+=================================================+
| 0x00   | ``ID``           | RO     | 0x56503852                                      |
| 0x04   | ``CTRL``         | RW     | [0] ``enable`` (reset 0); [1] ``soft_reset``:   |
|        |                  |        | write 1 to start, reads 1 until it completes    |
| 0x08   | ``STATUS``       | RO     | [0] ``busy``; [1] ``soft_reset``; [2]           |
|        |                  |        | ``core_reset``; [3] ``error``; [6:4]            |
|        |                  |        | ``stream_id``; [7] ``frame_open``               |
| 0x0C   | ``IRQ_ENABLE``   | RW     | [0] ``frame_done``; [1] ``error``               |
| 0x10   | ``IRQ_STATUS``   | W1C    | [0] ``frame_done``; [1] ``error``               |
| 0x14   | ``ERROR``        | RO     | [0] ``malformed``; [1] ``axi``                  |
| 0x18   | ``ERROR_POS``    | RO     | [7:0] ``mb_x``; [15:8] ``mb_y``; [18:16]        |
|        |                  |        | ``stream_id``; [31] ``valid``                   |
| 0x1C   | ``AXI_ATTR``     | RW     | [3:0] ``arcache``; [6:4] ``arprot``; [11:8]     |
|        |                  |        | ``arid`` (reset 0)                              |
| 0x20   | ``PERF_CYCLES``  | RO     | core cycles with ``busy`` high                  |
| 0x24   | ``PERF_MBS``     | RO     | macroblocks whose last tile was sent            |
| 0x28   | ``STALL_ENT``    | RO     | cycles the pipeline waited for the entropy link |
| 0x2C   | ``STALL_AXI``    | RO     | cycles the pipeline waited for AXI4 read data   |
| 0x30   | ``STALL_PIX``    | RO     | cycles with ``pix_valid`` high and              |
|        |                  |        | ``pix_ready`` low                               |
+--------+------------------+--------+-------------------------------------------------+

``ahb_irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. ``frame_done`` is set
when the last tile of a frame has been sent. ``error`` is set when an ``ERROR`` bit is
set. When an event and a write of 1 to clear it meet in one cycle, the event wins.

Registers in the core domain (``STATUS``, ``ERROR``, ``ERROR_POS`` and the counters) are
read through a request and acknowledge across the clock domains, so such a read takes
wait states. While the core is in reset such a read returns 0 at once. ``ERROR``,
``ERROR_POS`` and the counters are cleared by the core reset and by a soft reset; the
counters wrap at 2^32. ``AXI_ATTR`` takes effect for requests issued after the write
has crossed into the core, within 10 ``clk`` cycles plus 3 ``hclk`` cycles.

``CTRL.enable`` at 0 stops the entropy link from taking beats (``ent_ready`` low); work
already accepted completes. The enable reaches the core within 3 ``clk`` cycles.

Errors
------

A malformed message sets ``ERROR.malformed`` and records the macroblock position of the
first error in ``ERROR_POS``. These are malformed: a reserved type code; a beat whose
type or index is not the next one expected; a frame message inside a frame; a
coefficient beat for a block whose ``nz_mask`` bit is clear, or out of order; ``skip``
not equal to ``nz_mask == 0``; ``ymode`` above 9; ``ymode`` and ``ref_frame`` that
disagree. After a malformed beat the unit takes and discards every beat until a soft
reset. Pixels sent after an error are not defined.

Resets
------

``rst_n`` resets the whole core domain, with the unit's link partners. ``ent_ready``,
``axi_arvalid``, ``axi_rready`` and ``pix_valid`` are low from the start of the reset
until 3 ``clk`` cycles after ``rst_n`` rises, so no port takes a beat while the logic
behind it is in reset. ``hresetn`` resets the ``hclk`` domain alone: the registers
return to their reset values, so ``enable`` falls to 0 and the core finishes the work it
has accepted and then waits. A transfer whose address phase falls in the first cycle
after ``hresetn`` rises is held with ``ahb_hreadyout`` low until the internal reset has
ended, and is then performed.

A soft reset (``CTRL.soft_reset``) stops new AXI4 requests, keeps ``axi_rready`` high
until every outstanding burst has returned, lets the pixel link finish the tile that it
has started, through ``pix_last``, and then resets the pipeline. From then on the entropy
link takes and discards beats until beat 0 of a frame message. ``CTRL.soft_reset`` reads
0 again when the pipeline reset is complete. Use a soft reset between streams after an
error.

Throughput
----------

The unit takes one macroblock per 240 ``clk`` cycles or fewer on average over the
workload of the bench's ``workload`` run, with 20 cycles of AXI4 read latency.
Frames with many SPLITMV or B_PRED macroblocks are slower and are not held to this.
At each frame boundary the pipeline drains before the next frame starts (about 600
cycles).

Bench vectors
-------------

The model writes, for each bench run ``NAME``, these files into ``tb/vectors/``, as
hexadecimal text for ``$readmemh``:

+------------------+-------------------------------------------------------------------+
| file             | contents                                                          |
+==================+===================================================================+
| ``NAME.ent.hex`` | one entropy beat a line, 32 hex digits                            |
| ``NAME.mem.hex`` | the frame-buffer image, one 256-bit word a line, 64 hex digits,   |
|                  | word ``i`` at byte address ``32i``                                |
| ``NAME.pix.hex`` | the expected pixel beats, one a line: 65 hex digits, the first    |
|                  | digit ``pix_last``, then ``pix_data``                             |
| ``NAME.cnt.hex`` | three lines: the number of entropy beats, of memory words and of  |
|                  | pixel beats, 8 hex digits each                                    |
+------------------+-------------------------------------------------------------------+
