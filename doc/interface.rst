Eidsvoll-RECON interface
========================

Eidsvoll-RECON reconstructs VP8 macroblocks. It takes headers, motion vectors and
coefficients from the entropy decoder, reads reference pixels over AXI4, and sends
loop-filtered pixel tiles to the frame writer. Software controls it over AHB-Lite.
This document gives everything that you can see at the ports and registers, bit by
bit, so that you can verify the unit from it alone.

This document gives release 1.7. Release 1.6 differs only in the largest frame
(section Differences from release 1.6). Releases 1.3 to 1.5 lack the four mends
of section Releases 1.0 to 1.5. Releases 1.1 and 1.2 (one RTL) differ in two
more cases: a change of ``AXI_ATTR`` while bursts are outstanding, and two error
events close together. Section Differences from release 1.2 gives their behaviour.
Release 1.0 differs in four more cases: the first rise of ``ent_ready`` after a
core reset, ``IRQ_STATUS`` through a fabric reset, a 4x4 mode code above 9, and a
pause of the entropy link right after a frame message. Section Differences from
release 1.0 gives release 1.0's behaviour in each. The ports and the register map
are the same in every release.

Bit and byte order is little-endian everywhere. Pixel ``i`` of a 256-bit word is
bits ``[8i+7:8i]``. A signed field is two's complement.

Ports
-----

+----------------------+-----+-------+-------+----------------------------------------------+
| port                 | dir | width | clock | description                                  |
+======================+=====+=======+=======+==============================================+
| ``clk``              | in  | 1     |       | core clock, 1.000 ns; 0.900 ns from 1.5      |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``rst_n``            | in  | 1     |       | core reset, active low, asynchronous assert  |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``hclk``             | in  | 1     |       | AHB-Lite clock, 2.000 ns or longer,          |
|                      |     |       |       | asynchronous                                 |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``hresetn``          | in  | 1     |       | AHB-Lite reset, active low, asynchronous     |
|                      |     |       |       | assert, released synchronously to ``hclk``   |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``ent_valid``        | in  | 1     | clk   | entropy beat valid                           |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``ent_ready``        | out | 1     | clk   | entropy beat ready                           |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``ent_data``         | in  | 128   | clk   | entropy beat                                 |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``axi_arvalid``      | out | 1     | clk   | read address valid                           |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``axi_arready``      | in  | 1     | clk   | read address ready                           |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``axi_araddr``       | out | 40    | clk   | byte address, 32-byte aligned                |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``axi_arlen``        | out | 8     | clk   | beats minus one (0 or 1)                     |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``axi_arsize``       | out | 3     | clk   | always 5 (32 bytes)                          |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``axi_arburst``      | out | 2     | clk   | always 1 (INCR)                              |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``axi_arid``         | out | 4     | clk   | ``AXI_ATTR.arid``                            |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``axi_arcache``      | out | 4     | clk   | ``AXI_ATTR.arcache``                         |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``axi_arprot``       | out | 3     | clk   | ``AXI_ATTR.arprot``                          |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``axi_rvalid``       | in  | 1     | clk   | read data valid                              |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``axi_rready``       | out | 1     | clk   | read data ready                              |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``axi_rdata``        | in  | 256   | clk   | read data                                    |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``axi_rresp``        | in  | 2     | clk   | read response; any value but 0 is an error   |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``axi_rlast``        | in  | 1     | clk   | last beat of a burst; ends the burst's count |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``axi_rid``          | in  | 4     | clk   | read ID (not checked)                        |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``pix_valid``        | out | 1     | clk   | pixel beat valid                             |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``pix_ready``        | in  | 1     | clk   | pixel beat ready                             |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``pix_data``         | out | 256   | clk   | pixel beat                                   |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``pix_last``         | out | 1     | clk   | last beat of a tile                          |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``ahb_hsel``         | in  | 1     | hclk  | slave select                                 |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``ahb_haddr``        | in  | 12    | hclk  | byte address (bits 1 and 0 ignored)          |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``ahb_htrans``       | in  | 2     | hclk  | transfer type (IDLE and BUSY ignored)        |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``ahb_hwrite``       | in  | 1     | hclk  | write                                        |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``ahb_hsize``        | in  | 3     | hclk  | size (every access is taken as a word)       |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``ahb_hburst``       | in  | 3     | hclk  | burst type (ignored)                         |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``ahb_hprot``        | in  | 4     | hclk  | protection (ignored)                         |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``ahb_hwdata``       | in  | 32    | hclk  | write data                                   |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``ahb_hready``       | in  | 1     | hclk  | previous transfer complete                   |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``ahb_hreadyout``    | out | 1     | hclk  | this slave ready                             |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``ahb_hrdata``       | out | 32    | hclk  | read data                                    |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``ahb_hresp``        | out | 1     | hclk  | always 0 (OKAY)                              |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``ahb_irq``          | out | 1     | hclk  | interrupt, active high, level                |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``scan_en``          | in  | 1     |       | scan shift enable                            |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``scan_mode``        | in  | 1     |       | scan test mode, static in test               |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``scan_in``          | in  | 16    |       | scan chain inputs                            |
+----------------------+-----+-------+-------+----------------------------------------------+
| ``scan_out``         | out | 16    |       | scan chain outputs                           |
+----------------------+-----+-------+-------+----------------------------------------------+

In functional use ``scan_en`` and ``scan_mode`` are 0. In the RTL ``scan_in`` is
unused and ``scan_out`` is 0. The layout flow replaces the flops with scan flops
and stitches the chains ("Eidsvoll-RECON specification", section Scan).

``hclk`` may run at 2.000 ns or any longer period. It may also stop outside a
reset; section Interrupts, item 7, then treats the stop as one long period.
Register reads, ``CTRL``, the soft reset and ``AXI_ATTR`` cross between the clocks
as levels or as a request and an acknowledge, so they work at any ratio of the
clocks, and a count given in ``hclk`` cycles lasts longer with a longer period.
Interrupt events cross as toggles, with the limit that section Interrupts gives
(item 7).

Valid/ready links
-----------------

The entropy link, the pixel link and both AXI4 channels transfer a beat in every cycle
in which valid and ready are both high at a rising edge of ``clk``. A sender keeps
valid high and its data unchanged until the beat is taken. The unit drives
``ent_ready``, ``axi_rready``, ``axi_arvalid`` and ``pix_valid`` from registers. It
takes ``pix_ready`` and ``axi_arready`` in the cycle that they apply to.

``ent_ready`` and ``axi_rready`` come from a two-beat buffer behind each receiving
port, so a sender sees a change of either one cycle after the unit decides it.
``ent_ready`` is high only while the buffer has room for two more beats. It can
therefore be high while the parser takes no beat, and a beat taken then waits in
the buffer. These are the rates at the ports:

+--------------------+------------------------------------------------------------+
| port               | rate                                                       |
+====================+============================================================+
| entropy link       | one beat a cycle for frame messages and MB headers; one    |
|                    | coefficient beat in 2 cycles; none, beyond the two beats   |
|                    | that the port's buffer takes, while the unit waits for the |
|                    | next MB's start or for the drain at a frame end            |
+--------------------+------------------------------------------------------------+
| AXI4 read address  | at most one request a cycle, 16 bursts outstanding         |
+--------------------+------------------------------------------------------------+
| AXI4 read data     | one beat every cycle (``axi_rready`` stays high)           |
+--------------------+------------------------------------------------------------+
| pixel link         | at most one beat in 3 cycles; the last column's second     |
|                    | tile can start 2 cycles after the first tile's last beat   |
+--------------------+------------------------------------------------------------+

While the entropy link pauses inside a frame, the MBs behind the one that waits for
beats finish and send their tiles.

Entropy link
------------

Every beat carries its type in bits ``[127:124]``, so the unit can find the start of a
frame header after a soft reset. A message is a fixed sequence of beats.

+------+-------------+------------------------------------------------------------+
| type | message     | beats                                                      |
+======+=============+============================================================+
| 1    | frame       | 5 beats, index 0 to 4 in ``[123:120]``                     |
+------+-------------+------------------------------------------------------------+
| 2    | MB header   | 2 beats (index 0, 1), or 6 beats (index 0 to 5) for SPLITMV|
+------+-------------+------------------------------------------------------------+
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
+-------------+--------------------------------+-------------------------------------------+
| [116]       | ``key_frame``                  | 1 for a key frame                         |
+-------------+--------------------------------+-------------------------------------------+
| [115]       | ``filter_type``                | 0 normal loop filter, 1 simple            |
+-------------+--------------------------------+-------------------------------------------+
| [114:109]   | ``filter_level``               | frame loop-filter level, 0 to 63          |
+-------------+--------------------------------+-------------------------------------------+
| [108:106]   | ``sharpness``                  | 0 to 7                                    |
+-------------+--------------------------------+-------------------------------------------+
| [105]       | ``segmentation_enabled``       |                                           |
+-------------+--------------------------------+-------------------------------------------+
| [104]       | ``segment_abs``                | 1 segment values absolute, 0 deltas       |
+-------------+--------------------------------+-------------------------------------------+
| [103]       | ``mode_ref_lf_delta_enabled``  |                                           |
+-------------+--------------------------------+-------------------------------------------+
| [102:95]    | ``mb_cols_minus1[7:0]``        | frame width in MBs minus 1 (release 1.7:  |
|             |                                | width <= 8192; releases 1.0 to 1.6: 4096) |
+-------------+--------------------------------+-------------------------------------------+
| [94:87]     | ``mb_rows_minus1[7:0]``        | frame height in MBs minus 1               |
+-------------+--------------------------------+-------------------------------------------+
| [86:74]     | ``y_stride[12:0]``             | luma stride in bytes, multiple of 32      |
+-------------+--------------------------------+-------------------------------------------+
| [73:61]     | ``uv_stride``                  | chroma stride in bytes, multiple of 32    |
+-------------+--------------------------------+-------------------------------------------+
| [60:54]     | ``base_q_index``               | 0 to 127                                  |
+-------------+--------------------------------+-------------------------------------------+
| [53:49]     | ``y1dc_delta``                 | signed, -15 to 15                         |
+-------------+--------------------------------+-------------------------------------------+
| [48:44]     | ``y2dc_delta``                 | signed                                    |
+-------------+--------------------------------+-------------------------------------------+
| [43:39]     | ``y2ac_delta``                 | signed                                    |
+-------------+--------------------------------+-------------------------------------------+
| [38:34]     | ``uvdc_delta``                 | signed                                    |
+-------------+--------------------------------+-------------------------------------------+
| [33:29]     | ``uvac_delta``                 | signed                                    |
+-------------+--------------------------------+-------------------------------------------+
| [28]        | ``mb_cols_minus1[8]``          | release 1.7; reserved (0) in 1.0 to 1.6   |
+-------------+--------------------------------+-------------------------------------------+
| [27]        | ``mb_rows_minus1[8]``          | release 1.7; reserved (0) in 1.0 to 1.6   |
+-------------+--------------------------------+-------------------------------------------+
| [26]        | ``y_stride[13]``               | release 1.7; reserved (0) in 1.0 to 1.6   |
+-------------+--------------------------------+-------------------------------------------+

Frame beat 1 (segment ``s`` and index ``i`` from 0 to 3):

+---------------------+-----------------------+------------------------------------------+
| bits                | field                 | meaning                                  |
+=====================+=======================+==========================================+
| [88+8s+7:88+8s]     | ``segment_q[s]``      | signed 8 bits, quantiser index or delta  |
+---------------------+-----------------------+------------------------------------------+
| [60+7s+6:60+7s]     | ``segment_lf[s]``     | signed 7 bits, filter level or delta     |
+---------------------+-----------------------+------------------------------------------+
| [32+7i+6:32+7i]     | ``ref_lf_delta[i]``   | signed 7 bits; i = intra, last, golden,  |
|                     |                       | altref                                   |
+---------------------+-----------------------+------------------------------------------+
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
+-------------+----------------+-----------------------------------------------------------+
| [117]       | ``skip``       | 1 when no block has coefficients; equals ``nz_mask == 0`` |
+-------------+----------------+-----------------------------------------------------------+
| [116:113]   | ``ymode``      | 0 DC_PRED, 1 V_PRED, 2 H_PRED, 3 TM_PRED, 4 B_PRED,       |
|             |                | 5 NEARESTMV, 6 NEARMV, 7 ZEROMV, 8 NEWMV, 9 SPLITMV       |
+-------------+----------------+-----------------------------------------------------------+
| [112:111]   | ``uvmode``     | 0 DC_PRED, 1 V_PRED, 2 H_PRED, 3 TM_PRED (intra only)     |
+-------------+----------------+-----------------------------------------------------------+
| [110:109]   | ``ref_frame``  | 0 intra, 1 last, 2 golden, 3 altref                       |
+-------------+----------------+-----------------------------------------------------------+
| [108:84]    | ``nz_mask``    | bit b set when block b has coefficient beats              |
+-------------+----------------+-----------------------------------------------------------+
| [83:70]     | ``mv_row``     | signed, quarter luma pixels (whole-MB inter modes)        |
+-------------+----------------+-----------------------------------------------------------+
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
+-------------+---------------------------------------------------------------------+
| [118]       | half: 0 for positions 0 to 7, 1 for positions 8 to 15               |
+-------------+---------------------------------------------------------------------+
| [14j+13:14j]| coefficient at raster position ``8*half + j`` of the 4x4 block,     |
|             | signed 14 bits, before dequantisation (j = 0 to 7)                  |
+-------------+---------------------------------------------------------------------+

Position 0 is the DC coefficient. The entropy decoder undoes the zigzag order.

The unit checks only the cases that the section Errors lists. It ignores the
other fields as follows, and a bench must not expect an error for them:

1. Unused and reserved bits are not read.
2. ``uvmode`` of an inter MB, MB header beat 1 of an MB other than B_PRED, and the
   motion vector of an intra MB are not used. A 4x4 mode code above 9 in beat 1
   of such an MB is therefore not an error.
3. The Y2 block's coefficient beats (block 24) of a B_PRED or SPLITMV MB are
   taken and not used.
4. ``key_frame`` selects the loop filter's HEV threshold and nothing else. An
   inter MB in a key frame is predicted like any other.
5. Bits 4 to 0 of ``y_stride``, ``uv_stride`` and the nine base addresses are
   not used, so each is taken as a multiple of 32.

Reference frames in memory
--------------------------

Each plane is stored row by row, one byte a pixel: pixel ``(x, y)`` of a plane lies at
``base + y * stride + x``. A frame of ``W x H`` macroblocks has a luma plane of
``16W x 16H`` pixels and U and V planes of ``8W x 8H``. Reference pixels outside the
plane take the value of the nearest pixel inside it, so any motion vector is legal.
The unit reads only the 32-byte words that hold pixels of rows ``0`` to ``16H - 1``
(chroma ``8H - 1``) and columns ``0`` to ``16W - 1`` (chroma ``8W - 1``). The last word
of a row can therefore hold up to 16 bytes (chroma 24) beyond the row's last pixel.

A frame message may be sent only when every write to its three reference frames is
visible to reads on the AXI4 port. The frame writer's completion of the frame before
(its own write response, outside this unit) is the event that the entropy decoder
waits for. The unit does not track frame-buffer writes.

AXI4 read port
--------------

The unit reads each window row as one INCR burst of one or two 32-byte beats. A burst
never crosses a 4 KB boundary: a row whose two beats would straddle one is read as two
single-beat bursts. At most 16 bursts are outstanding, counted from the request to
the beat with ``axi_rlast``. All bursts carry the same ID, and data must return in
the order of the requests. The order in which the unit requests the rows of its
windows is free, and a slave must not depend on it. A beat whose ``axi_rresp`` is not
OKAY (0) sets ``ERROR.axi``. The unit uses the data as returned and goes on.

``axi_arid``, ``axi_arprot`` and ``axi_arcache`` carry the values of ``AXI_ATTR`` that
the core held when the request entered the address register. The core changes its
copy of ``AXI_ATTR`` only at a rising edge of ``clk`` at which no burst is
outstanding, counted from the fetch's address queue (two requests) through the
address register to the beat with ``axi_rlast``. So no request carries an
``arid`` other than that of every burst still outstanding, whatever resets and
register writes happen: while bursts are outstanding, new requests keep their
``arid``. The unit does not read ``axi_rid``. A slave that returns bursts of
different IDs out of order therefore still returns the unit's bursts in order,
since all the bursts outstanding at any time share one ID. Section Registers gives
when a write takes effect, and section Resets what a reset does.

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
beat, and ``axi_rready`` is low only from the start of a core reset until the third
rising edge of ``clk`` after ``rst_n`` rises (the fourth if ``rst_n`` rises close to
an edge).

Pixel link and tiles
--------------------

The loop filter finishes a macroblock's pixels only after its right and lower
neighbours have been filtered. The unit therefore sends tiles. Tile ``(x, y)`` holds
the pixels of macroblock column ``x`` whose filtering is complete once macroblock
``(x + 1, y)`` has been filtered:

+---------------+---------------------+-------------------+-------------------+
| MB row ``y``  | luma rows           | chroma rows (U    | beats with header |
|               |                     | and V)            |                   |
+===============+=====================+===================+===================+
| 0 (H > 1)     | 0 to 11             | 0 to 3            | 9                 |
+---------------+---------------------+-------------------+-------------------+
| 0 < y < H - 1 | 16y - 4 to 16y + 11 | 8y - 4 to 8y + 3  | 13                |
+---------------+---------------------+-------------------+-------------------+
| H - 1 (H > 1) | 16y - 4 to 16y + 15 | 8y - 4 to 8y + 7  | 17                |
+---------------+---------------------+-------------------+-------------------+
| 0 (H = 1)     | 0 to 15             | 0 to 7            | 13                |
+---------------+---------------------+-------------------+-------------------+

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
+-----------+-------------------+---------------------------------------------+
| [15:8]    | ``mb_x[7:0]``     | tile column                                 |
+-----------+-------------------+---------------------------------------------+
| [23:16]   | ``mb_y[7:0]``     | tile row                                    |
+-----------+-------------------+---------------------------------------------+
| [24]      | ``first_row``     | ``y = 0``                                   |
+-----------+-------------------+---------------------------------------------+
| [25]      | ``last_row``      | ``y = H - 1``                               |
+-----------+-------------------+---------------------------------------------+
| [26]      | ``last_tile``     | last tile of the frame                      |
+-----------+-------------------+---------------------------------------------+
| [27]      | ``mb_x[8]``       | release 1.7; 0 in releases 1.0 to 1.6       |
+-----------+-------------------+---------------------------------------------+
| [28]      | ``mb_y[8]``       | release 1.7; 0 in releases 1.0 to 1.6       |
+-----------+-------------------+---------------------------------------------+
| [39:32]   | ``luma_rows``     | 12, 16 or 20                                |
+-----------+-------------------+---------------------------------------------+
| [47:40]   | ``chroma_rows``   | 4, 8 or 12                                  |
+-----------+-------------------+---------------------------------------------+

The other bits of the header beat are 0. A tile is never cut: once its header beat
is on the link, every beat of the tile follows through ``pix_last``, whatever
happens but a core reset.

AHB-Lite transfers
------------------

The slave takes an address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` (NONSEQ or SEQ) are high at a rising edge of ``hclk``. IDLE and
BUSY transfers are ignored. Every transfer is a single word access:
``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot`` and ``ahb_haddr[1:0]`` are ignored, so a
byte or halfword write writes all 32 bits of ``ahb_hwdata`` into the register's
fields. A burst is taken as a sequence of such transfers. ``ahb_hresp`` is always
OKAY.

+------------------------------------+----------------------------------------------+
| transfer                           | data phase                                   |
+====================================+==============================================+
| write                              | 1 wait state; the register takes the value   |
|                                    | at the edge that completes the transfer      |
+------------------------------------+----------------------------------------------+
| read of ``ID``, ``CTRL``,          | 1 wait state                                 |
| ``IRQ_ENABLE``, ``IRQ_STATUS``,    |                                              |
| ``AXI_ATTR`` or an unlisted offset |                                              |
+------------------------------------+----------------------------------------------+
| read of a core-domain register     | wait states until the core's answer has      |
| (``STATUS``, ``ERROR``,            | crossed into ``hclk``; their number depends  |
| ``ERROR_POS``, the counters)       | on the phase of the two clocks and is not    |
|                                    | fixed                                        |
+------------------------------------+----------------------------------------------+
| read of a core-domain register     | 1 wait state                                 |
| while ``STATUS.core_reset`` is 1   |                                              |
+------------------------------------+----------------------------------------------+

A read in the transfer after a write returns the written value. ``ahb_hrdata``
holds the data of the last read until the next read completes.

Registers
---------

The registers are 32 bits wide at word offsets of ``ahb_haddr``. Reads of unlisted
offsets (0x34 to 0xFFC) return 0, and writes to them or to read-only fields are
ignored. Bits that the table does not list read 0. Every RW field resets to 0.

+--------+------------------+--------+-------------------------------------------------+
| offset | name             | access | fields                                          |
+========+==================+========+=================================================+
| 0x00   | ``ID``           | RO     | 0x56503852                                      |
+--------+------------------+--------+-------------------------------------------------+
| 0x04   | ``CTRL``         | RW     | [0] ``enable``; [1] ``soft_reset``: write 1 to  |
|        |                  |        | start, reads 1 until it completes               |
+--------+------------------+--------+-------------------------------------------------+
| 0x08   | ``STATUS``       | RO     | [0] ``busy``; [1] ``soft_reset``; [2]           |
|        |                  |        | ``core_reset``; [3] ``error``; [6:4]            |
|        |                  |        | ``stream_id``; [7] ``frame_open``               |
+--------+------------------+--------+-------------------------------------------------+
| 0x0C   | ``IRQ_ENABLE``   | RW     | [0] ``frame_done``; [1] ``error``               |
+--------+------------------+--------+-------------------------------------------------+
| 0x10   | ``IRQ_STATUS``   | W1C    | [0] ``frame_done``; [1] ``error``               |
+--------+------------------+--------+-------------------------------------------------+
| 0x14   | ``ERROR``        | RO     | [0] ``malformed``; [1] ``axi``                  |
+--------+------------------+--------+-------------------------------------------------+
| 0x18   | ``ERROR_POS``    | RO     | [7:0] ``mb_x[7:0]``; [15:8] ``mb_y[7:0]``;      |
|        |                  |        | [18:16] ``stream_id``; [19] ``mb_x[8]`` and     |
|        |                  |        | [20] ``mb_y[8]`` (release 1.7, 0 before);       |
|        |                  |        | [31] ``valid``                                  |
+--------+------------------+--------+-------------------------------------------------+
| 0x1C   | ``AXI_ATTR``     | RW     | [3:0] ``arcache``; [6:4] ``arprot``; [11:8]     |
|        |                  |        | ``arid``                                        |
+--------+------------------+--------+-------------------------------------------------+
| 0x20   | ``PERF_CYCLES``  | RO     | see Counters                                    |
+--------+------------------+--------+-------------------------------------------------+
| 0x24   | ``PERF_MBS``     | RO     | see Counters                                    |
+--------+------------------+--------+-------------------------------------------------+
| 0x28   | ``STALL_ENT``    | RO     | see Counters                                    |
+--------+------------------+--------+-------------------------------------------------+
| 0x2C   | ``STALL_AXI``    | RO     | see Counters                                    |
+--------+------------------+--------+-------------------------------------------------+
| 0x30   | ``STALL_PIX``    | RO     | see Counters                                    |
+--------+------------------+--------+-------------------------------------------------+

A write of ``CTRL`` sets ``enable`` and ``soft_reset`` together, so you write 0x3 to
start a soft reset with the link enabled. A write of 0 to ``soft_reset`` has no
effect. A write of 1 while ``CTRL.soft_reset`` reads 1 starts no second soft reset.

``STATUS`` fields:

+----------------+----------------------------------------------------------------+
| field          | value                                                          |
+================+================================================================+
| ``busy``       | 1 while a frame is open, a pipeline stage holds an MB or a     |
|                | unit works; also from a malformed beat until a soft reset      |
+----------------+----------------------------------------------------------------+
| ``soft_reset`` | the value of ``CTRL.soft_reset``                               |
+----------------+----------------------------------------------------------------+
| ``core_reset`` | 1 from the start of a core reset until 8 ``clk`` cycles after  |
|                | it ends, seen through a two-flop synchroniser in ``hclk``;     |
|                | also 1 from the first rising edge of ``hclk`` after            |
|                | ``hresetn`` falls until the fourth after ``hresetn`` rises     |
+----------------+----------------------------------------------------------------+
| ``error``      | ``ERROR.malformed`` or ``ERROR.axi``                           |
+----------------+----------------------------------------------------------------+
| ``stream_id``  | ``stream_id`` of the last frame message whose beat 0 was       |
|                | taken; 0 after a core or soft reset                            |
+----------------+----------------------------------------------------------------+
| ``frame_open`` | 1 from the frame message until the frame's last MB enters      |
|                | stage S0, which can be before any beat of it is taken          |
+----------------+----------------------------------------------------------------+

``CTRL.enable`` at 0 stops the entropy link from taking beats. ``ent_ready`` is low
from the fourth rising edge of ``clk`` after the ``hclk`` edge that completes the
write, at the latest, and beats offered before then can still be taken. Work already
taken completes, and the MBs behind the one that waits for beats finish and send
their tiles.

A write of ``AXI_ATTR`` takes effect for requests that enter the address register
after the core takes the value. The core takes it at the first rising edge of
``clk`` at which the value has crossed into the core and no burst is outstanding
(section AXI4 read port). The crossing takes up to 10 ``clk`` cycles plus 3
``hclk`` cycles when no earlier value is still crossing. While bursts are
outstanding the value waits, and the register reads the new value meanwhile. The
wait ends at the latest when the pipeline drains: at each frame boundary (section
Throughput), and once the work taken is done when ``CTRL.enable`` is 0. After two
writes in quick succession the core can take the first value for a while, and it
ends with the second. Bit 7 reads 0.

Counters
~~~~~~~~

The counters are 32 bits wide and wrap at 2^32. A core reset and a soft reset clear
them, ``hresetn`` does not. A read returns the value at the ``clk`` edge at which the
core takes the read request.

+-------------------+------------------------------------------------------------+
| counter           | adds one for each                                          |
+===================+============================================================+
| ``PERF_CYCLES``   | ``clk`` cycle with ``STATUS.busy`` at 1                    |
+-------------------+------------------------------------------------------------+
| ``PERF_MBS``      | tile whose last beat has been taken; every MB sends one    |
|                   | tile, so this is the count of finished MBs                 |
+-------------------+------------------------------------------------------------+
| ``STALL_ENT``     | ``clk`` cycle in which the parser waits for a beat of a    |
|                   | frame message after its beat 0, of an MB header (from the  |
|                   | MB's start in stage S0) or of its coefficients, and every  |
|                   | other unit is idle                                         |
+-------------------+------------------------------------------------------------+
| ``STALL_AXI``     | ``clk`` cycle in which the reference fetch is busy (it     |
|                   | issues requests or waits for read data), and the parser,   |
|                   | the transform, the reconstruction, the loop filter and the |
|                   | egress are idle; the interpolator may be busy              |
+-------------------+------------------------------------------------------------+
| ``STALL_PIX``     | ``clk`` cycle with ``pix_valid`` high and ``pix_ready`` low|
+-------------------+------------------------------------------------------------+

``STALL_ENT`` and ``STALL_PIX`` count one cycle late. A cycle in which two or more
units hold the pipeline counts in no stall counter, so the stall counters do not
add up to the cycles that the pipeline waited.

Interrupts
~~~~~~~~~~

``ahb_irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero.

1. ``IRQ_STATUS.frame_done`` is set when the last beat of a frame's last tile has
   been taken, at most 2 ``clk`` cycles and 5 ``hclk`` cycles later.
2. ``IRQ_STATUS.error`` is set when a bit of ``ERROR`` changes from 0 to 1 (an
   error event): once for the first malformed beat and once for the first AXI4
   error response after each core or soft reset. No error event is lost, at any
   spacing: item 7 gives the case in which two come close together.
3. Events while ``STATUS.core_reset`` is 1 are not recorded. An error event that
   waits (item 7) when ``rst_n`` falls is not recorded either: the core reset
   clears it with ``ERROR``.
4. When an event and a write of 1 to clear its bit meet in one cycle, the event
   wins. Two events of different kinds set both bits.
5. A soft reset does not clear ``IRQ_STATUS``.
6. A fabric reset clears ``IRQ_STATUS`` and loses the events around it, as section
   Resets gives (``hresetn``, item 4).
7. Each event flips a toggle in the core, which the fabric side samples at each
   rising edge of ``hclk``; a change of the sample sets the bit. Error events
   whose bits of ``ERROR`` are set in one cycle flip the toggle once. Two frame
   completions that reached the fabric side less than one ``hclk`` cycle apart
   could flip the frame toggle twice between two samples, and neither would be
   recorded. Frame completions lie at least 39 ``clk`` cycles apart, since a tile
   takes at least 39 cycles on the link, so each is recorded while the ``hclk``
   period is 38 ``clk`` cycles or shorter. Error events are held apart by the
   core: it flips the error toggle only once the fabric side has taken the last
   flip, which the core sees through a two-flop synchroniser in ``clk``. An error
   event that comes before then waits, and the events that wait together flip the
   toggle once. Each error event therefore sets ``IRQ_STATUS.error``: at most 2
   ``clk`` cycles and 5 ``hclk`` cycles after it sets its bit of ``ERROR`` when it
   does not wait, and at most 10 ``hclk`` cycles and 5 ``clk`` cycles after the
   error event before it when it waits. This
   holds for a malformed beat and an AXI4 error response that set their bits of
   ``ERROR`` in one cycle or any number of cycles apart, for events on either
   side of a soft reset, and at any ``hclk`` period. Software that clears
   ``IRQ_STATUS.error`` after the first of two events sees the bit set again by
   the second, unless both waited together.

Errors
------

A malformed message sets ``ERROR.malformed``. These are malformed:

1. a reserved type code (0, 4 to 15) where a frame, MB header or coefficient beat is
   expected;
2. a beat whose type or index is not the next one expected, a frame message inside
   a frame among them, and any beat but frame beat 0 after the last MB of a frame;
3. a coefficient beat for a block whose ``nz_mask`` bit is clear, or out of order;
4. ``skip`` not equal to ``nz_mask == 0``;
5. ``ymode`` above 9;
6. ``ymode`` and ``ref_frame`` that disagree;
7. in MB header beat 1 of a B_PRED MB (``ymode`` 4), a 4x4 mode code above 9
   (B_HU_PRED) in any of the sixteen fields ``[4j+3:4j]``.

Every malformed case, the last one included, leaves the unit in the same state:

1. The malformed beat is taken. ``ERROR.malformed`` and ``STATUS.error`` read 1,
   and ``IRQ_STATUS.error`` and ``ERROR_POS`` follow section Interrupts and the
   table below.
2. The MB that the parser holds, if any (the one whose header or coefficients it
   is taking), stays in stage S0 and is never reconstructed. It sends no tile, so
   its frame never completes and sets no ``IRQ_STATUS.frame_done``.
3. The unit takes and discards every later beat until a soft reset, at one beat a
   cycle, and checks none of them, so no later beat is an error. ``ent_ready``
   follows the two-beat buffer's rule (section Valid/ready links).
4. ``STATUS.busy`` reads 1 until the soft reset.
5. MBs that entered the pipeline before the malformed MB finish and send their
   tiles. While the parser holds an MB, they advance only in cycles in which no
   entropy beat waits in the port's buffer. When it holds none (a malformed beat
   where frame beat 0 is expected, or inside a frame message), they advance as in
   any frame's drain, and a frame whose MBs have all entered the pipeline
   completes and sets ``IRQ_STATUS.frame_done``. Pixels sent after an error are
   not defined, but the pixel link and the AXI4 read port keep their rules.

After a core or soft reset the unit takes and discards every beat up to beat 0 of a
frame message, and these beats are not errors.

A beat of AXI4 read data whose ``axi_rresp`` is not OKAY sets ``ERROR.axi`` at the
second rising edge of ``clk`` after the edge that takes it. The unit uses the data
and goes on, so the frame completes.

``ERROR_POS`` holds the first error of either kind after a core or soft reset, and
``ERROR_POS.valid`` is 1 once it holds one. A later error changes only ``ERROR``.

+-----------------------------------+------------------------------+-----------------------+
| first error                       | ``mb_x``, ``mb_y``           | ``stream_id``         |
+===================================+==============================+=======================+
| malformed beat in an MB header or | the MB's position            | the frame's           |
| its coefficients                  |                              |                       |
+-----------------------------------+------------------------------+-----------------------+
| malformed beat where an MB header | the position of the MB whose | the frame's           |
| is expected: a frame message, a   | header is expected           |                       |
| reserved type code, or a          |                              |                       |
| coefficient beat after the MB     |                              |                       |
| before has ended                  |                              |                       |
+-----------------------------------+------------------------------+-----------------------+
| malformed beat in a frame message,| the position of the MB last  | that of the last      |
| or where one is expected          | started, (0, 0) if none      | frame beat 0 taken    |
|                                   | since the reset              |                       |
+-----------------------------------+------------------------------+-----------------------+
| AXI4 error response               | the position of the MB that  | the frame's           |
|                                   | last entered stage S0; for a |                       |
|                                   | SPLITMV group this is the MB |                       |
|                                   | after the SPLITMV MB, or the |                       |
|                                   | SPLITMV MB itself when it is |                       |
|                                   | the frame's last             |                       |
+-----------------------------------+------------------------------+-----------------------+
| both kinds in one cycle           | as for the malformed beat    | as for the malformed  |
|                                   |                              | beat                  |
+-----------------------------------+------------------------------+-----------------------+

Resets
------

Each reset can come alone and in mid-traffic. Both clocks must run during and
after a reset, since every flop but the reset synchronisers takes its reset at a
clock edge. ``hresetn`` must be low at one rising edge of ``hclk`` at least, since
the AHB-Lite transfer state takes it at the pin. ``hresetn`` may fall at any time,
and it must rise synchronously to ``hclk``, as AMBA AHB-Lite has it: after a rising
edge of ``hclk``, within the budget of the AHB-Lite inputs (900 ps after the edge
at most, with no hold time needed past the edge), so that it meets the setup and
hold arcs on ``hclk`` that the block's Liberty model gives it. The three flops of
the transfer state take ``hresetn`` at the pin so that a transfer in the first
cycle after it rises is caught; a rise close to an edge of ``hclk`` could leave
them apart, hold ``ahb_hreadyout`` low and stop the fabric. ``rst_n`` must be low for three
``hclk`` periods at least. The core's reset sets both event toggles to 0 at its
first rising edge of ``clk``, and the fabric side holds back the events that this
change fakes only while it sees the core's reset. It sees the reset through the
core's indication (``STATUS.core_reset``), which lasts 8 ``clk`` cycles past the
reset and crosses through two ``hclk`` flops, while a toggle's change crosses
through three. So the fabric side must see the core's reset for as long as the
toggles' change takes to cross. With ``rst_n`` low for one ``hclk`` period and an
``hclk`` period longer than about 8 ns, the change of a toggle can reach the
fabric side after its view of the reset has ended, and ``IRQ_STATUS.frame_done``
or ``IRQ_STATUS.error`` is then set with no event. A still shorter ``rst_n`` can
pass unseen by the fabric side, which then does not send ``AXI_ATTR`` again
either.

``rst_n`` resets the whole core domain, with the unit's link partners:

1. ``ent_ready``, ``axi_arvalid``, ``axi_rready`` and ``pix_valid`` fall when
   ``rst_n`` falls, without a clock edge, so no port takes a beat while the logic
   behind it is in reset. A tile or a burst cut by the reset is not finished.
2. ``axi_rready`` rises at the third rising edge of ``clk`` after ``rst_n`` rises
   (the fourth if ``rst_n`` rises close to an edge). ``ent_ready`` rises only with
   ``CTRL.enable`` at 1, and only once the core holds ``AXI_ATTR`` again: at the
   rising edge of ``clk`` after the one at which the core takes it (item 4). A beat
   offered in the first cycle after ``rst_n`` rises waits and is then taken.
3. ``ERROR``, ``ERROR_POS``, the counters and ``STATUS.stream_id`` are cleared.
   Reads of core-domain registers return 0 while ``STATUS.core_reset`` is 1, and
   ``STATUS`` then returns its bits 1 and 2 alone. A read that is on its way when
   the reset starts returns either the value before the reset or the value read
   in reset.
4. ``CTRL``, ``IRQ_ENABLE``, ``IRQ_STATUS`` and ``AXI_ATTR`` keep their values.
   The core's copy of ``AXI_ATTR`` is 0 from the start of the reset, and the
   register file sends ``AXI_ATTR`` to the core again once ``STATUS.core_reset``
   has fallen. With ``CTRL.enable`` kept at 1, the steps fall at these rising
   edges:

   .. list-table::
      :header-rows: 1
      :widths: 52 48

      * - step
        - rising edge
      * - the core side of ``STATUS.core_reset`` falls, 8 ``clk`` cycles after
          the core's reset ends
        - the 10th of ``clk`` after ``rst_n`` rises
      * - the register file raises its request to send ``AXI_ATTR``
        - the 3rd of ``hclk`` after that
      * - the core takes ``AXI_ATTR``
        - the 3rd of ``clk`` after that
      * - ``ent_ready`` rises
        - the next of ``clk``

   Each count is one edge more when the change that it starts from comes close to
   an edge of the clock that it counts (``rst_n`` to ``clk``, or one clock to the
   other).
   ``ent_ready`` therefore first rises less than 15 ``clk`` cycles plus 3 ``hclk``
   cycles after ``rst_n`` rises. With ``clk`` at 1.000 ns and ``hclk`` at 2.000 ns
   that is less than 21 ns: it rises at the 18th rising edge of ``clk`` after
   ``rst_n`` rises when the first rising edge of ``hclk`` after the 10th edge of
   ``clk`` comes less than 1.000 ns after it, at the 19th when it comes later, and
   at the 21st at the latest where edges fall close together. In releases 1.5
   and 1.6, with ``clk`` at 0.900 ns and ``hclk`` at 2.000 ns, the counts in cycles are
   the same, and ``ent_ready`` first rises less than 19.5 ns after ``rst_n``
   rises.

   ``ent_ready`` can rise earlier, from the 6th rising edge of ``clk`` after
   ``rst_n`` rises, when a write of ``AXI_ATTR`` is still crossing into the core
   (its request is still up) as the core's reset ends. The core then takes that
   write's value, at the 5th edge at the earliest, and the register file sends
   ``AXI_ATTR`` again as the table gives. Every AXI4 request after a core reset
   therefore carries the values of ``AXI_ATTR``.
5. A soft reset that is still in progress when the core reset starts, or that is
   written while ``rst_n`` is low, is carried out after the core reset. The core
   starts it at the 5th rising edge of ``clk`` after ``rst_n`` rises (the 6th if
   ``rst_n`` rises close to an edge), before ``ent_ready`` can rise (item 4). The
   parser does not take beat 0 of a frame message while this soft reset runs, so
   a frame offered after ``rst_n`` rises waits in the port's buffer until the soft
   reset has completed, and is then taken. It is not discarded.

``hresetn`` resets the ``hclk`` domain alone:

1. While ``hresetn`` is low, address phases are ignored, and ``ahb_hreadyout`` is
   high from the first rising edge of ``hclk`` with ``hresetn`` low. A transfer
   whose address phase falls in the first cycle after ``hresetn`` rises is held with
   ``ahb_hreadyout`` low until the internal reset has ended, and is then performed.
   It is performed while ``STATUS.core_reset`` still reads 1 (section Registers),
   since the fabric's view of the core's reset state restarts at 1 with the fabric
   reset and needs two rising edges of ``hclk`` after the internal reset to pass the
   core's state. A read of ``ERROR``, ``ERROR_POS`` or a counter in that transfer
   therefore returns 0, and a read of ``STATUS`` returns its bits 1 and 2 alone,
   with ``core_reset`` at 1. So does every read of a core-domain register whose
   address phase is taken at the first to third rising edge of ``hclk`` after
   ``hresetn`` rises. Later
   reads return the values that the core kept (item 3).
2. The registers return to their reset values. ``CTRL.enable`` falls to 0, so
   ``ent_ready`` falls within 1 ``hclk`` cycle and 4 ``clk`` cycles after ``hresetn``
   falls, and the core finishes the work it has taken and waits. ``AXI_ATTR`` at 0
   is sent to the core. The core takes it at the first rising edge of ``clk`` at
   which no burst is outstanding (section AXI4 read port). Requests issued until
   then carry the old values, the same as the bursts outstanding; requests after
   it carry 0. Since ``CTRL.enable`` is 0, the fetch has no burst outstanding once
   the work taken is done, so the core takes 0 then at the latest. A fabric reset
   that comes while an earlier value of ``AXI_ATTR`` is still crossing ends the
   same way: the core holds the earlier value or the old one until it takes 0.
   Write ``AXI_ATTR`` and ``CTRL.enable`` again after the reset; the core takes
   the new ``AXI_ATTR`` by the same rule. The pixels of every MB are defined, with
   any slave that keeps the order of each ID.
3. The core keeps ``ERROR``, ``ERROR_POS``, the counters and its pipeline.
4. ``IRQ_STATUS`` is 0 and ``ahb_irq`` low from the first rising edge of ``hclk``
   after ``hresetn`` falls (edge F). Leaving the reset sets no bit. An event
   reaches the fabric side at the second rising edge of ``clk`` after the edge
   that takes a frame's last pixel beat (``frame_done``), or at the rising edge of
   ``clk`` after the one that sets a bit of ``ERROR`` (``error``); an error event
   that waits (section Interrupts, item 7) reaches it at the rising edge of ``clk``
   at which it flips the toggle. An event that
   reaches it after the fourth rising edge of ``hclk`` before edge F, and before
   the first rising edge of ``hclk`` after ``hresetn`` rises, is lost. An earlier event sets its bit as
   usual, and the reset then clears it. A later event sets its bit as section
   Interrupts gives, at the fifth rising edge of ``hclk`` after ``hresetn`` rises
   at the earliest. An event that
   reaches the fabric side close to either end of the window is either lost or
   recorded.
5. A soft reset written before ``hresetn`` falls either completes or does not
   start. It is never carried out twice.

A soft reset (``CTRL.soft_reset``) resets the pipeline and nothing else:

1. Once the request has reached the core, it stops new AXI4 requests and keeps
   ``axi_rready`` high until every outstanding burst has returned. A slave that
   never returns a burst holds the soft reset.
2. The egress finishes the tile that it is sending, through ``pix_last``, and
   starts no other. Every other MB in the pipeline is dropped without its tile.
   An AXI4 request or a tile header can still appear up to the fifth rising
   edge of ``clk`` after the write completes (the sixth if the edges fall close
   together), and none after it.
3. It then resets the pipeline in one cycle. ``ERROR``, ``ERROR_POS``, the counters
   and ``STATUS.stream_id`` are cleared. ``CTRL.enable``, ``AXI_ATTR`` and
   ``IRQ_STATUS`` keep their values.
4. The request reaches the core through a two-flop synchroniser in ``clk``. Until
   the pipeline reset the parser goes on with the message that it is taking, as
   before the write: the beats of the MB header and coefficients that it holds,
   the rest of a frame message, or the beats that it discards after an error. A
   malformed beat among them sets ``ERROR.malformed`` and ``IRQ_STATUS.error``, and
   the pipeline reset then clears ``ERROR``. At the fourth rising edge of ``clk``
   after the write completes and later (the fifth if the edges fall close
   together) the sequencer starts no MB and the parser takes no frame beat 0, so
   the beats of a later MB or frame wait in the port's buffer, which takes up to
   two of them. The
   pipeline reset discards every beat that the link has taken and the parser has
   not, a frame message among them: none of them is parsed after it. From the
   pipeline reset on, the link takes and discards beats up to beat 0 of a frame
   message. Send the next frame's beat 0 after ``CTRL.soft_reset`` reads 0.
5. ``CTRL.soft_reset`` reads 0 again once the pipeline reset is complete and the
   request and acknowledge have fallen.

Use a soft reset between streams after an error.

Throughput
----------

The unit takes one macroblock per 240 ``clk`` cycles or fewer on average over the
workload of the bench's ``workload`` run, with 20 cycles of AXI4 read latency.
Frames with many SPLITMV or B_PRED macroblocks are slower and are not held to this.
At each frame boundary the pipeline drains before the next frame starts (about 600
cycles, the plan's estimate). On the RTL of commit 22e70d0 the ``workload`` run takes
148 cycles an MB, and 157 over its inter frames.

Bench vectors
-------------

The model writes, for each bench run ``NAME``, these files into ``tb/vectors/``, as
hexadecimal text for ``$readmemh``:

+------------------+-------------------------------------------------------------------+
| file             | contents                                                          |
+==================+===================================================================+
| ``NAME.ent.hex`` | one entropy beat a line, 32 hex digits                            |
+------------------+-------------------------------------------------------------------+
| ``NAME.mem.hex`` | the frame-buffer image, one 256-bit word a line, 64 hex digits,   |
|                  | word ``i`` at byte address ``32i``                                |
+------------------+-------------------------------------------------------------------+
| ``NAME.pix.hex`` | the expected pixel beats, one a line: 65 hex digits, the first    |
|                  | digit ``pix_last``, then ``pix_data``                             |
+------------------+-------------------------------------------------------------------+
| ``NAME.cnt.hex`` | three lines: the number of entropy beats, of memory words and of  |
|                  | pixel beats, 8 hex digits each                                    |
+------------------+-------------------------------------------------------------------+

Differences from release 1.6
----------------------------

Release 1.7 serves frames up to 8,192 x 8,192 pixels (512 x 512 macroblocks),
with a luma stride of up to 16,352 bytes. Releases 1.0 to 1.6 serve up to
4,096 pixels a row and 256 macroblock rows. The added bits stand where
releases 1.0 to 1.6 keep reserved bits at 0, so a stream for release 1.6
decodes on release 1.7 exactly as on release 1.6: the same tiles, headers,
register values and AXI4 reads.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 1.7
     - releases 1.0 to 1.6
   * - frame beat 0, bits 28, 27 and 26
     - ``mb_cols_minus1[8]``, ``mb_rows_minus1[8]``, ``y_stride[13]``
     - reserved, 0; the unit does not read them
   * - tile header, bits 27 and 28
     - ``mb_x[8]``, ``mb_y[8]``
     - 0
   * - ``ERROR_POS`` bits 19 and 20
     - ``mb_x[8]``, ``mb_y[8]``
     - 0
   * - largest frame
     - 8,192 x 8,192 pixels; 7680x4320 at 30 fps on one instance
     - 4,096 x 4,096 pixels

A frame wider than 4,096 pixels sent to release 1.6 or earlier is decoded as
a frame of ``mb_cols_minus1[7:0] + 1`` columns, since those releases do not read
bit 28: its tiles are wrong. Software must not send such a frame to them.

Releases 1.0 to 1.5
-------------------

Releases 1.6 and 1.7 carry four mends that releases 1.0 to 1.5 do not. In
releases 1.0 to 1.5:

1. A soft reset does not empty the entropy port's buffer. Beats that wait there
   at the pipeline reset, a frame message among them, are parsed after it, so a
   frame that the decoder offered while the pipeline drained turns the next
   frame's beats into a malformed message (section Resets, soft reset, item 4).
2. A malformed beat where frame beat 0 is expected, or inside a frame message,
   keeps the parser busy, so the MBs of the frame before that have not yet left
   stage S0 or the later stages never send their tiles (section Errors, items 4
   and 5).
3. ``hresetn`` may rise at any time. The block's constraints do not time it into
   the transfer state, and a rise close to an edge of ``hclk`` at which an
   address phase is taken can leave ``ahb_hreadyout`` low and stop the fabric
   (section Resets).
4. A read of a core-domain register that meets the start of a core reset can
   return a word that mixes bits of the value before the reset with 0 (section
   Resets, ``rst_n``, item 3).

Differences from release 1.2
----------------------------

Releases 1.1 and 1.2 have one RTL, release 1.1's. They behave as this document
gives except in the two cases below, which are their known faults. Release 1.3
mends them, by a change of metal and via layers on release 1.2's layout, and
changes nothing else at the ports and registers.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - case
     - release 1.3
     - releases 1.1 and 1.2
   * - a fabric reset alone, or a write of ``AXI_ATTR``, while bursts are
       outstanding
     - the core takes the new value only at a rising edge of ``clk`` with no
       burst outstanding (sections AXI4 read port, Registers and Resets,
       ``hresetn``, item 2), so every burst outstanding carries one ``arid``
     - the core takes the new value as soon as it has crossed, within 10 ``clk``
       cycles plus 3 ``hclk`` cycles. Requests after it carry the new ``arid``
       while bursts with the old one are outstanding. With a slave that may
       return bursts of different IDs out of order, the pixels of the MBs whose
       bursts straddle the change are not defined. Software must write
       ``AXI_ATTR`` only while ``STATUS.busy`` reads 0, and assert ``hresetn``
       alone only while ``STATUS.busy`` reads 0 or with ``AXI_ATTR.arid`` at 0.
   * - two error events less than one ``hclk`` cycle apart at the fabric side
     - each sets ``IRQ_STATUS.error`` (section Interrupts, item 7)
     - each flips the error toggle at once, so two flips can fall between two
       samples of the fabric side. ``IRQ_STATUS.error`` is then set once or not at
       all, while ``ERROR`` and ``STATUS.error`` read 1. A malformed beat and an
       AXI4 error response can set their bits of ``ERROR`` 0 or 1 ``clk`` cycle
       apart, and two events of one kind can fall on either side of a soft reset.

Differences from release 1.0
----------------------------

Release 1.0, the RTL of commit 22e70d0, behaves as release 1.1 does (section
Differences from release 1.2) except in the four cases below, which are its known
faults. Release 1.1 mends them and changes nothing else at the ports and
registers.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - case
     - release 1.1
     - release 1.0
   * - the first rise of ``ent_ready`` after a core reset, power-up included
     - rises once the core holds ``AXI_ATTR`` again and the synchronised
       ``CTRL.enable`` is 1 (section Resets, ``rst_n``, items 2 and 4). With
       ``CTRL.enable`` kept at 1 and ``hclk`` at 2.000 ns, at the 18th to 21st
       rising edge of ``clk`` after ``rst_n`` rises, or from the 6th while a write
       of ``AXI_ATTR`` crosses into the core. At power-up the register file sends
       ``AXI_ATTR`` once both resets have ended, so ``ent_ready`` rises at the 18th
       rising edge of ``clk`` after ``rst_n`` rises at the earliest.
     - rises whether or not the core holds ``AXI_ATTR``. With ``CTRL.enable`` kept
       at 1, at the fifth rising edge of ``clk`` after ``rst_n`` rises (the sixth if
       ``rst_n`` rises close to an edge), two edges after ``axi_rready``. At
       power-up, with ``CTRL.enable`` written in the first access after
       ``hresetn``, at the third rising edge of ``clk`` after the ``hclk`` edge that
       completes the write (the fourth if the two edges come close), and at the
       fifth after ``rst_n`` rises at the earliest. A request issued before the
       core takes ``AXI_ATTR`` carries ``arcache``, ``arprot`` and ``arid`` at 0.
   * - ``IRQ_STATUS`` through ``hresetn`` alone
     - set only by events (section Resets, ``hresetn``, item 4)
     - The fabric side of the event crossings restarts from 0.
       ``IRQ_STATUS.frame_done`` is set at the sixth rising edge of ``hclk`` after
       ``hresetn`` rises, without a new event, when the core has completed an odd number of frames
       since its last core reset, counting those that reached the fabric side
       before the third rising edge of ``hclk`` after ``hresetn`` rises.
       ``IRQ_STATUS.error`` is set likewise for error events. Events that reach
       the fabric side after the fourth rising edge of ``hclk`` before edge F
       (section Resets, ``hresetn``, item 4) and before that third edge set no bit of their own. Later events set their bits
       as usual. To start from a clear state, write 0x3 to ``IRQ_STATUS`` no
       earlier than 7 ``hclk`` cycles after ``hresetn`` rises, and before you set
       ``IRQ_ENABLE``.
   * - a 4x4 mode code above 9 in MB header beat 1 of a B_PRED MB
     - malformed (section Errors, item 7)
     - not checked and not an error. The pixels of the MB that uses it are not
       defined.
   * - no entropy beat at the parser in the 2 ``clk`` cycles after it takes the
       last beat (beat 4) of a frame message, as when ``ent_valid`` stays low for
       the 3 ``clk`` cycles after the link takes beat 4
     - no effect: the link may pause anywhere
     - the frame's second MB is placed at position (0, 0), and every later MB of
       the frame one column behind its place, so the frame's pixels are wrong.
       The parser's pulse that starts the frame stays high while the parser's
       clock is stopped, and the sequencer reads it twice.
