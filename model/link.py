"""Entropy-link and pixel-link formats.

Bit layouts of "Eidsvoll-RECON interface", sections Entropy link and
Pixel link and tiles. A beat is a Python int (bit 0 is beat bit 0).

API:
    FrameParams, Macroblock
        The contents of a frame message and of one MB (header and
        coefficients), field names as the interface spells them.
    encode_frame(params) -> list of 5 int
    encode_macroblock(mb) -> list of int (header beats, coefficient beats)
    parse(beats) -> list of (FrameParams, list of Macroblock)
        Raises LinkError on every malformed case of the interface's
        Errors section, and on a B_PRED MB with a 4x4 mode code above 9.
        For a malformed MB the error's .position is (frame number, mb_x,
        mb_y), the MB that ERROR_POS gives; else it is None.
    tile_header(stream_id, mb_x, mb_y, first_row, last_row, last_tile,
                luma_rows, chroma_rows) -> int

Release 1.7 widens four fields into bits that releases 1.0 to 1.6 keep
reserved at 0 ("Eidsvoll-RECON specification", section Release 1.7 wide
derivative, The header extension): mb_cols_minus1[8] and mb_rows_minus1[8]
at frame beat 0 bits 28 and 27, y_stride[13] at bit 26, and the tile
header's mb_x[8] and mb_y[8] at bits 27 and 28. A frame of up to 256 x 256
MBs with a stride below 8,192 bytes has 0 in each, so its beats and tiles
are release 1.6's, bit for bit.
"""

from dataclasses import dataclass, field

TYPE_FRAME = 1
TYPE_HEADER = 2
TYPE_COEFFICIENTS = 3
B_PRED = 4
SPLITMV = 9
B_HU_PRED = 9

# Release 1.7's field limits: 9-bit MB columns and rows, a 14-bit luma stride
# (the unit reads no stride bit below 5)
MAX_MB_COLS = 512
MAX_MB_ROWS = 512
MAX_Y_STRIDE = (1 << 14) - 1
MAX_UV_STRIDE = (1 << 13) - 1


class LinkError(Exception):

    def __init__(self, message, position=None):
        super().__init__(message)
        self.position = position


@dataclass
class FrameParams:
    stream_id: int = 0
    key_frame: int = 1
    filter_type: int = 0
    filter_level: int = 0
    sharpness: int = 0
    segmentation_enabled: int = 0
    segment_abs: int = 0
    mode_ref_lf_delta_enabled: int = 0
    mb_cols: int = 1
    mb_rows: int = 1
    y_stride: int = 32
    uv_stride: int = 32
    base_q_index: int = 0
    y1dc_delta: int = 0
    y2dc_delta: int = 0
    y2ac_delta: int = 0
    uvdc_delta: int = 0
    uvac_delta: int = 0
    segment_q: list = field(default_factory=lambda: [0, 0, 0, 0])
    segment_lf: list = field(default_factory=lambda: [0, 0, 0, 0])
    ref_lf_delta: list = field(default_factory=lambda: [0, 0, 0, 0])
    mode_lf_delta: list = field(default_factory=lambda: [0, 0, 0, 0])
    # Base byte addresses by reference frame 1 last, 2 golden, 3 altref:
    # each a (luma, U, V) tuple
    bases: dict = field(default_factory=lambda: {1: (0, 0, 0), 2: (0, 0, 0), 3: (0, 0, 0)})


@dataclass
class Macroblock:
    segment_id: int = 0
    ymode: int = 0
    uvmode: int = 0
    ref_frame: int = 0
    mv: tuple = (0, 0)
    bmodes: list = field(default_factory=lambda: [0] * 16)
    split_mvs: list = field(default_factory=lambda: [(0, 0)] * 16)
    # Coefficients before dequantisation, by block index 0..24, raster order
    coefficients: dict = field(default_factory=dict)

    @property
    def nz_mask(self):
        return sum(1 << block for block in self.coefficients)

    @property
    def skip(self):
        return int(self.nz_mask == 0)


def _put(value, low, width):
    return (value & ((1 << width) - 1)) << low


def _get(beat, low, width, signed=False):
    value = (beat >> low) & ((1 << width) - 1)
    if signed and value >> (width - 1):
        value -= 1 << width
    return value


def _check(name, value, low, high):
    # A field that does not fit would wrap into another field's bits
    if not low <= value <= high:
        raise ValueError("%s %d outside %d to %d" % (name, value, low, high))


def _put_split(value, low, width, top_bit):
    # Put value's low bits at low, and its one bit above them at top_bit
    return _put(value, low, width) | _put(value >> width, top_bit, 1)


def _start(kind, index):
    return _put(kind, 124, 4) | _put(index, 120, 4)


def encode_frame(params):
    p = params
    _check("mb_cols", p.mb_cols, 1, MAX_MB_COLS)
    _check("mb_rows", p.mb_rows, 1, MAX_MB_ROWS)
    _check("y_stride", p.y_stride, 0, MAX_Y_STRIDE)
    _check("uv_stride", p.uv_stride, 0, MAX_UV_STRIDE)

    # Pack beat 0: flags, sizes, strides, quantiser
    # The sizes' bit 8 and the luma stride's bit 13 go to bits 28, 27 and 26.
    beat0 = (_start(TYPE_FRAME, 0) | _put(p.stream_id, 117, 3) | _put(p.key_frame, 116, 1)
             | _put(p.filter_type, 115, 1) | _put(p.filter_level, 109, 6)
             | _put(p.sharpness, 106, 3) | _put(p.segmentation_enabled, 105, 1)
             | _put(p.segment_abs, 104, 1) | _put(p.mode_ref_lf_delta_enabled, 103, 1)
             | _put_split(p.mb_cols - 1, 95, 8, 28) | _put_split(p.mb_rows - 1, 87, 8, 27)
             | _put_split(p.y_stride, 74, 13, 26) | _put(p.uv_stride, 61, 13)
             | _put(p.base_q_index, 54, 7) | _put(p.y1dc_delta, 49, 5)
             | _put(p.y2dc_delta, 44, 5) | _put(p.y2ac_delta, 39, 5)
             | _put(p.uvdc_delta, 34, 5) | _put(p.uvac_delta, 29, 5))

    # Pack beat 1: segment values and filter deltas
    beat1 = _start(TYPE_FRAME, 1)
    for index in range(4):
        beat1 |= _put(p.segment_q[index], 88 + 8 * index, 8)
        beat1 |= _put(p.segment_lf[index], 60 + 7 * index, 7)
        beat1 |= _put(p.ref_lf_delta[index], 32 + 7 * index, 7)
        beat1 |= _put(p.mode_lf_delta[index], 4 + 7 * index, 7)

    # Pack beats 2 to 4: luma, U and V bases of last, golden, altref
    beats = [beat0, beat1]
    for plane in range(3):
        beat = _start(TYPE_FRAME, 2 + plane)
        for ref, low in ((1, 80), (2, 40), (3, 0)):
            beat |= _put(p.bases[ref][plane], low, 40)
        beats.append(beat)
    return beats


def encode_macroblock(mb):
    whole_mv = mb.mv if 5 <= mb.ymode <= 8 else (0, 0)
    beat0 = (_start(TYPE_HEADER, 0) | _put(mb.segment_id, 118, 2) | _put(mb.skip, 117, 1)
             | _put(mb.ymode, 113, 4) | _put(mb.uvmode, 111, 2) | _put(mb.ref_frame, 109, 2)
             | _put(mb.nz_mask, 84, 25) | _put(whole_mv[0], 70, 14) | _put(whole_mv[1], 56, 14))

    # Pack the 4x4 modes, zero unless B_PRED
    beat1 = _start(TYPE_HEADER, 1)
    if mb.ymode == B_PRED:
        for block, mode in enumerate(mb.bmodes):
            beat1 |= _put(mode, 4 * block, 4)
    beats = [beat0, beat1]

    # Pack the SPLITMV vectors, four subblocks a beat
    if mb.ymode == SPLITMV:
        for group in range(4):
            beat = _start(TYPE_HEADER, 2 + group)
            for j in range(4):
                row, column = mb.split_mvs[4 * group + j]
                beat |= _put(row, 28 * j + 14, 14) | _put(column, 28 * j, 14)
            beats.append(beat)

    # Pack two coefficient beats per coded block
    for block in sorted(mb.coefficients):
        values = mb.coefficients[block]
        for half in range(2):
            beat = _put(TYPE_COEFFICIENTS, 124, 4) | _put(block, 119, 5) | _put(half, 118, 1)
            for j in range(8):
                beat |= _put(values[8 * half + j], 14 * j, 14)
            beats.append(beat)
    return beats


def _parse_frame(beats):
    for index, beat in enumerate(beats):
        if _get(beat, 124, 4) != TYPE_FRAME or _get(beat, 120, 4) != index:
            raise LinkError("frame beat %d out of order" % index)
    beat0, beat1 = beats[0], beats[1]
    p = FrameParams(
        stream_id=_get(beat0, 117, 3), key_frame=_get(beat0, 116, 1),
        filter_type=_get(beat0, 115, 1), filter_level=_get(beat0, 109, 6),
        sharpness=_get(beat0, 106, 3), segmentation_enabled=_get(beat0, 105, 1),
        segment_abs=_get(beat0, 104, 1), mode_ref_lf_delta_enabled=_get(beat0, 103, 1),
        mb_cols=(_get(beat0, 28, 1) << 8 | _get(beat0, 95, 8)) + 1,
        mb_rows=(_get(beat0, 27, 1) << 8 | _get(beat0, 87, 8)) + 1,
        y_stride=_get(beat0, 26, 1) << 13 | _get(beat0, 74, 13), uv_stride=_get(beat0, 61, 13),
        base_q_index=_get(beat0, 54, 7), y1dc_delta=_get(beat0, 49, 5, True),
        y2dc_delta=_get(beat0, 44, 5, True), y2ac_delta=_get(beat0, 39, 5, True),
        uvdc_delta=_get(beat0, 34, 5, True), uvac_delta=_get(beat0, 29, 5, True))
    p.segment_q = [_get(beat1, 88 + 8 * s, 8, True) for s in range(4)]
    p.segment_lf = [_get(beat1, 60 + 7 * s, 7, True) for s in range(4)]
    p.ref_lf_delta = [_get(beat1, 32 + 7 * i, 7, True) for i in range(4)]
    p.mode_lf_delta = [_get(beat1, 4 + 7 * i, 7, True) for i in range(4)]
    p.bases = {ref: tuple(_get(beats[2 + plane], low, 40) for plane in range(3))
               for ref, low in ((1, 80), (2, 40), (3, 0))}
    return p


def parse(beats):
    frames = []
    position = 0

    def take(count):
        nonlocal position
        if position + count > len(beats):
            raise LinkError("stream ends inside a message")
        chunk = beats[position:position + count]
        position += count
        return chunk

    while position < len(beats):
        params = _parse_frame(take(5))
        macroblocks = []
        for index in range(params.mb_cols * params.mb_rows):
            where = (len(frames), index % params.mb_cols, index // params.mb_cols)

            # Read the header beats
            header = take(2)
            for index, beat in enumerate(header):
                if _get(beat, 124, 4) != TYPE_HEADER or _get(beat, 120, 4) != index:
                    raise LinkError("MB header beat %d out of order" % index, where)
            beat0 = header[0]
            mb = Macroblock(segment_id=_get(beat0, 118, 2), ymode=_get(beat0, 113, 4),
                            uvmode=_get(beat0, 111, 2), ref_frame=_get(beat0, 109, 2),
                            mv=(_get(beat0, 70, 14, True), _get(beat0, 56, 14, True)))
            if mb.ymode > 9 or (mb.ymode <= 4) != (mb.ref_frame == 0):
                raise LinkError("ymode %d with ref_frame %d" % (mb.ymode, mb.ref_frame), where)
            mb.bmodes = [_get(header[1], 4 * block, 4) for block in range(16)]
            if mb.ymode == B_PRED and max(mb.bmodes) > B_HU_PRED:
                raise LinkError("4x4 mode %d" % max(mb.bmodes), where)
            if mb.ymode == SPLITMV:
                mb.split_mvs = []
                for index, beat in enumerate(take(4)):
                    if _get(beat, 124, 4) != TYPE_HEADER or _get(beat, 120, 4) != 2 + index:
                        raise LinkError("SPLITMV beat out of order", where)
                    for j in range(4):
                        mb.split_mvs.append((_get(beat, 28 * j + 14, 14, True),
                                             _get(beat, 28 * j, 14, True)))

            # Read two coefficient beats per set nz_mask bit
            nz_mask = _get(beat0, 84, 25)
            if _get(beat0, 117, 1) != int(nz_mask == 0):
                raise LinkError("skip disagrees with nz_mask", where)
            for block in range(25):
                if not nz_mask >> block & 1:
                    continue
                values = []
                for half, beat in enumerate(take(2)):
                    if (_get(beat, 124, 4) != TYPE_COEFFICIENTS or _get(beat, 119, 5) != block
                            or _get(beat, 118, 1) != half):
                        raise LinkError("coefficient beat out of order", where)
                    values += [_get(beat, 14 * j, 14, True) for j in range(8)]
                mb.coefficients[block] = values
            macroblocks.append(mb)
        frames.append((params, macroblocks))
    return frames


def tile_header(stream_id, mb_x, mb_y, first_row, last_row, last_tile, luma_rows, chroma_rows):
    _check("mb_x", mb_x, 0, MAX_MB_COLS - 1)
    _check("mb_y", mb_y, 0, MAX_MB_ROWS - 1)
    return (_put(stream_id, 0, 3) | _put_split(mb_x, 8, 8, 27) | _put_split(mb_y, 16, 8, 28)
            | _put(first_row, 24, 1) | _put(last_row, 25, 1) | _put(last_tile, 26, 1)
            | _put(luma_rows, 32, 8) | _put(chroma_rows, 40, 8))
