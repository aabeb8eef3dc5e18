import re
import sys
import unittest
from pathlib import Path
from random import Random
from unittest import mock

# no bytecode cache in the work tree
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import cnr_model as model
from cnr_model import Beat, CnrModel

# hand-worked cases assume the specified 20 candidates, whatever the package holds
OFFSETS = model.CANDIDATE_OFFSETS[:20]
MARGIN = model.LUMA_MARGIN


def flat(width, height, value):
    return [[value] * width for _ in range(height)]


def random_plane(rng, width, height):
    return [[rng.randrange(1024) for _ in range(width)] for _ in range(height)]


def filtered_centre(luma, cb, cr, x, y, shift, table):
    return model.filter_stripe(luma, cb, cr, shift, table, OFFSETS)[y][x]


def stripe_beats(luma, cb, cr):
    height, width = len(luma), len(luma[0])
    return [Beat(int((x, y) == (0, 0)), int(x == width - 1), model.pack_pixel(luma[y][x], cb[y][x], cr[y][x]))
            for y in range(height) for x in range(width)]


def config(*writes):
    return [Beat(model.TUSER_CONFIG, int(i == len(writes) - 1), address << 24 | data)
            for i, (address, data) in enumerate(writes)]


def geometry(width, height):
    return config((model.WIDTH_ADDRESS, width), (model.HEIGHT_ADDRESS, height))


def extend_by_copy(plane, margin):
    rows = [[row[0]] * margin + row + [row[-1]] * margin for row in plane]
    return [rows[0]] * margin + rows + [rows[-1]] * margin


class ArithmeticTest(unittest.TestCase):
    def test_patch_error(self):
        self.assertEqual(model.patch_error(0), 0)
        self.assertEqual(model.patch_error(1), 0)
        self.assertEqual(model.patch_error(-3), 2)
        self.assertEqual(model.patch_error(22), 121)
        self.assertEqual(model.patch_error(23), 127)
        self.assertEqual(model.patch_error(-23), 127)
        self.assertEqual(model.patch_error(1023), 127)

    def test_index_cap(self):
        self.assertEqual(model.weight_index(14, 0), 14)
        self.assertEqual(model.weight_index(15, 0), 15)
        self.assertEqual(model.weight_index(16, 0), 15)
        self.assertEqual(model.weight_index(47, 2), 11)
        self.assertEqual(model.weight_index(1143, 0), 15)
        self.assertEqual(model.weight_index(1143, 6), 15)
        self.assertEqual(model.weight_index(1143, 7), 8)
        self.assertEqual(model.weight_index(1143, 10), 1)
        self.assertEqual(model.weight_index(1143, 15), 0)

    def test_round_divide(self):
        self.assertEqual(model.round_divide(1, 2), 1)
        self.assertEqual(model.round_divide(3, 2), 2)
        self.assertEqual(model.round_divide(5, 4), 1)
        self.assertEqual(model.round_divide(7, 4), 2)
        self.assertEqual(model.round_divide(1023 * 1323, 1323), 1023)


class DistanceTest(unittest.TestCase):
    def test_flat_patch_with_one_sample_23_above(self):
        luma = flat(16, 16, 100)
        luma[6][8] = 123
        padded = model.replicate_edges(luma, MARGIN)
        self.assertEqual(model.candidate_distance(padded, 6 + MARGIN, 6 + MARGIN, 1, 0), 127)
        self.assertEqual(model.candidate_distance(padded, 6 + MARGIN, 6 + MARGIN, 2, 0), 127)
        self.assertEqual(model.candidate_distance(padded, 6 + MARGIN, 6 + MARGIN, 0, 1), 0)
        self.assertEqual(model.candidate_distance(padded, 6 + MARGIN, 6 + MARGIN, -1, 0), 0)

        # the same sample at the centre meets the candidate's patch twice
        self.assertEqual(model.candidate_distance(padded, 8 + MARGIN, 6 + MARGIN, 1, 0), 254)

    def test_distance_saturates_at_1143(self):
        luma = [[1023 * (x % 2) for x in range(16)] for _ in range(16)]
        padded = model.replicate_edges(luma, MARGIN)
        self.assertEqual(model.candidate_distance(padded, 6 + MARGIN, 6 + MARGIN, 1, 0), 1143)
        self.assertEqual(model.candidate_distance(padded, 6 + MARGIN, 6 + MARGIN, -1, 1), 1143)
        self.assertEqual(model.candidate_distance(padded, 6 + MARGIN, 6 + MARGIN, 2, 0), 0)

        # index 15 takes the weight at 1143 for shifts up to 6
        table = list(range(16))
        for shift, index in ((0, 15), (6, 15), (7, 8), (11, 0)):
            weights = model.candidate_weights(padded, 6 + MARGIN, 6 + MARGIN, shift, table, OFFSETS)
            self.assertEqual(weights[0], index)
            self.assertEqual(weights[1], 0)


class FilterTest(unittest.TestCase):
    def test_identity(self):
        rng = Random(1)
        planes = [random_plane(rng, 11, 9) for _ in range(3)]
        for shift in (0, 5, 15):
            rows = model.filter_stripe(*planes, shift, [0] * 16, OFFSETS)
            self.assertEqual([[pair[0] for pair in row] for row in rows], planes[1])
            self.assertEqual([[pair[1] for pair in row] for row in rows], planes[2])

    def test_hand_computed_centre(self):
        # six candidates reach the raised sample and get table[15] = 2, the other 14 get table[0] = 10
        luma = flat(16, 16, 100)
        luma[6][8] = 123
        cb = flat(16, 16, 400)
        cb[6][6] = 500
        for dx, dy in ((1, 0), (1, 1), (1, -1), (2, 0), (2, -1), (2, 1)):
            cb[6 + dy][6 + dx] = 800
        cr = flat(16, 16, 1023)
        table = [10] + [33] * 14 + [2]

        # W = 63 + 6 * 2 + 14 * 10 = 215, S = 63 * 500 + 12 * 800 + 140 * 400 = 97100, 451.6 rounds to 452
        self.assertEqual(filtered_centre(luma, cb, cr, 6, 6, 0, table), (452, 1023))

    def test_weight_sum_includes_centre(self):
        # W = 63 * 21 = 1323, S = 63 * 1023, 48.71 rounds to 49
        cb = flat(16, 16, 0)
        cb[6][6] = 1023
        cr = flat(16, 16, 1023)
        self.assertEqual(filtered_centre(flat(16, 16, 300), cb, cr, 6, 6, 4, [63] * 16), (49, 1023))

    def test_rounding_ties_go_up(self):
        # three candidates (2, -1), (2, 0), (2, 1) reach the raised sample and weigh 1, so W = 66
        luma = flat(16, 16, 200)
        luma[6][9] = 223
        cb = flat(16, 16, 900)
        cb[6][6] = 100
        cr = flat(16, 16, 900)
        cr[6][6] = 1000
        for dy in (-1, 0, 1):
            cb[6 + dy][8] = 45
            cr[6 + dy][8] = 21
        table = [0] * 15 + [1]

        # S = 6300 + 135 = 97.5 * 66 and S = 63000 + 63 = 955.5 * 66
        self.assertEqual(filtered_centre(luma, cb, cr, 6, 6, 0, table), (98, 956))

    def test_rounding_check_catches_round_down(self):
        with mock.patch.object(model, "round_divide", lambda numerator, denominator: numerator // denominator):
            with self.assertRaises(AssertionError):
                self.test_rounding_ties_go_up()

    def test_corners_replicate(self):
        # seven candidates clamp onto each corner besides the centre: S = 8 * 63 * 1000, W = 1323
        width, height = 12, 10
        for x, y in ((0, 0), (width - 1, 0), (0, height - 1), (width - 1, height - 1)):
            cb = flat(width, height, 0)
            cb[y][x] = 1000
            self.assertEqual(filtered_centre(flat(width, height, 0), cb, cb, x, y, 0, [63] * 16), (381, 381))

    def test_edges_replicate(self):
        # on an edge, away from corners, only the two axial candidates clamp onto the centre
        width, height = 12, 10
        for x, y in ((0, 5), (width - 1, 5), (5, 0), (5, height - 1)):
            cb = flat(width, height, 0)
            cb[y][x] = 1000
            self.assertEqual(filtered_centre(flat(width, height, 0), cb, cb, x, y, 0, [63] * 16), (143, 143))

    def test_clamp_matches_copied_border(self):
        rng = Random(2)
        for width, height in ((8, 8), (9, 11)):
            planes = [random_plane(rng, width, height) for _ in range(3)]
            planes[0] = [[value // 16 for value in row] for row in planes[0]]
            table = [rng.randrange(64) for _ in range(16)]
            small = model.filter_stripe(*planes, 2, table, OFFSETS)
            large = model.filter_stripe(*[extend_by_copy(plane, 3) for plane in planes], 2, table, OFFSETS)
            for y in range(height):
                for x in range(width):
                    self.assertEqual(small[y][x], large[y + 3][x + 3], (width, height, x, y))


class RegisterTest(unittest.TestCase):
    def test_reset_values(self):
        registers = model.RegisterFile()
        self.assertEqual(registers.snapshot(), model.Snapshot(1024, 8, 0, 0, (0,) * 16))

    def test_out_of_range(self):
        registers = model.RegisterFile()
        for data, width in ((5, 8), (0, 8), (8, 8), (1024, 1024), (1025, 1024), (0x7FF, 1024), (0xFFF80A, 10)):
            registers.write(model.WIDTH_ADDRESS, data)
            self.assertEqual(registers.width, width)
        for data, height in ((0, 8), (7, 8), (8, 8), (4095, 4095), (0xABC009, 9)):
            registers.write(model.HEIGHT_ADDRESS, data)
            self.assertEqual(registers.height, height)
        registers.write(model.LEVEL_ADDRESS, 0xFFFFFE)
        registers.write(model.SHIFT_ADDRESS + 2, 0xFFFFF3)
        self.assertEqual((registers.level, registers.shift[2]), (2, 3))

    def test_weight_packing(self):
        registers = model.RegisterFile()
        registers.write(model.WEIGHT_ADDRESS + 4 * 3 + 2, 63 << 18 | 5 << 12 | 1 << 6 | 62)
        self.assertEqual(registers.table[3][8:12], [62, 1, 5, 63])
        self.assertEqual(registers.table[3][:8] + registers.table[3][12:], [0] * 12)

    def test_unknown_addresses_ignored(self):
        registers = model.RegisterFile()
        before = registers.snapshot()
        for address in list(range(0x03, 0x08)) + list(range(0x0C, 0x10)) + list(range(0x20, 0x100)):
            registers.write(address, 0xFFFFFF)
        self.assertEqual(registers.snapshot(), before)
        self.assertEqual(registers.table, [[0] * 16] * 4)
        self.assertEqual(registers.shift, [0] * 4)


class StreamTest(unittest.TestCase):
    def setUp(self):
        self.rng = Random(3)
        self.planes = [random_plane(self.rng, 10, 8) for _ in range(3)]
        self.setting = geometry(10, 8) + config((model.SHIFT_ADDRESS, 6), (model.WEIGHT_ADDRESS, 0xFFFFFF),
                                                (model.WEIGHT_ADDRESS + 1, 0x3FFFF))

    def run_model(self, beats):
        return CnrModel(20).run(beats)

    def test_output_framing(self):
        outputs = self.run_model(self.setting + stripe_beats(*self.planes))
        self.assertEqual(len(outputs), 80)
        for n, (tuser, tlast, tdata) in enumerate(outputs):
            x, y = n % 10, n // 10
            self.assertEqual(tuser, int(n == 0))
            self.assertEqual(tlast, int(x == 9))
            self.assertEqual(tdata >> 30, 0)
            self.assertEqual(tdata & 0x3FF, self.planes[0][y][x])

    def test_framing_errors_flag_last_sample(self):
        clean = stripe_beats(*self.planes)
        missing_tlast = list(clean)
        missing_tlast[29] = missing_tlast[29]._replace(tlast=0)
        extra_first = list(clean)
        extra_first[79] = extra_first[79]._replace(tuser=1)
        for faulty in (missing_tlast, extra_first):
            outputs = self.run_model(self.setting + faulty + clean)
            flags = [tuser >> 1 for tuser, _, _ in outputs]
            self.assertEqual(flags, [0] * 79 + [1] + [0] * 80)
            self.assertEqual(outputs[:79], self.run_model(self.setting + clean)[:79])

    def test_stray_flags_next_stripe_only(self):
        clean = stripe_beats(*self.planes)
        stray = [Beat(0, 1, 0x12345), Beat(0, 0, 0)]
        outputs = self.run_model(self.setting + stray + clean + clean)
        flags = [tuser >> 1 for tuser, _, _ in outputs]
        self.assertEqual(flags, [0] * 79 + [1] + [0] * 80)

    def test_configuration_beat_with_first_flag(self):
        clean = stripe_beats(*self.planes)
        marked = [Beat(model.TUSER_CONFIG | model.TUSER_FIRST, 1, model.SHIFT_ADDRESS << 24 | 2)]
        outputs = self.run_model(self.setting + marked + clean[:35] + marked + clean[35:])
        expected = self.run_model(self.setting + config((model.SHIFT_ADDRESS, 2)) + clean)
        self.assertEqual(outputs, expected)

    def test_write_after_opening_waits_for_next_stripe(self):
        clean = stripe_beats(*self.planes)
        change = config((model.LEVEL_ADDRESS, 1), (model.WEIGHT_ADDRESS + 4, 0x555555), (model.WIDTH_ADDRESS, 9))
        outputs = self.run_model(self.setting + clean[:1] + change + clean[1:] + clean[:72])
        first = self.run_model(self.setting + clean)
        second = self.run_model(self.setting + change + clean[:72])
        self.assertEqual(outputs, first + second)
        self.assertNotEqual(first[:72], second)

    def test_input_ending_inside_stripe(self):
        with self.assertRaises(ValueError):
            self.run_model(self.setting + stripe_beats(*self.planes)[:-1])


class PackageTest(unittest.TestCase):
    def test_candidate_count(self):
        self.assertIn(model.read_num_candidates(), range(12, 25))

    def test_candidate_order_matches_package(self):
        text = model.PACKAGE_PATH.read_text()
        tables = []
        for name in ("table_dx", "table_dy"):
            match = re.search(name + r"\s*\[\s*\d+\s*\]\s*=\s*'\{([^}]*)\}", text)
            self.assertIsNotNone(match, name)
            tables.append([int(value) for value in match.group(1).split(",")])
        self.assertEqual(list(zip(*tables)), list(model.CANDIDATE_OFFSETS))


if __name__ == "__main__":
    unittest.main()
