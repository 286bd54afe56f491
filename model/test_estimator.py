import os

os.environ.setdefault("OMP_NUM_THREADS", "4")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")

import unittest

import numpy as np

import converter
import nlc_model

SINE = dict(amplitude=0.7, frequency=0.2113)
TWO_TONES = dict(amplitude=(0.35, 0.35), frequency=(0.1234, 0.3761))
DITHER = 0.25


def reference_step(dither, results, coefficients, shift, accumulators, depth):
    signs = [2 * int(bit) - 1 for row in dither for bit in row]
    values = [int(value) for row in results for value in row]
    low, high = -(1 << 45), (1 << 45) - 1

    sums = [[0] * depth for _ in range(4)]
    for j in range(4, 2048):
        for m in range(depth):
            sums[j % 4][m] += signs[j - m] * values[j]
    means = [[(sums[i][m] * 513 + 8192) >> 14 for m in range(depth)] for i in range(4)]

    cleaned = [max(-2048, min(2047, (16 * values[j] - signs[j] * means[j % 4][0] + 32) >> 6))
               for j in range(2048)]
    squares = [(x * x + 128) >> 8 for x in cleaned]
    cubes = [(squares[j] * cleaned[j] + 1024) >> 11 for j in range(2048)]

    accumulators = [list(map(int, lane)) for lane in accumulators]
    for j in range(4, 2048):
        lane = j % 4
        errors = [16 * signs[j - m] * values[j] - means[lane][m] for m in range(depth)]
        products = [0] * (3 * depth - 1)
        for m in range(depth):
            products[2 * m] = errors[m] * cubes[j - m]
            products[2 * m + 1] = errors[m] * squares[j - m]
        for m in range(1, depth):
            products[2 * depth + m - 1] = errors[0] * cubes[j - m]
        for k, product in enumerate(products):
            accumulators[lane][k] = max(low, min(high, accumulators[lane][k] + product))

    updated = []
    for lane in range(4):
        row = []
        for k in range(3 * depth - 1):
            value = accumulators[lane][k]
            step = value if shift == 0 else (value + (1 << (shift - 1))) >> shift
            row.append(max(-512, min(511, int(coefficients[lane][k]) - step)))
            accumulators[lane][k] = value - step * (1 << shift)
        updated.append(row)
    return updated, accumulators, sums, means


def distortion(depth):
    values = np.zeros((4, nlc_model.term_count(depth)))
    values[:, 0] = [0.004, -0.003, 0.0, 0.006]
    values[:, 1] = [-0.03, -0.025, -0.035, -0.02]
    if depth >= 2:
        values[:, 2] = 0.02
        values[:, 3] = 0.02
        values[:, 2 * depth] = 0.03
    if depth == 3:
        values[:, 4] = 0.01
        values[:, 5] = -0.015
        values[:, 7] = 0.015
    return values


def signal(depth):
    return TWO_TONES if depth == 3 else SINE


def decibels(powers):
    return converter.decibels(np.mean(powers))


class NominalGainEstimator(nlc_model.Estimator):
    """One dither gain for all lanes, as an estimator with a nominal gain would use."""

    def dither_gains(self, dither, results):
        sums, means = super().dither_gains(dither, results)
        means[:, 0] = nlc_model.rnd(int(means[:, 0].sum()), 2)
        return sums, means


class DroppingEstimator(nlc_model.Estimator):
    """Discards the remainder after every step."""

    def step(self, *arguments, **keywords):
        self.reset()
        return super().step(*arguments, **keywords)


class EstimatorArithmeticTest(unittest.TestCase):
    def check_against_reference(self, depth, seed, start, shift):
        random = np.random.default_rng(seed)
        count = nlc_model.term_count(depth)
        dither = random.integers(0, 2, size=(512, 4))
        results = random.integers(-8192, 8192, size=(512, 4))
        results[::9] = 8191
        results[4::11] = -8192
        coefficients = random.integers(-512, 512, size=(4, count))
        coefficients[0] = 511
        coefficients[1] = -512

        estimator = nlc_model.Estimator(depth)
        estimator.step(dither, np.zeros((512, 4), dtype=int), coefficients, 45, profile=1)
        estimator.accumulators = np.array(start, dtype=np.int64).reshape(4, count)
        updated = estimator.step(dither, results, coefficients, shift, profile=1)

        expected, accumulators, sums, means = reference_step(dither, results, coefficients, shift,
                                                             start, depth)
        np.testing.assert_array_equal(estimator.sums, sums)
        np.testing.assert_array_equal(estimator.means, means)
        np.testing.assert_array_equal(updated, expected)
        np.testing.assert_array_equal(estimator.accumulators, accumulators)
        return estimator

    def test_matches_scalar_reference(self):
        for depth in (1, 2, 3):
            count = nlc_model.term_count(depth)
            random = np.random.default_rng(depth)
            start = random.integers(-(1 << 40), 1 << 40, size=(4, count))
            for shift in (0, 1, 20, 33, 45):
                self.check_against_reference(depth, 10 * depth + shift, start, shift)

    def test_saturation_at_every_addition(self):
        for depth in (1, 2, 3):
            count = nlc_model.term_count(depth)
            start = np.full((4, count), (1 << 45) - 5)
            start[1::2] = -(1 << 45) + 5
            estimator = self.check_against_reference(depth, 100 + depth, start, 45)
            self.assertTrue(np.abs(estimator.accumulators).max() <= 1 << 45)

    def test_step_rounds_ties_up_and_keeps_remainder(self):
        coefficients, remainder = nlc_model.coefficient_step([0, 0, 0, 0],
                                                             [5632, -5632, 5631, 1023], 10)
        self.assertEqual(coefficients.tolist(), [-6, 5, -5, -1])
        self.assertEqual(remainder.tolist(), [-512, -512, 511, -1])

    def test_step_with_shift_zero_empties_accumulator(self):
        coefficients, remainder = nlc_model.coefficient_step([10, -10], [7, -700], 0)
        self.assertEqual(coefficients.tolist(), [3, 511])
        self.assertEqual(remainder.tolist(), [0, 0])

    def test_saturated_coefficient_still_takes_step_from_accumulator(self):
        coefficients, remainder = nlc_model.coefficient_step([511, -512], [-3 << 20, 3 << 20], 20)
        self.assertEqual(coefficients.tolist(), [511, -512])
        self.assertEqual(remainder.tolist(), [0, 0])

    def test_shift_out_of_range_is_rejected(self):
        with self.assertRaises(ValueError):
            nlc_model.coefficient_step([0], [0], 46)


class LinearConverterTest(unittest.TestCase):
    def test_coefficients_stay_at_zero(self):
        shift = 37
        for depth in (1, 2, 3):
            loop = converter.Loop(converter.Converter(depth=depth, dither=DITHER, seed=31,
                                                      **signal(depth)))
            loop.run([(shift, 30)])
            largest = int(np.abs(np.array(loop.history)).max())
            print(f"\nlinear converter, depth {depth}, shift {shift}: largest coefficient "
                  f"{largest} LSB over 30 blocks")
            self.assertLessEqual(largest, 1)


class ConvergenceTest(unittest.TestCase):
    schedules = {
        1: [(30, 600), (32, 1500), (34, 3000)],
        2: [(30, 1200), (32, 3000), (34, 6000)],
        3: [(30, 1200), (32, 3000)],
    }
    settled_blocks = {1: 2000, 2: 4000, 3: 2000}
    minimum_improvement = {1: 16.0, 2: 16.0, 3: 14.0}
    tolerance = 32

    def check_convergence(self, depth):
        settings = dict(depth=depth, distortion=distortion(depth), dither=DITHER, **signal(depth))
        inverse = converter.Converter(seed=1000 + depth, **settings).inverse_coefficients(100)
        loop = converter.Loop(converter.Converter(seed=depth, **settings))
        schedule = self.schedules[depth]
        loop.run(schedule)

        settled_blocks = self.settled_blocks[depth]
        settled = np.array(loop.history[-settled_blocks:]).mean(axis=0)
        deviation = settled - inverse
        scale = float((settled * inverse).sum() / (inverse * inverse).sum())
        relative = float(np.sqrt((deviation ** 2).mean() / (inverse ** 2).mean()))
        start = decibels(loop.powers[:10])
        end = decibels(loop.powers[-settled_blocks:])

        names = ", ".join(nlc_model.term_names(depth))
        print(f"\nconvergence, depth {depth}, schedule {schedule}")
        print(f"  distortion {start:.1f} dBFS in blocks 0 to 9, {end:.1f} dBFS in the last "
              f"{settled_blocks} blocks, {start - end:.1f} dB lower")
        position = 0
        for shift, count in schedule:
            position += count
            window = loop.powers[position - min(count, 500):position]
            print(f"  shift {shift}: {decibels(window):.1f} dBFS at block {position}")
        print(f"  terms: {names}")
        for lane in range(4):
            print(f"  lane {lane} inverse {np.round(inverse[lane]).astype(int).tolist()} "
                  f"settled {np.round(settled[lane]).astype(int).tolist()}")
        print(f"  largest deviation {np.abs(deviation).max():.1f} LSB, rms deviation "
              f"{100 * relative:.1f}% of rms inverse, scale {scale:.3f}")

        self.assertGreaterEqual(start - end, self.minimum_improvement[depth])
        self.assertLessEqual(np.abs(deviation).max(), self.tolerance)
        self.assertLess(relative, 0.15)
        self.assertLess(abs(scale - 1.0), 0.1)

    def test_depth_one(self):
        self.check_convergence(1)

    def test_depth_two(self):
        self.check_convergence(2)

    def test_depth_three(self):
        self.check_convergence(3)


class GainErrorTest(unittest.TestCase):
    def test_no_false_correction_from_lane_gain(self):
        shift = 34
        blocks = 1500
        dither = 0.125
        gain = [1.0, 1.0, 1.01, 1.0]
        amplitude = 2047 / 2048 / 1.01 - dither
        runs = {}
        for name, lane_gain, estimator in (("reference", None, None), ("gain", gain, None),
                                           ("nominal", gain, NominalGainEstimator(2))):
            source = converter.Converter(depth=2, gain=lane_gain, dither=dither,
                                         amplitude=amplitude, frequency=0.2113, seed=41)
            loop = converter.Loop(source, estimator=estimator).run([(shift, blocks)])
            runs[name] = np.array(loop.history)

        bound = 4
        difference = np.abs(runs["gain"] - runs["reference"]).max()
        nominal = np.abs(runs["nominal"] - runs["reference"]).max(axis=0)
        cube = np.abs(runs["gain"][:, 2, 1]).max()
        print(f"\nlane 2 gain 1.01, full-scale sine, shift {shift}, {blocks} blocks")
        print(f"  largest difference from the same run without gain error {difference} LSB")
        print(f"  largest lane 2 cube coefficient {cube} LSB")
        print(f"  with one dither gain for all lanes, largest difference {nominal.max()} LSB "
              f"(lane 2 cube {nominal[2, 1]} LSB)")
        self.assertLessEqual(difference, bound)
        self.assertGreater(nominal[2, 1], 3 * bound)


class RemainderCarryTest(unittest.TestCase):
    def test_correction_builds_up_below_one_step_per_block(self):
        shift = 36
        blocks = 400
        settings = dict(depth=2, distortion=distortion(2), dither=DITHER, **SINE)
        inverse = converter.Converter(seed=1002, **settings).inverse_coefficients(50)

        carried = converter.Loop(converter.Converter(seed=51, **settings))
        carried.run_block(shift)
        first_accumulators = carried.estimator.accumulators.copy()
        carried.run([(shift, blocks - 1)])
        dropped = converter.Loop(converter.Converter(seed=51, **settings),
                                 estimator=DroppingEstimator(2)).run([(shift, blocks)])

        moved = carried.coefficients[:, 1] * np.sign(inverse[:, 1])
        print(f"\nremainder carry, shift {shift}: largest accumulator after block 0 "
              f"2^{np.log2(np.abs(first_accumulators).max()):.1f}")
        print(f"  cube coefficients after {blocks} blocks {carried.coefficients[:, 1].tolist()}, "
              f"inverse {np.round(inverse[:, 1]).astype(int).tolist()}")
        print(f"  without carry {dropped.coefficients[:, 1].tolist()}")
        self.assertTrue(np.all(carried.history[0] == 0))
        self.assertLess(np.abs(first_accumulators).max(), 1 << (shift - 1))
        self.assertTrue(np.any(first_accumulators != 0))
        self.assertGreaterEqual(moved.min(), 4)
        self.assertTrue(np.all(np.array(dropped.history) == 0))

    def test_accumulators_clear_on_profile_change_and_reset(self):
        random = np.random.default_rng(61)
        blocks = [(random.integers(0, 2, size=(512, 4)),
                   random.integers(-8192, 8192, size=(512, 4))) for _ in range(3)]
        coefficients = np.zeros((4, 5), dtype=int)
        shift = 45

        def fresh(block):
            estimator = nlc_model.Estimator(2)
            estimator.step(*block, coefficients, shift, profile=9)
            return estimator.accumulators

        estimator = nlc_model.Estimator(2)
        estimator.step(*blocks[0], coefficients, shift, profile=4)
        np.testing.assert_array_equal(estimator.accumulators, fresh(blocks[0]))
        estimator.step(*blocks[1], coefficients, shift, profile=4)
        np.testing.assert_array_equal(estimator.accumulators,
                                      fresh(blocks[0]) + fresh(blocks[1]))
        estimator.step(*blocks[2], coefficients, shift, profile=5)
        np.testing.assert_array_equal(estimator.accumulators, fresh(blocks[2]))
        estimator.step(*blocks[0], coefficients, shift, profile=4)
        np.testing.assert_array_equal(estimator.accumulators, fresh(blocks[0]))
        estimator.reset()
        np.testing.assert_array_equal(estimator.accumulators, np.zeros((4, 5)))
        estimator.step(*blocks[1], coefficients, shift, profile=4)
        np.testing.assert_array_equal(estimator.accumulators, fresh(blocks[1]))


if __name__ == "__main__":
    unittest.main()
