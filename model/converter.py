import numpy as np

import nlc_model

FULL_SCALE = 2048


class Converter:
    """Four interleaved sub-converters with a memory polynomial in the input.

    distortion[i][k] weights term k of the normalized input v in lane i's output, with the
    lane's term layout, so -2^12 distortion is the first-order correction.
    """

    def __init__(self, depth=2, gain=None, distortion=None, dither=0.125, amplitude=0.8,
                 frequency=0.2113, seed=1):
        """amplitude and frequency may be sequences, one entry per tone."""
        self.depth = depth
        self.terms = nlc_model.term_count(depth)
        self.gain = np.ones(nlc_model.LANES) if gain is None else np.asarray(gain, dtype=float)
        self.distortion = np.zeros((nlc_model.LANES, self.terms)) if distortion is None \
            else np.asarray(distortion, dtype=float).reshape(nlc_model.LANES, self.terms)
        self.dither = dither
        self.amplitude = np.atleast_1d(np.asarray(amplitude, dtype=float))
        self.frequency = np.atleast_1d(np.asarray(frequency, dtype=float))
        self.random = np.random.default_rng(seed)
        self.cycles = None

    def input_terms(self, v):
        """Terms [K][n] of v[depth - 1:] in the lane's layout."""
        count = len(v) - (self.depth - 1)
        current = v[self.depth - 1:]
        result = np.empty((self.terms, count))
        for m in range(self.depth):
            delayed = v[self.depth - 1 - m:self.depth - 1 - m + count]
            result[2 * m] = delayed * delayed
            result[2 * m + 1] = result[2 * m] * delayed
        for m in range(1, self.depth):
            delayed = v[self.depth - 1 - m:self.depth - 1 - m + count]
            result[2 * self.depth + m - 1] = current * delayed
        return result

    def block(self, cycles):
        """Input, dither bits and samples [cycles + 1][4]; row 0 is the cycle before the block."""
        count = nlc_model.LANES * (cycles + 1)
        history = self.depth - 1
        if self.cycles != cycles:
            self.cycles = cycles
            angle = 2.0 * np.pi * np.outer(self.frequency, np.arange(-history, count))
            self.sine = self.amplitude[:, None] * np.sin(angle)
            self.cosine = self.amplitude[:, None] * np.cos(angle)
        phase = self.random.uniform(0.0, 2.0 * np.pi, size=len(self.frequency))
        signal = np.cos(phase) @ self.sine + np.sin(phase) @ self.cosine
        dither = self.random.integers(0, 2, size=count + history)
        v = signal + (2 * dither - 1) * self.dither

        shape = (cycles + 1, nlc_model.LANES)
        distortion = (self.input_terms(v).reshape(self.terms, -1, nlc_model.LANES)
                      * self.distortion.T[:, None, :]).sum(axis=0)
        output = self.gain * v[history:].reshape(shape) + distortion
        samples = np.clip(np.floor(FULL_SCALE * output + 0.5), -FULL_SCALE, FULL_SCALE - 1)
        return v[history:].reshape(shape), dither[history:].reshape(shape), samples.astype(np.int64)

    def distortion_power(self, v, results):
        """Mean square of y - 2^13 g v in result LSBs."""
        error = results - 4 * FULL_SCALE * self.gain * v
        return float(np.mean(error * error))

    def inverse_coefficients(self, blocks=100):
        """Least-squares memory-polynomial inverse [4][K] in coefficient LSBs."""
        rows = []
        targets = []
        for _ in range(blocks):
            v, _, samples = self.block(nlc_model.CAPTURE_CYCLES)
            x = samples.reshape(-1) / FULL_SCALE
            history = nlc_model.LANES - (self.depth - 1)
            rows.append(self.input_terms(x[history:]).reshape(self.terms, -1, nlc_model.LANES))
            targets.append(self.gain * v[1:] - samples[1:] / FULL_SCALE)
        rows = np.concatenate(rows, axis=1)
        targets = np.concatenate(targets)
        inverse = np.empty((nlc_model.LANES, self.terms))
        for lane in range(nlc_model.LANES):
            inverse[lane] = np.linalg.lstsq(rows[:, :, lane].T, targets[:, lane], rcond=None)[0]
        return inverse * 2 ** 12


def full_scale_power():
    return (4 * FULL_SCALE) ** 2 / 2.0


def decibels(power):
    return 10.0 * np.log10(power / full_scale_power())


class Loop:
    """Lanes, capture and estimator in a loop over blocks of one profile."""

    def __init__(self, converter, coefficients=None, profile=0, estimator=None):
        self.converter = converter
        self.depth = converter.depth
        self.profile = profile
        self.coefficients = np.zeros((nlc_model.LANES, converter.terms), dtype=np.int64) \
            if coefficients is None else np.asarray(coefficients, dtype=np.int64)
        self.estimator = nlc_model.Estimator(self.depth) if estimator is None else estimator
        self.powers = []
        self.history = []

    def run_block(self, shift):
        v, dither, samples = self.converter.block(nlc_model.CAPTURE_CYCLES)
        results = nlc_model.run_lanes(samples[1:], self.coefficients, previous=samples[0],
                                      depth=self.depth)
        self.powers.append(self.converter.distortion_power(v[1:], results))
        self.coefficients = self.estimator.step(dither[1:], results, self.coefficients, shift,
                                                self.profile)
        self.history.append(self.coefficients)

    def run(self, schedule):
        """Blocks at each (shift, count) of the schedule in turn."""
        for shift, count in schedule:
            for _ in range(count):
                self.run_block(shift)
        return self
