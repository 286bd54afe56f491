import os

os.environ.setdefault("OMP_NUM_THREADS", "4")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")

import tempfile
import unittest

import numpy as np

import make_vectors
import nlc_model
from test_lanes import reference_lanes


def read_words(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if lines[0] != make_vectors.HEADER:
        raise ValueError(f"{path} lacks the generated-file header")
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def case_path(name):
    return os.path.join(make_vectors.CASES, name)


class VectorFileTest(unittest.TestCase):
    def test_committed_files_match_the_model(self):
        with tempfile.TemporaryDirectory() as directory:
            make_vectors.write_all(directory)
            names = sorted(os.listdir(directory))
            self.assertEqual(len(names), 12)
            for name in names:
                with open(os.path.join(directory, name)) as fresh:
                    expected = fresh.read()
                with open(case_path(name)) as committed:
                    self.assertEqual(committed.read(), expected, f"{name} differs from a fresh run")

    def test_lane_files_read_back(self):
        for depth in (1, 2, 3):
            words = read_words(case_path(f"lane_depth{depth}.hex"))
            bank = dict(enumerate(read_words(case_path(f"bank_depth{depth}.hex"))))
            self.assertEqual(len(bank), 256)
            previous = [0, 0, 0, 0]
            profiles = set()
            for word in words:
                control = word >> 128
                profile = control & 0xFF
                bypass = control >> 8 & 1
                lanes = [word >> (32 * lane) & 0xFFFFFFFF for lane in range(4)]
                samples = [signed(lane >> 16, 12) for lane in lanes]
                results = [signed(lane, 14) for lane in lanes]
                coefficients = nlc_model.unpack_profile(bank, profile, depth)
                if bypass:
                    expected = [4 * sample for sample in samples]
                else:
                    expected = reference_lanes([samples], coefficients, depth, previous)[0].tolist()
                self.assertEqual(results, expected)
                previous = samples
                profiles.add((profile, bypass))
            self.assertGreaterEqual(len(profiles), 7)
            self.assertGreaterEqual(len(words), 300)

    def test_step_files_read_back(self):
        for depth in (1, 2, 3):
            count = nlc_model.term_count(depth)
            rows_per_profile = 4 * nlc_model.lane_rows(depth)
            words = read_words(case_path(f"step_depth{depth}.hex"))
            shift, profile, previous = words[0], words[1], words[2]
            start_rows = words[3:3 + rows_per_profile]
            end_rows = words[3 + rows_per_profile:3 + 2 * rows_per_profile]
            position = 3 + 2 * rows_per_profile
            accumulators = [signed(word, 46) for word in words[position:position + 4 * count]]
            self.assertEqual(len(words), position + 4 * count + 8 * depth)

            capture = read_words(case_path(f"capture_depth{depth}.hex"))
            self.assertEqual(len(capture), 1024)
            rows = [capture[256 * lane:256 * lane + 256] for lane in range(4)]
            dither, samples, results = nlc_model.unpack_capture(rows)

            addresses = nlc_model.profile_addresses(profile, depth)
            first = addresses[0][0]
            bank = {first + index: row for index, row in enumerate(start_rows)}
            coefficients = nlc_model.unpack_profile(bank, profile, depth)
            previous_samples = [signed(previous >> (12 * lane), 12) for lane in range(4)]
            np.testing.assert_array_equal(
                reference_lanes(samples, coefficients, depth, previous_samples), results)

            estimator = nlc_model.Estimator(depth)
            updated = estimator.step(dither, results, coefficients, shift, profile)
            bank = {first + index: row for index, row in enumerate(end_rows)}
            np.testing.assert_array_equal(updated, nlc_model.unpack_profile(bank, profile, depth))
            self.assertEqual(estimator.accumulators.reshape(-1).tolist(), accumulators)
            self.assertIn(-512, updated[2])
            self.assertIn(511, updated[2])

    def test_header_check_fails_on_edited_file(self):
        with tempfile.TemporaryDirectory() as directory:
            path = os.path.join(directory, "edited.hex")
            with open(path, "w") as handle:
                handle.write("0000\n")
            with self.assertRaises(ValueError):
                read_words(path)


if __name__ == "__main__":
    unittest.main()
