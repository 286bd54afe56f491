import os

os.environ.setdefault("OMP_NUM_THREADS", "4")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")

import unittest

import numpy as np

import nlc_model


def reference_lanes(samples, coefficients, depth, previous=(0, 0, 0, 0)):
    def square(x):
        return (x * x + 128) >> 8

    def cube(x):
        return (square(x) * x + 1024) >> 11

    series = [int(x) for x in previous] + [int(x) for row in samples for x in row]
    count = nlc_model.term_count(depth)
    results = []
    for j in range(4, len(series)):
        x = series[j]
        terms = [0] * count
        for m in range(depth):
            terms[2 * m] = square(series[j - m])
            terms[2 * m + 1] = cube(series[j - m])
        for m in range(1, depth):
            terms[2 * depth + m - 1] = (x * series[j - m] + 128) >> 8
        total = 4 * x + sum((term * int(c) + 4096) >> 13
                            for term, c in zip(terms, coefficients[j % 4]))
        results.append(max(-8192, min(8191, total)))
    return np.array(results).reshape(-1, 4)


def uniform_coefficients(depth, value):
    return np.full((4, nlc_model.term_count(depth)), value)


class RoundingTest(unittest.TestCase):
    def test_ties_go_up(self):
        self.assertEqual(nlc_model.rnd(128, 8), 1)
        self.assertEqual(nlc_model.rnd(-128, 8), 0)
        self.assertEqual(nlc_model.rnd(384, 8), 2)
        self.assertEqual(nlc_model.rnd(-384, 8), -1)
        self.assertEqual(nlc_model.rnd(127, 8), 0)
        self.assertEqual(nlc_model.rnd(-129, 8), -1)
        self.assertEqual(nlc_model.rnd(np.array([4096, -4096]), 13).tolist(), [1, 0])

    def test_saturation(self):
        self.assertEqual(nlc_model.sat(8192, 14), 8191)
        self.assertEqual(nlc_model.sat(-8193, 14), -8192)
        self.assertEqual(nlc_model.sat(-512, 10), -512)
        self.assertEqual(nlc_model.sat(np.array([600, -600]), 10).tolist(), [511, -512])


class LaneArithmeticTest(unittest.TestCase):
    def test_matches_scalar_reference(self):
        random = np.random.default_rng(7)
        for depth in (1, 2, 3):
            count = nlc_model.term_count(depth)
            samples = random.integers(-2048, 2048, size=(300, 4))
            samples[::17] = 2047
            samples[5::19] = -2048
            coefficients = random.integers(-512, 512, size=(4, count))
            coefficients[1] = 511
            coefficients[2] = -512
            previous = random.integers(-2048, 2048, size=4)
            expected = reference_lanes(samples, coefficients, depth, previous)
            actual = nlc_model.run_lanes(samples, coefficients, previous=previous, depth=depth)
            np.testing.assert_array_equal(actual, expected, err_msg=f"depth {depth}")

    def test_bypass_gives_four_times_sample(self):
        samples = np.array([[-2048, 2047, 0, -1], [1, 1000, -1000, 5]])
        for depth in (1, 2, 3):
            results = nlc_model.run_lanes(samples, uniform_coefficients(depth, 511), bypass=True,
                                          depth=depth)
            np.testing.assert_array_equal(results, 4 * samples)
        self.assertEqual(results[0].tolist(), [-8192, 8188, 0, -4])

    def test_zero_coefficients_give_four_times_sample(self):
        samples = np.array([[-2048, 2047, 0, -1], [1, 1000, -1000, 5]])
        results = nlc_model.run_lanes(samples, uniform_coefficients(2, 0))
        np.testing.assert_array_equal(results, 4 * samples)

    def test_full_scale_positive_saturates(self):
        terms = nlc_model.terms([2047] * 6, 2, 4)[:, 0]
        self.assertEqual(terms.tolist(), [16368, 16360, 16368, 16360, 16368])
        results = nlc_model.run_lanes([[2047] * 4], uniform_coefficients(2, 511),
                                      previous=[2047] * 4)
        self.assertEqual(results.tolist(), [[8191] * 4])

        # 8188 + 1021 from the square alone, well beyond full scale
        coefficients = np.zeros((4, 5), dtype=int)
        coefficients[:, 0] = 511
        results = nlc_model.run_lanes([[2047] * 4], coefficients, previous=[2047] * 4)
        self.assertEqual(results.tolist(), [[8191] * 4])

    def test_full_scale_negative_saturates(self):
        terms = nlc_model.terms([-2048] * 6, 2, 4)[:, 0]
        self.assertEqual(terms.tolist(), [16384, -16384, 16384, -16384, 16384])
        coefficients = np.tile([-512, 511, -512, 511, -512], (4, 1))
        results = nlc_model.run_lanes([[-2048] * 4], coefficients, previous=[-2048] * 4)
        self.assertEqual(results.tolist(), [[-8192] * 4])

    def test_full_scale_negative_without_saturation(self):
        # -8192 - 1024 + 1024 stays in range
        coefficients = np.zeros((4, 5), dtype=int)
        coefficients[:, 0] = -512
        coefficients[:, 1] = -512
        results = nlc_model.run_lanes([[-2048] * 4], coefficients, previous=[-2048] * 4)
        self.assertEqual(results.tolist(), [[-8192] * 4])
        coefficients[:, 0] = 0
        results = nlc_model.run_lanes([[-2048] * 4], coefficients, previous=[-2048] * 4)
        self.assertEqual(results.tolist(), [[-7168] * 4])

    def test_weighted_term_tie_goes_up(self):
        # square of 64 is exactly 16, and 16 * 256 is half of 2^13
        coefficients = np.zeros((4, 5), dtype=int)
        coefficients[:, 0] = [256, -256, 0, 0]
        results = nlc_model.run_lanes([[64, 64, 64, 64]], coefficients, previous=[0, 0, 0, 0])
        self.assertEqual(results.tolist(), [[257, 256, 256, 256]])

    def test_cross_product_tie_goes_up(self):
        # 128 * 1 and -128 * 1 are half of 2^8, giving cross terms 1 and 0
        terms = nlc_model.terms([1, 128, 1, -128, 1], 2, 1)
        self.assertEqual(terms[4].tolist(), [1, 1, 0, 0])
        self.assertEqual(terms[0].tolist(), [64, 0, 64, 0])

    def test_lane_zero_takes_lane_three_of_previous_cycle(self):
        coefficients = np.zeros((4, 5), dtype=int)
        coefficients[0, 4] = 511
        samples = [[1024, 0, 0, 0]]
        with_predecessor = nlc_model.run_lanes(samples, coefficients, previous=[0, 0, 0, 1024])
        without = nlc_model.run_lanes(samples, coefficients)
        # cross term 4096 times 511 over 2^13 is 255.5, rounded up
        self.assertEqual(with_predecessor[0, 0], 4 * 1024 + 256)
        self.assertEqual(without[0, 0], 4 * 1024)

    def test_blocks_chain_through_previous_cycle(self):
        random = np.random.default_rng(3)
        for depth in (2, 3):
            samples = random.integers(-2048, 2048, size=(40, 4))
            coefficients = random.integers(-512, 512, size=(4, nlc_model.term_count(depth)))
            whole = nlc_model.run_lanes(samples, coefficients, depth=depth)
            first = nlc_model.run_lanes(samples[:17], coefficients, depth=depth)
            second = nlc_model.run_lanes(samples[17:], coefficients, previous=samples[16],
                                         depth=depth)
            np.testing.assert_array_equal(whole, np.vstack([first, second]))

    def test_term_and_weight_ranges(self):
        every_sample = np.arange(-2048, 2048)
        squares = nlc_model.square(every_sample)
        cubes = nlc_model.cube(every_sample)
        self.assertEqual((squares.min(), squares.max()), (0, 16384))
        self.assertEqual((cubes.min(), cubes.max()), (-16384, 16360))
        crosses = nlc_model.rnd(np.outer(every_sample[::7], every_sample), 8)
        self.assertGreaterEqual(crosses.min(), -16384)
        self.assertLessEqual(crosses.max(), 16384)
        weights = nlc_model.rnd(np.array([16384, -16384]) * np.array([[-512], [511]]), 13)
        self.assertLessEqual(np.abs(weights).max(), 1024)

    def test_out_of_range_inputs_are_rejected(self):
        with self.assertRaises(ValueError):
            nlc_model.run_lanes([[2048, 0, 0, 0]], uniform_coefficients(2, 0))
        with self.assertRaises(ValueError):
            nlc_model.run_lanes([[0, 0, 0, 0]], uniform_coefficients(2, 512))
        with self.assertRaises(ValueError):
            nlc_model.term_count(4)


class BankTest(unittest.TestCase):
    def test_row_layout(self):
        rows = nlc_model.pack_lane([-1, 0, 1, -512, 511], 2)
        self.assertEqual(rows, [0x3FF | 1 << 20 | 0x200 << 30 | 0x1FF << 40])
        rows = nlc_model.pack_lane([0, 0, 0, 0, 0, 0, -1, 5], 3)
        self.assertEqual(rows, [0, 0x3FF | 5 << 10])
        rows = nlc_model.pack_lane([0, 0, 0, 0, 0, 1, 0, 0], 3)
        self.assertEqual(rows, [1 << 50, 0])

    def test_profile_addresses(self):
        self.assertEqual(nlc_model.profile_addresses(5, 2), [[20], [21], [22], [23]])
        self.assertEqual(nlc_model.profile_addresses(63, 1), [[252], [253], [254], [255]])
        self.assertEqual(nlc_model.profile_addresses(3, 3),
                         [[24, 25], [26, 27], [28, 29], [30, 31]])
        self.assertEqual(nlc_model.profile_count(3), 32)
        with self.assertRaises(ValueError):
            nlc_model.profile_addresses(32, 3)
        with self.assertRaises(ValueError):
            nlc_model.profile_addresses(64, 2)

    def test_round_trip(self):
        random = np.random.default_rng(5)
        for depth in (1, 2, 3):
            coefficients = random.integers(-512, 512, size=(4, nlc_model.term_count(depth)))
            profile = nlc_model.profile_count(depth) - 1
            bank = nlc_model.pack_profile(profile, coefficients, depth)
            self.assertEqual(len(bank), 4 * nlc_model.lane_rows(depth))
            self.assertTrue(all(0 <= row < 1 << 64 for row in bank.values()))
            np.testing.assert_array_equal(nlc_model.unpack_profile(bank, profile, depth),
                                          coefficients)

    def test_unused_bits_are_ignored(self):
        row = nlc_model.pack_lane([3, -3, 7, -7, 100], 2)[0] | 0xABCD << 50
        self.assertEqual(nlc_model.unpack_lane([row], 2), [3, -3, 7, -7, 100])


class CaptureTest(unittest.TestCase):
    def test_row_layout(self):
        dither = np.zeros((512, 4), dtype=int)
        samples = np.zeros((512, 4), dtype=int)
        results = np.zeros((512, 4), dtype=int)
        dither[0, 1] = 1
        samples[0, 1] = -1
        results[0, 1] = -8192
        samples[1, 1] = 2047
        results[1, 1] = 8191
        dither[511, 3] = 1
        rows = nlc_model.pack_capture(dither, samples, results)
        self.assertEqual(rows[1][0], 1 << 26 | 0xFFF << 14 | 0x2000 | 0x7FF << 41 | 0x1FFF << 27)
        self.assertEqual(rows[3][255], 1 << 53)
        self.assertEqual(rows[0][0], 0)

    def test_round_trip(self):
        random = np.random.default_rng(9)
        dither = random.integers(0, 2, size=(512, 4))
        samples = random.integers(-2048, 2048, size=(512, 4))
        results = random.integers(-8192, 8192, size=(512, 4))
        rows = nlc_model.pack_capture(dither, samples, results)
        self.assertTrue(all(row >> 54 == 0 for lane in rows for row in lane))
        for expected, actual in zip((dither, samples, results), nlc_model.unpack_capture(rows)):
            np.testing.assert_array_equal(actual, expected)


if __name__ == "__main__":
    unittest.main()
