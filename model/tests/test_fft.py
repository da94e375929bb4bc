import unittest

import numpy as np

from model import comb


class InverseFftTest(unittest.TestCase):
    def test_matches_numpy_within_rounding_bound(self):
        rng = np.random.default_rng(3)
        for _ in range(20):
            magnitude = rng.uniform(0, 1, comb.BINS) ** 3
            magnitude *= 103_000 / magnitude.sum()
            values = magnitude * np.exp(2j * np.pi * rng.uniform(0, 1, comb.BINS))
            re = np.round(values.real).astype(np.int64)
            im = np.round(values.imag).astype(np.int64)
            x_re, x_im = comb.inverse_fft(re, im)
            reference = np.fft.ifft(re + 1j * im) * comb.BINS

            # Rounding of three rotation stages plus the twiddle quantization
            bound = 70 + 3.3e-5 * np.abs(re + 1j * im).sum()
            error = np.abs(x_re[0] + 1j * x_im[0] - reference).max()
            self.assertLess(error, bound)

    def test_rotations_by_zero_and_quarter_turn_are_exact(self):
        re = np.array([5, -7, 131071, -131072], dtype=np.int64)
        im = np.array([-3, 9, -131072, 131071], dtype=np.int64)
        self.assertEqual([list(w) for w in comb.rotate(re, im, 0)], [list(re), list(im)])
        self.assertEqual([list(w) for w in comb.rotate(re, im, 64)], [list(-im), list(re)])

    def test_single_bin_gives_its_exponential(self):
        re = np.zeros(comb.BINS, dtype=np.int64)
        im = np.zeros(comb.BINS, dtype=np.int64)
        re[37] = 50_000
        x_re, x_im = comb.inverse_fft(re, im)
        d = np.arange(comb.BINS)
        expected = 50_000 * np.exp(2j * np.pi * 37 * d / comb.BINS)
        self.assertLess(np.abs(x_re[0] + 1j * x_im[0] - expected).max(), 3)


if __name__ == "__main__":
    unittest.main()
