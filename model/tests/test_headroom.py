import os
import unittest
from unittest import mock

import numpy as np

from model import comb, scenario, tables

CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")


def beats(frames=1):
    """Empty tone-to-bins beats: home bins, other bins, valid flags and four parts."""
    zeros = lambda: np.zeros((frames, comb.TONES), dtype=np.int64)
    return [zeros(), zeros(), zeros()] + [(zeros(), zeros()) for _ in range(4)]


class HeadroomTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.result = scenario.load(os.path.join(CASES, "headroom.scn")).run()

    def test_worst_case_passes_close_to_the_bounds(self):
        parts = sum(np.hypot(*self.result.parts[name]) for name in self.result.parts)
        self.assertGreater(parts.max(), 0.999 * comb.TONE_PARTS_SUM_MAX)
        self.assertGreater(np.hypot(*self.result.x).max(), 0.995 * comb.IFFT_NODE_LIMIT)

    def test_worst_case_exponents(self):
        # Full amplitude at the gamma limit needs e = 8, the second table sits on the e = 6 threshold
        self.assertTrue((self.result.exponent[30:695] == 8).all())
        self.assertTrue((self.result.exponent[695:] == 6).all())
        u = self.result.parts["home_u"][0][700]
        self.assertEqual(int(np.abs(u).sum()), comb.EXPONENT_THRESHOLD << 6)

    def test_bounds_chain(self):
        worst_phase = int(np.abs(tables.prototype()).reshape(comb.TAPS_PER_PHASE, comb.HOP).sum(axis=0).max())
        self.assertLessEqual(worst_phase, round(1.8136 * 65536))
        self.assertLess(worst_phase * comb.IFFT_NODE_LIMIT, comb.FILTER_ACC_LIMIT)
        self.assertLess(comb.FILTER_ACC_LIMIT >> (comb.Y_SHIFT - comb.EXPONENT_MAX), comb.Y_LIMIT)
        self.assertLess(comb.Y_LIMIT * 65535, comb.PRODUCT_LIMIT)
        self.assertLess(comb.FRAME_SUM_MAX, comb.EXPONENT_THRESHOLD << comb.EXPONENT_MAX)

    def test_overflowing_tone_raises(self):
        schedule = comb.Schedule([(0, comb.HostTable(en=np.ones(comb.TONES), a=np.full(comb.TONES, 70000),
                                                     b=np.zeros(comb.TONES)))])
        with self.assertRaises(comb.HeadroomError) as caught:
            comb.run(schedule, 2)
        self.assertEqual(caught.exception.node, "tone u")

    def test_overflowing_bins_raise(self):
        home, other, valid, home_u, home_v, other_u, other_v = beats()
        home[:] = 3
        home_u[0][:] = 2 * 65537
        with self.assertRaises(comb.HeadroomError) as caught:
            comb.assemble_bins(home, other, valid, home_u, home_v, other_u, other_v)
        self.assertEqual(caught.exception.node, "U")

    def test_frame_sum_beyond_the_tone_bound_raises(self):
        home, other, valid, home_u, home_v, other_u, other_v = beats()
        home[:] = np.arange(comb.TONES)
        home_u[0][:] = 65537
        home_u[1][:] = 65537
        home_v[0][:] = 15490
        with self.assertRaises(comb.HeadroomError) as caught:
            comb.assemble_bins(home, other, valid, home_u, home_v, other_u, other_v)
        self.assertEqual(caught.exception.node, "S")

    def test_exponent_beyond_eight_raises(self):
        with self.assertRaises(comb.HeadroomError) as caught:
            comb.frame_exponent([0, (comb.EXPONENT_THRESHOLD << 8) + 1])
        self.assertEqual(caught.exception.node, "e")

    def test_exponent_too_small_for_the_frame_raises(self):
        home, other, valid, home_u, home_v, other_u, other_v = beats()
        home[0, :4] = 7
        home_u[0][0, :4] = 40_000
        with mock.patch.object(comb, "frame_exponent", lambda frame_sum: np.zeros(np.shape(frame_sum), np.int64)):
            with self.assertRaises(comb.HeadroomError) as caught:
                comb.assemble_bins(home, other, valid, home_u, home_v, other_u, other_v)
        self.assertEqual(caught.exception.node, "Xs")

    def test_filter_rejects_exponent_out_of_range(self):
        x = np.zeros((2, comb.BINS), dtype=np.int64)
        with self.assertRaises(comb.HeadroomError) as caught:
            comb.polyphase(x, x, np.array([0, 9]))
        self.assertEqual(caught.exception.node, "e")

    def test_overflowing_fft_input_raises(self):
        re = np.zeros(comb.BINS, dtype=np.int64)
        re[::64] = 33_000
        im = np.zeros(comb.BINS, dtype=np.int64)
        with self.assertRaises(comb.HeadroomError) as caught:
            comb.inverse_fft(re, im)
        self.assertEqual(caught.exception.node, "IFFT stage 1 sum")

    def test_overflowing_filter_raises(self):
        # Full-scale inputs with the signs of the taps of output sample 11*128 + 64
        h = tables.prototype()
        x = np.zeros((12, comb.BINS), dtype=np.int64)
        for i in range(12):
            x[11 - i, (i * 128 + 64) % comb.BINS] = 131_071 * np.sign(h[i * 128 + 64])
        with self.assertRaises(comb.HeadroomError) as caught:
            comb.polyphase(x, np.zeros_like(x), np.zeros(12, dtype=np.int64))
        self.assertEqual(caught.exception.node, "filter accumulator")


if __name__ == "__main__":
    unittest.main()
