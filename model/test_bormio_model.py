import random
import unittest

import bormio_model as bm


def grids_with(points_threshold=None, points_gain=None):
    """Grids from {(i, j): point} dicts, the same point in all three colours."""
    grid0, grid1 = bm.neutral_grids()
    grid0, grid1 = list(grid0), list(grid1)
    for (i, j), point in (points_threshold or {}).items():
        grid0[bm.grid_word_address(i, j)] = bm.pack_grid_word(point, point, point)
    for (i, j), point in (points_gain or {}).items():
        grid1[bm.grid_word_address(i, j)] = bm.pack_grid_word(point, point, point)
    return grid0, grid1


def uniform_grids(threshold, gain):
    return [bm.pack_grid_word(threshold, threshold, threshold)] * 256, [bm.pack_grid_word(gain, gain, gain)] * 256


class MapValues(unittest.TestCase):

    def test_ranges(self):
        self.assertEqual(bm.map_range(0), (-2048, 2047))
        self.assertEqual(bm.map_range(5), (0, 4095))

    def test_sat(self):
        self.assertEqual(bm.sat(1, -3000), -2048)
        self.assertEqual(bm.sat(1, 3000), 2047)
        self.assertEqual(bm.sat(4, -1), 0)
        self.assertEqual(bm.sat(4, 5000), 4095)
        self.assertEqual(bm.sat(4, 1234), 1234)


class GridWords(unittest.TestCase):

    def test_pack(self):
        self.assertEqual(bm.pack_grid_word(-1, 0, 1), 0x000_003FF | 1 << 20)
        self.assertEqual(bm.pack_grid_word(1023, 512, 3, spare=3), 0xC00_803FF | 3 << 20)

    def test_round_trip(self):
        generator = random.Random(1)
        for _ in range(200):
            points = [generator.randint(-512, 511) for _ in range(3)]
            word = bm.pack_grid_word(*points, spare=generator.randint(0, 3))
            self.assertEqual(list(bm.unpack_grid_word(word, gain=False)), points)
            points = [generator.randint(0, 1023) for _ in range(3)]
            self.assertEqual(list(bm.unpack_grid_word(bm.pack_grid_word(*points), gain=True)), points)

    def test_colour_fields(self):
        grid0 = [bm.pack_grid_word(-5, 6, -7)] * 256
        grid1 = [bm.pack_grid_word(100, 200, 300)] * 256
        self.assertEqual([bm.grid_point((grid0, grid1), m, 3, 4) for m in range(6)], [-5, 6, -7, 100, 200, 300])

    def test_addresses(self):
        self.assertEqual(bm.grid_word_address(15, 15), 255)
        self.assertEqual(bm.grid_apb_address(0, 1, 2), 0x400 + 4 * 33)
        self.assertEqual(bm.grid_apb_address(1, 15, 15), 0xBFC)


class BaseValue(unittest.TestCase):

    def test_grid_cell(self):
        self.assertEqual(bm.grid_cell(959, 1079), (14, 63, 14, 71, 504))
        self.assertEqual(bm.grid_cell(64, 72), (1, 0, 1, 0, 0))
        self.assertEqual(bm.grid_cell(0, 71), (0, 0, 0, 71, 504))

    def test_corners(self):
        points = {(0, 0): 11, (14, 0): -22, (0, 14): 33, (14, 14): -44}
        grids = grids_with(points, {(i, j): 3 * p + 200 for (i, j), p in points.items()})
        for (i, j), point in points.items():
            self.assertEqual(bm.base_value(grids, 0, 64 * i, 72 * j), 4 * point)
            self.assertEqual(bm.base_value(grids, 4, 64 * i, 72 * j), 4 * (3 * point + 200))

    def test_cell_centre(self):
        grids = grids_with({(0, 0): 10, (1, 0): -20, (0, 1): 30, (1, 1): 45})
        self.assertEqual(bm.base_value(grids, 2, 32, 36), 65)

    def test_last_points(self):
        grids = grids_with({(15, 15): 511})
        self.assertEqual(bm.base_value(grids, 0, 959, 1079), 1981)
        grids = grids_with({(14, 14): 100, (15, 14): -200, (14, 15): 300, (15, 15): -400})
        self.assertEqual(bm.base_value(grids, 1, 959, 1079), -1544)

    def test_extremes(self):
        grids = uniform_grids(511, 1023)
        self.assertEqual(bm.base_value(grids, 0, 500, 500), 2044)
        self.assertEqual(bm.base_value(grids, 3, 959, 1079), 4092)
        grids = uniform_grids(-512, 0)
        self.assertEqual(bm.base_value(grids, 0, 959, 1079), -2048)
        self.assertEqual(bm.base_value(grids, 3, 0, 0), 0)

    def test_line_matches_pixel(self):
        generator = random.Random(2)
        grids = ([generator.getrandbits(32) for _ in range(256)], [generator.getrandbits(32) for _ in range(256)])
        codes = bm.zero_codes()
        for y in (0, 71, 72, 539, 1079):
            for m in (0, 5):
                line = bm.line_values(grids, codes, m, y)
                self.assertEqual(line, [bm.base_value(grids, m, x, y) for x in range(bm.COLUMNS)])


class Codes(unittest.TestCase):

    def test_fields(self):
        self.assertEqual(bm.pack_code(7, [0] * 6), 7)
        self.assertEqual(bm.pack_code(0, [-1, 0, 0, 0, 0, 0]), 0x7F << 3)
        self.assertEqual(bm.pack_code(0, [0, 0, 0, 0, 0, -8]), 0x8000_0000)
        self.assertEqual(bm.pack_code(5, [63, -16, 15, -8, 7, -1]), 5 | 63 << 3 | 16 << 10 | 15 << 15 | 8 << 20 | 7 << 24 | 15 << 28)
        self.assertEqual(bm.unpack_code(0xFFFF_FFFF), (7, [-1] * 6))

    def test_field_overflow(self):
        with self.assertRaises(ValueError):
            bm.pack_code(0, [64, 0, 0, 0, 0, 0])
        with self.assertRaises(ValueError):
            bm.pack_code(0, [0, 0, 0, -9, 0, 0])

    def test_round_trip(self):
        generator = random.Random(3)
        for _ in range(500):
            code = generator.getrandbits(32)
            self.assertEqual(bm.pack_code(*bm.unpack_code(code)), code)


class Decode(unittest.TestCase):

    def test_only_l0(self):
        code = bm.pack_code(2, [5, 0, 0, 0, 0, 0])
        self.assertEqual(bm.block_residuals(code), [[20] * 4] * 4)
        code = bm.pack_code(7, [-64, 0, 0, 0, 0, 0])
        self.assertEqual(bm.block_residuals(code), [[-8192] * 4] * 4)

    def test_single_levels(self):
        expected = [
            [[1, 1, -1, -1]] * 4,
            [[1] * 4, [1] * 4, [-1] * 4, [-1] * 4],
            [[1] * 4, [-1] * 4, [-1] * 4, [1] * 4],
            [[1, 1, -1, -1], [1, 1, -1, -1], [-1, -1, 1, 1], [-1, -1, 1, 1]],
            [[1, -1, -1, 1]] * 4,
        ]
        for k, pattern in enumerate(expected, start=1):
            levels = [0] * 6
            levels[k] = 3
            residuals = bm.block_residuals(bm.pack_code(1, levels))
            self.assertEqual(residuals, [[6 * sign for sign in row] for row in pattern], f"L{k}")

    def test_residual_range(self):
        low = bm.pack_code(7, [-64, -16, -16, -8, -8, -8])
        self.assertEqual(bm.block_residuals(low)[0][0], -15360)
        for code in (low, bm.pack_code(7, [63, 15, 15, 7, 7, 7]), 0xFFFF_FFFF, 0x8888_8407):
            for row in bm.block_residuals(code):
                for value in row:
                    self.assertLessEqual(abs(value), 15360)

    def test_inverse_of_forward(self):
        generator = random.Random(4)
        for _ in range(50):
            q = generator.randint(0, 7)
            levels = [generator.randint(-(1 << (w - 1)), (1 << (w - 1)) - 1) for _, w in bm.LEVEL_FIELDS]
            transform = bm.forward(bm.block_residuals(bm.pack_code(q, levels)))
            kept = [transform[u][v] for u, v in bm.ZIGZAG]
            self.assertEqual(kept, [16 * (level << q) for level in levels])

    def test_saturation(self):
        high = bm.pack_code(7, [63, 0, 0, 0, 0, 0])
        low = bm.pack_code(7, [-64, 0, 0, 0, 0, 0])
        self.assertEqual(bm.decode_value(0, 2044, high, 0, 0), 2047)
        self.assertEqual(bm.decode_value(0, -2048, low, 3, 3), -2048)
        self.assertEqual(bm.decode_value(3, 4092, high, 1, 2), 4095)
        self.assertEqual(bm.decode_value(3, 0, low, 2, 1), 0)
        self.assertEqual(bm.decode_value(3, 100, bm.pack_code(0, [-7, 0, 0, 0, 0, 0]), 0, 0), 93)

    def test_decode_pixel_position(self):
        grids = grids_with({(0, 0): 10, (1, 0): 10, (0, 1): 10, (1, 1): 10})
        code = bm.pack_code(0, [0, 4, 0, 0, 0, 0])
        self.assertEqual(bm.decode_pixel(grids, 0, code, 1, 0), 44)
        self.assertEqual(bm.decode_pixel(grids, 0, code, 6, 5), 36)


class Drive(unittest.TestCase):

    def test_neutral(self):
        for gamma in range(4096):
            self.assertEqual(bm.drive(gamma, bm.NEUTRAL_THRESHOLD, bm.NEUTRAL_GAIN), gamma)

    def test_neutral_maps(self):
        grids = bm.neutral_grids()
        codes = bm.zero_codes()
        generator = random.Random(5)
        for _ in range(100):
            x, y = generator.randrange(bm.COLUMNS), generator.randrange(bm.ROWS)
            data = generator.getrandbits(36)
            self.assertEqual(bm.compensate_pixel(grids, codes, x, y, data), data)

    def test_rounding(self):
        self.assertEqual(bm.drive(1, 0, 1024), 1)
        self.assertEqual(bm.drive(1, 0, 1023), 0)
        self.assertEqual(bm.drive(3, 0, 3072), 5)
        self.assertEqual(bm.scale(4095, 4095), 8188)
        self.assertEqual(bm.scale(4095, 2048), 4095)
        self.assertEqual(bm.drive(2048, -2047, 4095), 2048)

    def test_clamp(self):
        self.assertEqual(bm.drive(4095, 2047, 4095), 4095)
        self.assertEqual(bm.drive(4095, -2048, 4095), 4095)
        self.assertEqual(bm.drive(0, -2048, 4095), 0)
        self.assertEqual(bm.drive(4095, -2048, 0), 0)
        self.assertEqual(bm.drive(0, 2047, 0), 2047)
        self.assertEqual(bm.drive(1000, -1, 2048), 999)

    def test_pixel_layout(self):
        self.assertEqual(bm.pack_pixel(0x123, 0x456, 0x789), 0x789456123)
        self.assertEqual(bm.unpack_pixel(0x789456123), (0x123, 0x456, 0x789))
        values = [10, -20, 2047, 2048, 1024, 4095]
        self.assertEqual(bm.drive_pixel(bm.pack_pixel(100, 200, 4095), values), bm.pack_pixel(110, 80, 4095))


class Dram(unittest.TestCase):

    def test_bursts(self):
        bursts = bm.strip_bursts(0x1000_0000, 3)
        self.assertEqual(bursts[0], (0x1000_0C00, 16))
        self.assertEqual(bursts[-1], (0x1000_0C00 + 896, 8))
        self.assertEqual([beats for _, beats in bursts], [16] * 7 + [8])
        self.assertEqual(sum(beats for _, beats in bursts) * bm.BEAT_BYTES, 960)

    def test_no_4k_crossing(self):
        for base in (0, 0x400, 0x7FC00, 0xFFFB_C000 - bm.MAP_REGION_BYTES + 0x400):
            for strip in range(bm.STRIPS):
                for address, beats in bm.strip_bursts(base, strip):
                    length = beats * bm.BEAT_BYTES
                    self.assertEqual(address % length, 0)
                    self.assertFalse(bm.crosses_4k(address, length))

    def test_addresses(self):
        self.assertEqual(bm.code_address(0x2000, 269, 239), 0x2000 + 269 * 1024 + 956)
        self.assertEqual(bm.beat_address(0x2000, 1, 119), 0x2000 + 1024 + 952)
        self.assertEqual(bm.MAP_REGION_BYTES, 270 * 1024)
        self.assertEqual(list(bm.burst_blocks(7)), list(range(224, 240)))
        self.assertEqual(list(bm.burst_blocks(1)), list(range(32, 64)))
        with self.assertRaises(ValueError):
            bm.strip_bursts(0x200, 0)

    def test_beats(self):
        codes = list(range(0x1000, 0x1000 + bm.BLOCKS))
        beats = bm.pack_beats(codes)
        self.assertEqual(len(beats), 120)
        self.assertEqual(beats[1], 0x1003 << 32 | 0x1002)
        self.assertEqual(bm.unpack_beats(beats), codes)

    def test_write_strobes(self):
        beats = bm.write_beats([0x11, None, None, 0x44, 0x55, 0x66])
        self.assertEqual(beats, [(0x11, 0x0F), (0x44 << 32, 0xF0), (0x66 << 32 | 0x55, 0xFF)])

    def test_strip_store(self):
        self.assertEqual(bm.strip_store_word(269, 239), 256 + 239)
        self.assertEqual(bm.strip_store_word(0, 5), 5)


class Sense(unittest.TestCase):

    def test_word(self):
        row = list(range(-3, bm.COLUMNS - 3))
        self.assertEqual(bm.sense_word(row, 0), 0xFFFE_FFFD)
        self.assertEqual(bm.sense_word(row, 7), (4 << 16) | 3)

    def test_collect(self):
        good = [(n & 0xFFFF, n == bm.SENSE_VALUES - 1) for n in range(bm.SENSE_VALUES)]
        self.assertEqual(bm.collect_strip(good)[5], 5)
        self.assertEqual(bm.collect_strip([(0xFFFF, False)] + good[1:])[0], -1)
        self.assertIsNone(bm.collect_strip(good[:100] + [(0, True)]))
        self.assertIsNone(bm.collect_strip(good[:-1] + [(0, False)]))


class Encoder(unittest.TestCase):

    def test_quantize_rounding(self):
        self.assertEqual(bm.quantize([24, -24, 23, -25, 0, 8], 0), [2, -1, 1, -2, 0, 1])
        self.assertEqual(bm.quantize([65520, -65520, 65520, -65520, 65520, -65520], 7), [32, -16, 15, -8, 7, -8])
        self.assertEqual(bm.quantize([65520] * 6, 0), [63, 15, 15, 7, 7, 7])

    def test_blend(self):
        self.assertEqual(bm.blend(0, 100, 300, 256), 300)
        self.assertEqual(bm.blend(0, 100, 300, 0), 100)
        self.assertEqual(bm.blend(0, 100, 300, 128), 200)
        self.assertEqual(bm.blend(0, 100, 99, 128), 99)
        self.assertEqual(bm.blend(0, 0, -32768, 256), -2048)
        self.assertEqual(bm.blend(3, 4000, 32767, 255), 4095)
        self.assertEqual(bm.blend(3, 5, -32768, 1), 0)

    def test_tie_to_lowest_setting(self):
        bases = [[0] * 4 for _ in range(4)]
        targets = [[130] * 4 for _ in range(4)]
        errors = [err for _, _, err in bm.candidates(3, bases, targets)]
        self.assertEqual(errors, [16 * 67 ** 2, 16 * 4 ** 2] + [16 * 2 ** 2] * 6)
        code, err = bm.encode_block(3, bases, targets)
        self.assertEqual(bm.unpack_code(code), (2, [33, 0, 0, 0, 0, 0]))
        self.assertEqual(err, 64)

    def test_zero_residual(self):
        bases = [[r * 4 + c for c in range(4)] for r in range(4)]
        self.assertEqual(bm.encode_block(0, bases, bases), (0, 0))

    def test_round_trip(self):
        # L3 = +-5 is odd and overflows its field when doubled, so no other setting is exact
        generator = random.Random(6)
        for q in range(8):
            for map_index, low, high in ((1, -300, 300), (4, 1500, 2500)):
                levels = [generator.randint(-1, 1) for _ in range(6)]
                levels[3] = generator.choice([-5, 5])
                code = bm.pack_code(q, levels)
                bases = [[generator.randint(low, high) for _ in range(4)] for _ in range(4)]
                targets = bm.decode_block(map_index, bases, code)
                residuals = bm.block_residuals(code)
                self.assertEqual(targets, [[bases[r][c] + residuals[r][c] for c in range(4)] for r in range(4)])
                self.assertEqual(bm.encode_block(map_index, bases, targets), (code, 0))

    def test_reencode_weights(self):
        generator = random.Random(7)
        bases = [[generator.randint(1500, 2500) for _ in range(4)] for _ in range(4)]
        old = bm.pack_code(1, [21, 9, -5, 1, 0, -1])
        sensed = [[generator.randint(0, 4095) for _ in range(4)] for _ in range(4)]
        self.assertEqual(bm.reencode_block(4, bases, old, sensed, 0), (old, 0))
        new, err = bm.reencode_block(4, bases, old, sensed, 256)
        self.assertEqual((new, err), bm.encode_block(4, bases, sensed))

    def test_error_bound(self):
        bases = [[-2048] * 4 for _ in range(4)]
        targets = [[2047] * 4 for _ in range(4)]
        for _, _, err in bm.candidates(0, bases, targets):
            self.assertLess(err, 1 << 28)
        self.assertEqual(bm.forward([[4095] * 4] * 4)[0][0], 65520)


class Strip(unittest.TestCase):

    def test_read_errors_unwritten(self):
        generator = random.Random(8)
        grids = ([generator.getrandbits(32) for _ in range(256)], [generator.getrandbits(32) for _ in range(256)])
        old = [generator.getrandbits(32) for _ in range(bm.BLOCKS)]
        sensed = [generator.randint(-2500, 2500) for _ in range(bm.SENSE_VALUES)]
        errors = bm.beat_errors_to_blocks({0, 119})
        self.assertEqual(errors, {0, 1, 238, 239})
        codes = bm.reencode_strip(grids, 2, 135, 200, old, sensed, errors)
        self.assertEqual([block for block, code in enumerate(codes) if code is None], [0, 1, 238, 239])
        bases = bm.block_bases(grids, 2, 135, 17)
        expected, _ = bm.reencode_block(2, bases, old[17], bm.strip_block(sensed, 17), 200)
        self.assertEqual(codes[17], expected)
        strobes = [strobe for _, strobe in bm.write_beats(codes)]
        self.assertEqual((strobes[0], strobes[1], strobes[119]), (0x00, 0xFF, 0x00))

    def test_strip_block(self):
        sensed = list(range(bm.SENSE_VALUES))
        self.assertEqual(bm.strip_block(sensed, 239), [[956 + 960 * r + c for c in range(4)] for r in range(4)])


def line_cycles(lengths, data=0x800800800):
    cycles = []
    for number, length in enumerate(lengths):
        for x in range(length):
            cycles.append((1, number == 0 and x == 0, x == 0, data))
    return cycles


class Stream(unittest.TestCase):

    def setUp(self):
        grid0 = [bm.pack_grid_word(25, 0, -25)] * 256
        grid1 = [bm.pack_grid_word(512, 512, 512)] * 256
        self.grids = (grid0, grid1)
        self.codes = bm.zero_codes()
        self.compensated = bm.pack_pixel(0x864, 0x800, 0x79C)

    def test_pass_through(self):
        cycles = line_cycles([5, 5])
        outputs, errors = bm.stream_drive(cycles, self.grids, self.codes, compensate_at_sof=False)
        self.assertEqual([out[3] for out in outputs], [0x800800800] * 10)
        self.assertEqual(errors, [])

    def test_compensated_with_bubbles(self):
        cycles = line_cycles([3])
        cycles.insert(1, (0, 0, 0, 0x123))
        outputs, errors = bm.stream_drive(cycles, self.grids, self.codes)
        self.assertEqual(outputs, [(1, True, True, self.compensated), (0, 0, 0, None),
                                   (1, False, False, self.compensated), (1, False, False, self.compensated)])
        self.assertEqual(errors, [])

    def test_short_line(self):
        outputs, errors = bm.stream_drive(line_cycles([960, 5, 960]), self.grids, self.codes)
        self.assertEqual(errors, [965])
        self.assertEqual(outputs[964][3], self.compensated)
        self.assertEqual(outputs[965][3], 0x800800800)
        self.assertEqual(outputs[-1][3], 0x800800800)

    def test_long_line(self):
        outputs, errors = bm.stream_drive(line_cycles([961]), self.grids, self.codes)
        self.assertEqual(errors, [960])
        self.assertEqual(outputs[959][3], self.compensated)
        self.assertEqual(outputs[960][3], 0x800800800)

    def test_early_sof(self):
        cycles = line_cycles([960, 960]) + line_cycles([4])
        outputs, errors = bm.stream_drive(cycles, self.grids, self.codes)
        self.assertEqual(errors, [1920])
        self.assertEqual(outputs[1921][3], 0x800800800)

    def test_sof_without_sol(self):
        cycles = line_cycles([960, 10])
        cycles[960] = (1, True, False, 0x800800800)
        _, errors = bm.stream_drive(cycles, self.grids, self.codes)
        self.assertEqual(errors, [960])

    def test_disable(self):
        outputs, _ = bm.stream_drive(line_cycles([8]), self.grids, self.codes, disable_at={4})
        self.assertEqual([out[3] == self.compensated for out in outputs], [True] * 4 + [False] * 4)

    def test_neutral_strip(self):
        outputs, _ = bm.stream_drive(line_cycles([4]), self.grids, self.codes, neutral={(0, 0, 0), (0, 2, 0)})
        self.assertEqual(outputs[0][3], bm.pack_pixel(0x800, 0x800, 0x800))

    def test_full_frames(self):
        lines = [960] * bm.ROWS
        cycles = line_cycles(lines) + line_cycles(lines[:2]) + [(1, False, True, 0x800800800)]
        outputs, errors = bm.stream_drive(cycles, self.grids, self.codes, compensate_at_sof=[True, False])
        frame = bm.ROWS * bm.COLUMNS
        self.assertEqual(errors, [])
        self.assertTrue(all(out[3] == self.compensated for out in outputs[:frame]))
        self.assertTrue(all(out[3] == 0x800800800 for out in outputs[frame:]))

    def test_sol_after_last_row(self):
        cycles = line_cycles([960] * (bm.ROWS + 1))
        _, errors = bm.stream_drive(cycles, self.grids, self.codes)
        self.assertEqual(errors, [bm.ROWS * bm.COLUMNS])


class Frame(unittest.TestCase):

    def test_neutral_strip(self):
        generator = random.Random(9)
        grids = ([generator.getrandbits(32) for _ in range(256)], [generator.getrandbits(32) for _ in range(256)])
        codes = bm.zero_codes()
        for m in range(bm.MAPS):
            codes[m][1] = [generator.getrandbits(32) for _ in range(bm.BLOCKS)]

        def gamma(x, y):
            return bm.pack_pixel(x, 4 * y, 4095 - x)

        rows = bm.frame_drive(grids, codes, gamma, neutral={(4, 1)}, rows=[5, 8])
        for x in (0, 1, 517, 959):
            values = bm.pixel_values(grids, codes, x, 5, neutral_maps={4})
            self.assertEqual(values[4], 2048)
            self.assertEqual(rows[5][x], bm.drive_pixel(gamma(x, 5), values))
            self.assertEqual(rows[8][x], bm.compensate_pixel(grids, codes, x, 8, gamma(x, 8)))


if __name__ == "__main__":
    unittest.main()
