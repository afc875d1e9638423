Eidsvoll-RECON algorithms
=========================

Eidsvoll-RECON computes the pixels of VP8 as RFC 6386 (the VP8 data format and
decoding guide) defines them. This document gives you each algorithm as the unit
computes it, with the RFC section it comes from, every edge rule and every place where a
value wraps or saturates. Where the RFC's narrative and its reference decoder (RFC 6386,
section 20) differ, the RFC says that the reference decoder is right (RFC 6386, section 1),
and so does this document, with two exceptions, both computed as libvpx computes them:
the segment's quantiser index is clamped to 0 to 127 before the factor deltas are added
(section Dequantisation), and the loop-filter level is clamped after the segment step
(section Loop filter). The Python model in ``model/`` implements every rule here, one
module per algorithm, and writes the bench vectors.

Only version 0 of VP8 is covered: six-tap interpolation and the normal or simple loop
filter chosen by ``filter_type``. The bilinear filters and full-pixel chroma of versions 1
to 3 are not built.

Dequantisation
--------------

Source: RFC 6386, sections 9.6 and 14.1, and sections 9.3 and 10 for segments. Model:
``model/dequant.py``.

You first find the quantiser index ``q`` of the MB's segment:

.. list-table::
   :header-rows: 1

   * - case
     - ``q``
   * - ``segmentation_enabled`` = 0
     - ``base_q_index``
   * - ``segment_abs`` = 1
     - ``clamp(segment_q[segment_id], 0, 127)``
   * - ``segment_abs`` = 0
     - ``clamp(base_q_index + segment_q[segment_id], 0, 127)``

Each factor then reads its table at its own index, clamped to 0 to 127 after the delta is
added. ``dc_q`` and ``ac_q`` are the two 128-entry tables of section 14.1.

.. list-table::
   :header-rows: 1

   * - factor
     - value
     - range
   * - Y1 DC
     - ``dc_q(q + y1dc_delta)``
     - 4 to 157
   * - Y1 AC
     - ``ac_q(q)``
     - 4 to 284
   * - Y2 DC
     - ``2 * dc_q(q + y2dc_delta)``
     - 8 to 314
   * - Y2 AC
     - ``max(ac_q(q + y2ac_delta) * 155 / 100, 8)``, integer division
     - 8 to 440
   * - UV DC
     - ``min(dc_q(q + uvdc_delta), 132)``
     - 4 to 132
   * - UV AC
     - ``ac_q(q + uvac_delta)``
     - 4 to 284

The clamp of ``q`` before the deltas are added is libvpx's
(``vp8_mb_init_dequantizer``). The RFC's reference decoder adds the deltas to the
unclamped index. The two differ only when a segment's index leaves 0 to 127 and a factor
delta is not zero, for example ``base_q_index`` 120, a segment delta of 20 and
``y1dc_delta`` -10 give index 117 here and 127 there.

Every factor fits 9 bits. Coefficient 0 of a block is multiplied by the DC factor of its
plane and coefficients 1 to 15 by the AC factor. Section 14.1 stores the products as
16-bit signed integers, so the product of a 14-bit link coefficient and a factor wraps to
16 bits (two's complement). For example 1000 x 100 = 100,000 is taken as -31,072.

Inverse transforms
------------------

Source: RFC 6386, sections 14.3 and 14.4. Model: ``model/transform.py``.

Both transforms work on a 4 x 4 block in raster order and run a column pass, then a row
pass. Their sums are computed wide, and three kinds of value are stored as 16-bit signed
integers, exactly where the RFC's reference code stores into ``short``:

.. list-table::
   :header-rows: 1

   * - stored value
     - what you do
   * - transform input
     - already 16 bits (the dequantised product)
   * - output of the column pass
     - wrap to 16 bits
   * - output of the row pass
     - wrap to 16 bits

No other step wraps. The multiplies by 35468 and 20091 in the DCT are 32-bit products
of a 16-bit value, which cannot overflow, and every ``>>`` rounds towards minus infinity.

The Walsh-Hadamard transform runs only for MBs whose mode has a Y2 block, every mode but
B_PRED and SPLITMV. For input column ``i`` (entries ``x0, x4, x8, x12``):

.. code-block:: text

   a1 = x0 + x12    b1 = x4 + x8    c1 = x4 - x8    d1 = x0 - x12
   column pass:  a1 + b1,  c1 + d1,  a1 - b1,  d1 - c1     (rows 0 to 3)
   row pass on a stored row (y0, y1, y2, y3):
   a1 = y0 + y3     b1 = y1 + y2    c1 = y1 - y2    d1 = y0 - y3
   outputs (a1 + b1 + 3) >> 3, (c1 + d1 + 3) >> 3, (a1 - b1 + 3) >> 3, (d1 - c1 + 3) >> 3

Output ``i`` of the Walsh-Hadamard transform replaces coefficient 0 of luma block ``i``
after dequantisation. Whatever the link carries at position 0 of a luma block of such an
MB is ignored. A luma block whose ``nz_mask`` bit is clear still gets this DC.

The inverse DCT uses the same pattern with the butterfly:

.. code-block:: text

   a1 = x0 + x2
   b1 = x0 - x2
   c1 = ((x1 * 35468) >> 16) - (x3 + ((x3 * 20091) >> 16))
   d1 = (x1 + ((x1 * 20091) >> 16)) + ((x3 * 35468) >> 16)
   outputs a1 + d1, b1 + c1, b1 - c1, a1 - d1

The column pass takes ``x0..x3`` from rows 0 to 3 of a column; the row pass takes them
from a stored row and adds 4 before ``>> 3``.

Both transforms of a block with only a DC value give ``(dc + 3) >> 3`` (Walsh-Hadamard)
or ``(dc + 4) >> 3`` (DCT) in all 16 positions, so the shortcuts of section 14.3 and of
the reference decoder give the same pixels as the full transforms.

The unit saturates each residue to -256 to 255 after the DCT. This is exact: the
prediction lies in 0 to 255 and reconstruction clamps ``prediction + residue`` to 0 to 255
(RFC 6386, section 14.5), so a residue below -255 or above 255 gives 0 or 255 either
way. The model checks this over 2,000 random pairs.

Inter prediction
----------------

Source: RFC 6386, section 18 (18.1 chroma vectors, 18.2 prediction subblocks, 18.3
sub-pixel interpolation) and section 5. Model: ``model/interp.py``.

Motion vectors on the entropy link are in quarter luma pixels. Section 18.1 doubles
luma vectors to eighth pixels, so a luma vector ``v`` moves a block by ``v >> 2`` whole
pixels and selects filter ``2 * (v & 3)``, always one of 0, 2, 4 and 6. Chroma vectors are
in eighth chroma pixels: ``v >> 3`` whole pixels and filter ``v & 7``.

.. list-table::
   :header-rows: 1

   * - MB
     - chroma vector of each 4 x 4 chroma block
   * - whole-MB motion
     - the luma vector itself, read as eighth chroma pixels
   * - SPLITMV
     - ``s = 2 * (sum of the four luma vectors)``; ``(s + 4) >> 3`` for ``s >= 0``, ``-((-s + 4) >> 3)`` otherwise, each component alone

Chroma block 0 averages luma subblocks 0, 1, 4 and 5, block 1 subblocks 2, 3, 6, 7,
block 2 subblocks 8, 9, 12, 13 and block 3 subblocks 10, 11, 14, 15 (section 18.1). The
whole-MB row follows from the same formula: four equal doubled vectors sum to ``8v`` and
give ``v`` back. For example a SPLITMV quadrant whose row components are -3, -3, -3, -2
gives ``s = -22`` and a chroma row of -3.

The six-tap filters of section 18.3, by eighth-pixel phase:

.. list-table::
   :header-rows: 1

   * - phase
     - taps (pixels -2 to +3)
   * - 0
     - 0, 0, 128, 0, 0, 0
   * - 1
     - 0, -6, 123, 12, -1, 0
   * - 2
     - 2, -11, 108, 36, -8, 1
   * - 3
     - 0, -9, 93, 50, -6, 0
   * - 4
     - 3, -16, 77, 77, -16, 3
   * - 5
     - 0, -6, 50, 93, -9, 0
   * - 6
     - 1, -8, 36, 108, -11, 2
   * - 7
     - 0, -1, 12, 123, -6, 0

For a block whose vector has no fraction in either direction, you copy the reference
pixels. Otherwise you filter in two passes. The horizontal pass runs over the block's
rows and the 2 rows above and 3 below it, and the vertical pass runs over that
intermediate array. Each output of either pass is ``clamp((sum + 64) >> 7, 0, 255)``, so
the intermediate values are clamped too. Phase 0 passes a pixel through unchanged, so a
vector with a fraction in one direction only gives the one-pass result. Each output pixel
depends only on its own position and the vector, so whole-MB motion predicts the same
pixels whether you work in 4 x 4 blocks, as the RFC does, or in one 16 x 16 block.

Every reference coordinate is clamped to the plane before the pixel is read: column to
``0 .. 16W - 1`` (chroma ``0 .. 8W - 1``) and row to ``0 .. 16H - 1`` (``0 .. 8H - 1``). Edge
pixels repeat without limit, so any vector is legal. This is the frame border of the
reference decoder's ``build_mc_border`` (section 20, ``predict.c``) made infinite. The
windows that the unit fetches are:

.. list-table::
   :header-rows: 1

   * - window
     - size
     - top-left corner before clamping
   * - luma, whole-MB
     - 21 x 21
     - ``(16mx + (col >> 2) - 2, 16my + (row >> 2) - 2)``
   * - chroma, whole-MB
     - 13 x 13
     - ``(8mx + (ccol >> 3) - 2, 8my + (crow >> 3) - 2)``
   * - luma subblock, SPLITMV
     - 9 x 9
     - as luma, plus the subblock's offset
   * - chroma block, SPLITMV
     - 9 x 9
     - as chroma, plus the block's offset

Intra prediction
----------------

Source: RFC 6386, section 12 (12.2 chroma, 12.3 luma). Model: ``model/intra.py``.

Intra prediction reads the reconstructed pixels of the current frame before the loop
filter (section 12, last paragraph, and section 15.1). The unit keeps them in the
unfiltered line stores ``u_ls_yi`` and ``u_ls_ci`` and in its left-column and above-left
registers.

Modes and their codes:

.. list-table::
   :header-rows: 1

   * - code
     - 16x16, chroma
     - prediction
   * - 0
     - DC_PRED
     - one average, see the edge rules
   * - 1
     - V_PRED
     - the row above, copied down
   * - 2
     - H_PRED
     - the column to the left, copied across
   * - 3
     - TM_PRED
     - ``clamp(L[r] + A[c] - P, 0, 255)``

.. list-table::
   :header-rows: 1

   * - code
     - 4x4 mode
     - prediction (section 12.3)
   * - 0
     - B_DC_PRED
     - ``(A[0..3] + L[0..3] + 4) >> 3``
   * - 1
     - B_TM_PRED
     - ``clamp(L[r] + A[c] - P, 0, 255)``
   * - 2
     - B_VE_PRED
     - ``avg3(A[c-1], A[c], A[c+1])`` with ``A[-1] = P``
   * - 3
     - B_HE_PRED
     - ``avg3(L[r-1], L[r], L[r+1])`` with ``L[-1] = P``, ``L[4] = L[3]``
   * - 4
     - B_LD_PRED
     - diagonal down-left from ``A[0..7]``, ``A[8] = A[7]``
   * - 5
     - B_RD_PRED
     - diagonal down-right from ``L``, ``P`` and ``A[0..3]``
   * - 6
     - B_VR_PRED
     - vertical-right
   * - 7
     - B_VL_PRED
     - vertical-left; ``B[2][3]`` and ``B[3][3]`` break the pattern
   * - 8
     - B_HD_PRED
     - horizontal-down
   * - 9
     - B_HU_PRED
     - horizontal-up; the lower right six pixels are ``L[3]``

``avg3(x, y, z) = (x + 2y + z + 2) >> 2`` and ``avg2(x, y) = (x + y + 1) >> 1``. The six
diagonal modes assign each pixel the value that section 12.3 gives for its diagonal; the
model's ``predict_4x4`` lists each pixel. Within a B_PRED MB you predict subblocks in
raster order, each from the reconstruction (prediction plus residue, clamped) of the
subblocks before it.

Edge rules. ``A`` is the row above the block, ``L`` the column to its left and ``P`` the
pixel above and to the left.

.. list-table::
   :header-rows: 1

   * - #
     - rule
     - source
   * - 1
     - Above the frame every pixel is 127, including the above-left and above-right pixels.
     - section 12, fourth paragraph
   * - 2
     - Left of the frame every pixel is 129. On MB rows below the top, ``P`` of an MB in the left column lies left of the frame and is 129. On the top row rule 1 wins and ``P`` is 127.
     - section 12; section 20, ``predict.c``, ``fixup_left``
   * - 3
     - 16x16 and chroma DC_PRED average only the edges inside the frame: A and L, ``(sum + 16) >> 5`` (chroma ``+ 8, >> 4``); A alone in the left column or L alone on the top row, ``(sum + 8) >> 4`` (chroma ``+ 4, >> 3``); 128 at the top-left MB.
     - section 12.2
   * - 4
     - V_PRED, H_PRED and TM_PRED use the values of rules 1 and 2. The top-left MB's TM_PRED is 129 everywhere.
     - section 12.2, last paragraph
   * - 5
     - The ten 4x4 modes use the values of rules 1 and 2 as well, B_DC_PRED included. The comment in the section 12.3 code says 128; the reference decoder uses 127 and 129, and so does the unit.
     - section 12; section 20, ``predict.c``
   * - 6
     - A 4x4 subblock's above-right pixels are the four pixels right of its ``A``. Subblocks 3, 7, 11 and 15 all take the pixels at rows -1, columns 16 to 19 of the MB (those of subblock 3), since the MB to the right is not yet built.
     - section 12.3
   * - 7
     - The right-most MB of a row below the top row has no MB above to its right. Its above-right pixels are four copies of pixel (-1, 15), the bottom-right pixel of the MB above, unfiltered.
     - section 20, ``predict.c``, which extends each MB row by four copies of its last pixel
   * - 8
     - Inside the frame every edge pixel, above-right included, is the unfiltered reconstruction.
     - section 12, second paragraph

Intra MBs in inter frames follow the same rules, with their neighbours' unfiltered
reconstructions whatever their modes.

Reconstruction
--------------

Source: RFC 6386, section 14.5. Each pixel is ``clamp(prediction + residue, 0, 255)``.
Luma blocks take residues of blocks 0 to 15 in raster order, U blocks 16 to 19 and V
blocks 20 to 23.

Loop filter
-----------

Source: RFC 6386, section 15, with sections 9.3, 9.4 and 10 for the levels. Model:
``model/loopfilter.py``.

The filter level of an MB:

1. Start from ``filter_level``. With ``segmentation_enabled`` take ``segment_lf[s]``
   (``segment_abs`` = 1) or ``filter_level + segment_lf[s]`` (``segment_abs`` = 0), then
   clamp to 0 to 63.
2. With ``mode_ref_lf_delta_enabled`` add ``ref_lf_delta[ref_frame]`` and a mode delta:
   ``mode_lf_delta[0]`` for B_PRED, none for the other intra modes, ``[1]`` for ZEROMV,
   ``[3]`` for SPLITMV and ``[2]`` for NEARESTMV, NEARMV and NEWMV.
3. Clamp to 0 to 63.

The clamp in step 1 is libvpx's (``vp8_loop_filter_frame_init``). The RFC's reference
decoder clamps only in step 3. The two differ only when step 1 leaves 0 to 63 and the
deltas of step 2 are not zero, for example 60 + 10 and a reference delta of -12 give 51
here and 58 there. The unit follows libvpx, because libvpx encoders filter their own
reference frames that way, and a decoder that differs drifts from the encoder. The
``filter`` run holds this case.

From the level ``l`` and ``sharpness``:

.. list-table::
   :header-rows: 1

   * - control
     - value (section 15.4)
   * - interior limit ``I``
     - ``l >> (sharpness > 4 ? 2 : 1)`` when ``sharpness`` > 0, then at most ``9 - sharpness``; ``l`` when 0; at least 1
   * - MB-edge limit
     - ``(l + 2) * 2 + I``
   * - subblock-edge limit
     - ``l * 2 + I``
   * - HEV threshold, key
     - 2 for ``l`` >= 40, 1 for ``l`` >= 15, else 0
   * - HEV threshold, inter
     - 3 for ``l`` >= 40, 2 for ``l`` >= 20, 1 for ``l`` >= 15, else 0

The simple filter uses the same edge limits, ``I`` included, and no HEV threshold.

Filters of one segment ``p3 p2 p1 p0 | q0 q1 q2 q3`` (sections 15.2 and 15.3). Pixels
become signed by subtracting 128. ``c()`` clamps to -128 to 127, and ``s2u(v) = c(v) +
128``.

.. list-table::
   :header-rows: 1

   * - filter
     - action when its mask holds
   * - common adjust
     - ``a = c((outer ? c(p1 - q1) : 0) + 3 * (q0 - p0))``; ``q0 = s2u(q0 - (c(a + 4) >> 3))``; ``p0 = s2u(p0 + (c(a + 3) >> 3))``
   * - simple
     - mask ``|p0 - q0| * 2 + (|p1 - q1| >> 1) <= edge limit``; common adjust with outer taps
   * - normal MB edge
     - mask as simple, and every neighbour difference ``|p3 - p2|``, ``|p2 - p1|``, ``|p1 - p0|``, ``|q1 - q0|``, ``|q2 - q1|``, ``|q3 - q2|`` at most ``I``. High variance (``|p1 - p0|`` or ``|q1 - q0|`` above the threshold): common adjust with outer taps. Otherwise ``w = c(c(p1 - q1) + 3 * (q0 - p0))``, and ``a = c((27w + 63) >> 7)`` moves ``p0, q0``, ``c((18w + 63) >> 7)`` moves ``p1, q1`` and ``c((9w + 63) >> 7)`` moves ``p2, q2``
   * - normal subblock edge
     - mask as the MB edge. Common adjust with outer taps only on high variance; without high variance also ``a' = (a + 1) >> 1`` with ``a = c(a + 4) >> 3``, ``p1 = s2u(p1 + a')``, ``q1 = s2u(q1 - a')``

Order and skips (section 15.1):

1. MBs are filtered in raster order over the whole reconstructed frame. Within an MB:
   the left MB edge (not in the left column), the inner vertical edges at columns 4, 8
   and 12 (chroma 4), the top MB edge (not on the top row), the inner horizontal edges
   at rows 4, 8 and 12 (chroma 4). Luma edges are 16 pixels long, chroma edges 8.
2. The inner edges are skipped for an MB with no coefficients (``nz_mask`` = 0) whose mode
   is neither B_PRED nor SPLITMV.
3. An MB whose level is 0 is not filtered, its left and top edges included.
4. A frame whose ``filter_level`` is 0 is not filtered at all, whatever its segment
   levels (section 15, "at either the frame header level or macroblock override level").
5. The simple filter leaves chroma unfiltered (section 15.2).

The pixel link carries the filtered frame in tiles, whose rows "Eidsvoll-RECON interface"
gives in section Pixel link and tiles. A tile holds only pixels that no later edge
changes, so the tiles equal the frame filtered whole.

Choices
-------

.. list-table::
   :header-rows: 1

   * - choice
     - reason
   * - Luma DC of Y2 MBs from the Walsh-Hadamard output; link position 0 ignored
     - section 14.3; the reference decoder overwrites it
   * - Residues saturated to -256 to 255
     - exact, see Inverse transforms
   * - 4x4 modes use 127 and 129, not 128
     - section 20 over the section 12.3 comment
   * - Right-most MB above-right: pixel (-1, 15) repeated
     - section 20, ``predict.c``
   * - Segment quantiser index clamped before the factor deltas are added
     - libvpx, see Dequantisation
   * - Loop-filter level clamped after the segment step and at the end
     - libvpx, see Loop filter
   * - Frame level 0 skips the frame
     - section 15
   * - Reference coordinates clamped without limit
     - section 20, ``build_mc_border``
   * - Version 0 only
     - the requirements name six-tap filters

Running the model
-----------------

You run the model's unit tests from the repository root with ``python3 -m unittest
discover -s model/tests -t . -v``. Each test states the numbers it was worked from. You
regenerate the bench vectors with ``python3 -m model.gen_vectors``, and the document
"Bench vectors" lists the runs. Each module's docstring gives its functions for unit
tests, and ``model/buses.py`` gives the memory words and buses of "Eidsvoll-RECON
units".

The model has not been compared with an independent VP8 decoder
("Eidsvoll-RECON specification", section Known weaknesses).
