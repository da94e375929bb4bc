import unittest

import numpy as np

from model import comb


class SineLookupTest(unittest.TestCase):
    def setUp(self):
        rng = np.random.default_rng(7)
        edges = np.array([0, 1, (1 << 19) - 1, 1 << 19, (1 << 30) - 1, 1 << 30, 1 << 31,
                          3 << 30, (1 << 32) - 1], dtype=np.int64)
        self.theta = np.concatenate([edges, rng.integers(0, 1 << 32, 400_000, dtype=np.int64),
                                     np.arange(0, 1 << 32, 1 << 14, dtype=np.int64)])
        self.cosine, self.sine = comb.sine_lookup(self.theta)
        self.angle = 2 * np.pi * self.theta / 2.0 ** 32

    def test_within_one_lsb_plus_interpolation(self):
        # Table rounding and the rounding of the interpolation product add up to
        # 1 LSB, and the second-order interpolation error adds at most 0.01
        bound = 1.01
        self.assertLessEqual(np.abs(self.cosine - 131072 * np.cos(self.angle)).max(), bound)
        self.assertLessEqual(np.abs(self.sine - 131072 * np.sin(self.angle)).max(), bound)

    def test_phase_error_below_a_millidegree(self):
        measured = np.arctan2(self.sine, self.cosine)
        error = np.angle(np.exp(1j * (measured - self.angle)))
        self.assertLess(np.degrees(np.abs(error)).max(), 0.001)


if __name__ == "__main__":
    unittest.main()
