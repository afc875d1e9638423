"""Release 1.7's wide header fields against release 1.6's packing.

"Eidsvoll-RECON specification", section Release 1.7 wide derivative, The
header extension: mb_cols_minus1[8] at frame beat 0 bit 28, mb_rows_minus1[8]
at bit 27, y_stride[13] at bit 26, tile mb_x[8] at bit 27 and mb_y[8] at bit 28.
"""

import filecmp
import os
import tempfile
import unittest

import numpy

from model import gen_vectors, link, recon

FOLDER_1_7 = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases", "wide")


def release_1_6_beat0(p):
    # Release 1.6's frame beat 0, written out field by field: 8-bit sizes,
    # a 13-bit luma stride, bits 28 to 0 reserved at 0
    def put(value, low, width):
        return (value & ((1 << width) - 1)) << low
    return (put(1, 124, 4) | put(0, 120, 4) | put(p.stream_id, 117, 3) | put(p.key_frame, 116, 1)
            | put(p.filter_type, 115, 1) | put(p.filter_level, 109, 6) | put(p.sharpness, 106, 3)
            | put(p.segmentation_enabled, 105, 1) | put(p.segment_abs, 104, 1)
            | put(p.mode_ref_lf_delta_enabled, 103, 1) | put(p.mb_cols - 1, 95, 8)
            | put(p.mb_rows - 1, 87, 8) | put(p.y_stride, 74, 13) | put(p.uv_stride, 61, 13)
            | put(p.base_q_index, 54, 7) | put(p.y1dc_delta, 49, 5) | put(p.y2dc_delta, 44, 5)
            | put(p.y2ac_delta, 39, 5) | put(p.uvdc_delta, 34, 5) | put(p.uvac_delta, 29, 5))


def release_1_6_tile_header(stream_id, mb_x, mb_y, first_row, last_row, last_tile, luma, chroma):
    return (stream_id | mb_x << 8 | mb_y << 16 | first_row << 24 | last_row << 25
            | last_tile << 26 | luma << 32 | chroma << 40)


def frame(mb_cols, mb_rows, y_stride, uv_stride=32):
    return link.FrameParams(mb_cols=mb_cols, mb_rows=mb_rows, y_stride=y_stride, uv_stride=uv_stride)


def field(beat, low, width):
    return (beat >> low) & ((1 << width) - 1)


class Release16Test(unittest.TestCase):

    def test_frame_beats_equal_release_1_6(self):
        # Random release 1.6 frames: every beat equals release 1.6's packing
        generator = numpy.random.default_rng(1607)
        for _ in range(300):
            p = link.FrameParams(
                stream_id=int(generator.integers(0, 8)), key_frame=int(generator.integers(0, 2)),
                filter_type=int(generator.integers(0, 2)), filter_level=int(generator.integers(0, 64)),
                sharpness=int(generator.integers(0, 8)), segmentation_enabled=int(generator.integers(0, 2)),
                segment_abs=int(generator.integers(0, 2)),
                mode_ref_lf_delta_enabled=int(generator.integers(0, 2)),
                mb_cols=int(generator.integers(1, 257)), mb_rows=int(generator.integers(1, 257)),
                y_stride=int(generator.integers(0, 8192)), uv_stride=int(generator.integers(0, 8192)),
                base_q_index=int(generator.integers(0, 128)), y1dc_delta=int(generator.integers(-15, 16)),
                y2dc_delta=int(generator.integers(-15, 16)), y2ac_delta=int(generator.integers(-15, 16)),
                uvdc_delta=int(generator.integers(-15, 16)), uvac_delta=int(generator.integers(-15, 16)))
            beats = link.encode_frame(p)
            self.assertEqual(beats[0], release_1_6_beat0(p))
            self.assertEqual(field(beats[0], 0, 29), 0, "reserved bits 28 to 0")
            self.assertEqual(link._parse_frame(beats), p)

    def test_largest_release_1_6_frame(self):
        # 256 x 256 MBs and an 8,160-byte stride: the added bits stay 0
        beats = link.encode_frame(frame(256, 256, 8160, 8160))
        self.assertEqual(field(beats[0], 26, 3), 0)
        self.assertEqual(beats[0], release_1_6_beat0(frame(256, 256, 8160, 8160)))

    def test_tile_headers_equal_release_1_6(self):
        for mb_x in (0, 1, 127, 254, 255):
            for mb_y in (0, 1, 128, 255):
                for flags in ((1, 0, 0, 12, 4), (0, 0, 0, 16, 8), (0, 1, 1, 20, 12), (1, 1, 1, 16, 8)):
                    self.assertEqual(link.tile_header(5, mb_x, mb_y, *flags),
                                     release_1_6_tile_header(5, mb_x, mb_y, *flags))

    def test_release_1_6_frame_tiles(self):
        # Tiles of a 256-column frame carry no added bit
        params = frame(256, 2, 4096, 2048)
        planes = tuple(numpy.zeros(shape, dtype=numpy.uint8) for shape in ((32, 4096), (16, 2048), (16, 2048)))
        beats = recon.tiles(params, planes)
        starts = [0]
        while len(starts) < 512:
            starts.append(starts[-1] + (9 if starts[-1] < 256 * 9 else 17))
        for number, start in enumerate(starts):
            mb_y, mb_x = divmod(number, 256)
            self.assertEqual(beats[start][1], release_1_6_tile_header(
                0, mb_x, mb_y, int(mb_y == 0), int(mb_y == 1), int(number == 511),
                12 if mb_y == 0 else 20, 4 if mb_y == 0 else 12))


class BoundaryTest(unittest.TestCase):

    def check_frame(self, mb_cols, mb_rows, y_stride):
        beat0 = link.encode_frame(frame(mb_cols, mb_rows, y_stride))[0]
        self.assertEqual(field(beat0, 95, 8) | field(beat0, 28, 1) << 8, mb_cols - 1)
        self.assertEqual(field(beat0, 87, 8) | field(beat0, 27, 1) << 8, mb_rows - 1)
        self.assertEqual(field(beat0, 74, 13) | field(beat0, 26, 1) << 13, y_stride)
        self.assertEqual(field(beat0, 0, 26), 0, "bits 25 to 0 stay reserved")
        parsed = link.parse(link.encode_frame(frame(mb_cols, mb_rows, y_stride))
                            + [beat for _ in range(mb_cols * mb_rows)
                               for beat in link.encode_macroblock(link.Macroblock())])[0][0]
        self.assertEqual((parsed.mb_cols, parsed.mb_rows, parsed.y_stride), (mb_cols, mb_rows, y_stride))
        return beat0

    def test_columns(self):
        # 256 columns: bit 28 clear, low byte 255; 257: bit 28 set, low byte 0
        for mb_cols, top, low in ((256, 0, 255), (257, 1, 0), (480, 1, 223), (511, 1, 254), (512, 1, 255)):
            with self.subTest(mb_cols=mb_cols):
                beat0 = self.check_frame(mb_cols, 1, 32)
                self.assertEqual(field(beat0, 28, 1), top)
                self.assertEqual(field(beat0, 95, 8), low)
                self.assertEqual(field(beat0, 27, 1), 0)

    def test_rows(self):
        for mb_rows, top, low in ((256, 0, 255), (257, 1, 0), (270, 1, 13), (512, 1, 255)):
            with self.subTest(mb_rows=mb_rows):
                beat0 = self.check_frame(1, mb_rows, 32)
                self.assertEqual(field(beat0, 27, 1), top)
                self.assertEqual(field(beat0, 87, 8), low)
                self.assertEqual(field(beat0, 28, 1), 0)

    def test_strides(self):
        # 8,160 is release 1.6's largest; 8,192 sets bit 26 alone
        for y_stride, top, low in ((8160, 0, 8160), (8192, 1, 0), (8224, 1, 32), (16352, 1, 8160)):
            with self.subTest(y_stride=y_stride):
                beat0 = self.check_frame(1, 1, y_stride)
                self.assertEqual(field(beat0, 26, 1), top)
                self.assertEqual(field(beat0, 74, 13), low)

    def test_top_bits_alone(self):
        # Each field's top bit changes one beat bit: 28, 27 or 26
        narrow = link.encode_frame(frame(1, 1, 0))[0]
        self.assertEqual(link.encode_frame(frame(257, 1, 0))[0] ^ narrow, 1 << 28)
        self.assertEqual(link.encode_frame(frame(1, 257, 0))[0] ^ narrow, 1 << 27)
        self.assertEqual(link.encode_frame(frame(1, 1, 8192))[0] ^ narrow, 1 << 26)
        corner = link.tile_header(0, 0, 0, 0, 0, 0, 0, 0)
        self.assertEqual(link.tile_header(0, 256, 0, 0, 0, 0, 0, 0) ^ corner, 1 << 27)
        self.assertEqual(link.tile_header(0, 0, 256, 0, 0, 0, 0, 0) ^ corner, 1 << 28)

    def test_tile_header_positions(self):
        for mb_x, mb_y in ((256, 0), (0, 256), (479, 269), (511, 511)):
            header = link.tile_header(2, mb_x, mb_y, 0, 0, 0, 16, 8)
            self.assertEqual(field(header, 8, 8) | field(header, 27, 1) << 8, mb_x)
            self.assertEqual(field(header, 16, 8) | field(header, 28, 1) << 8, mb_y)
            self.assertEqual(field(header, 29, 3), 0)

    def test_values_that_do_not_fit(self):
        for mb_cols, mb_rows, y_stride in ((513, 1, 32), (0, 1, 32), (1, 513, 32), (1, 1, 16384)):
            with self.subTest(mb_cols=mb_cols, mb_rows=mb_rows, y_stride=y_stride):
                with self.assertRaises(ValueError):
                    link.encode_frame(frame(mb_cols, mb_rows, y_stride))
        with self.assertRaises(ValueError):
            link.encode_frame(frame(1, 1, 32, 8192))
        with self.assertRaises(ValueError):
            link.tile_header(0, 512, 0, 0, 0, 0, 16, 8)
        with self.assertRaises(ValueError):
            link.tile_header(0, 0, 512, 0, 0, 0, 16, 8)


class WideFrameTest(unittest.TestCase):

    def test_wide_stride_reference(self):
        # A 2 x 2 frame whose luma rows stand 8,224 and 16,352 bytes apart:
        # zero motion copies the reference from those rows
        for y_stride in (8224, 16352):
            with self.subTest(y_stride=y_stride):
                generator = numpy.random.default_rng(y_stride)
                luma = generator.integers(0, 256, (32, 32)).astype(numpy.uint8)
                chroma = generator.integers(0, 256, (16, 16)).astype(numpy.uint8)
                bases = (0, y_stride * 32, y_stride * 32 + 32 * 16)
                memory = recon.FrameBuffer(bases[2] + 32 * 16)
                memory.store(bases[0], y_stride, luma)
                memory.store(bases[1], 32, chroma)
                memory.store(bases[2], 32, chroma)
                params = link.FrameParams(key_frame=0, mb_cols=2, mb_rows=2, y_stride=y_stride,
                                          uv_stride=32, bases={1: bases, 2: bases, 3: bases})
                beats = link.encode_frame(params)
                beats += [beat for _ in range(4)
                          for beat in link.encode_macroblock(link.Macroblock(ymode=7, ref_frame=1))]
                parsed, macroblocks = link.parse(beats)[0]
                _, filtered = recon.reconstruct(parsed, macroblocks, memory)
                self.assertTrue(numpy.array_equal(filtered[0], luma))

    def test_wide_frame_tiles(self):
        # A 257-column frame: tile 256 of each row sets header bit 27, and
        # the frame's last tile sits at column 256 of row 1
        params = frame(257, 2, 4128, 2080)
        planes = tuple(numpy.zeros(shape, dtype=numpy.uint8) for shape in ((32, 4112), (16, 2056), (16, 2056)))
        beats = recon.tiles(params, planes)
        self.assertEqual(len(beats), 257 * (9 + 17))
        header = beats[256 * 9][1]
        self.assertEqual(field(header, 27, 2), 0b01)
        self.assertEqual(field(header, 8, 8), 0)
        last = beats[257 * 9 + 256 * 17][1]
        self.assertEqual(field(header, 24, 3), 0b001)
        self.assertEqual(field(last, 24, 3), 0b110)
        self.assertEqual(field(last, 8, 8) | field(last, 27, 1) << 8, 256)


class WideVectorTest(unittest.TestCase):

    def test_release_1_7_runs_regenerate_exactly(self):
        # tests/cases/wide against its generator (about 15 s)
        with tempfile.TemporaryDirectory() as folder:
            gen_vectors.main(["--release", "1.7", "--out", folder])
            for name in gen_vectors.RELEASE_1_7_RUNS:
                for kind in ("ent", "mem", "pix", "cnt"):
                    file_name = "%s.%s.hex" % (name, kind)
                    with self.subTest(file=file_name):
                        self.assertTrue(filecmp.cmp(os.path.join(folder, file_name),
                                                    os.path.join(FOLDER_1_7, file_name), shallow=False))
            self.assertTrue(filecmp.cmp(os.path.join(folder, "README.rst"),
                                        os.path.join(FOLDER_1_7, "README.rst"), shallow=False))

    def test_release_1_7_frames(self):
        # The wide run's frames: 120, 512, 257 and 120 columns of 3 rows, then
        # 2 columns of 270 rows; the workload's 480 x 3 at an 8,192-byte stride
        sizes = []
        for name in gen_vectors.RELEASE_1_7_RUNS:
            with open(os.path.join(FOLDER_1_7, name + ".ent.hex")) as handle:
                beats = [int(line, 16) for line in handle.read().split("\n")[1:] if line]
            sizes.append([(params.mb_cols, params.mb_rows, params.y_stride)
                          for params, _ in link.parse(beats)])
        self.assertEqual([size[:2] for size in sizes[0]], [(120, 3), (512, 3), (257, 3), (120, 3), (2, 270)])
        self.assertEqual(sizes[1], [(480, 3, 8192)])


if __name__ == "__main__":
    unittest.main(verbosity=2)
