import unittest

import numpy as np

from model import comb

EXPONENTS = np.arange(comb.EXPONENT_MIN, comb.EXPONENT_MAX + 1)


def threshold(e):
    return comb.EXPONENT_THRESHOLD * 2.0 ** e


class RoundShiftTest(unittest.TestCase):
    def test_rounds_half_up_and_shifts_left_exactly(self):
        values = np.array([3, -3, 5, -5, 6, -6, 1, -1, 131071, -131072])
        self.assertEqual(list(comb.round_shift(values, 1)), [2, -1, 3, -2, 3, -3, 1, 0, 65536, -65536])
        self.assertEqual(list(comb.round_shift(values, 2)), [1, -1, 1, -1, 2, -1, 0, 0, 32768, -32768])
        self.assertEqual(list(comb.round_shift(values, 0)), list(values))
        self.assertEqual(list(comb.round_shift(values, -3)), list(values * 8))

    def test_shift_per_row(self):
        values = np.array([[100, -100], [100, -100], [100, -100]])
        shifted = comb.round_shift(values, np.array([[3], [0], [-2]]))
        self.assertEqual(shifted.tolist(), [[13, -12], [100, -100], [400, -400]])


class FrameExponentTest(unittest.TestCase):
    def test_thresholds_are_whole_numbers(self):
        for e in EXPONENTS:
            self.assertEqual(threshold(e), int(threshold(e)), e)

    def test_sum_on_the_threshold_keeps_e_and_one_more_takes_the_next(self):
        on = np.array([int(threshold(e)) for e in EXPONENTS])
        self.assertEqual(comb.frame_exponent(on).tolist(), EXPONENTS.tolist())
        self.assertEqual(comb.frame_exponent(on[:-1] + 1).tolist(), EXPONENTS[1:].tolist())
        self.assertEqual(comb.frame_exponent([0, 1, 508, 509]).tolist(), [-8, -8, -8, -7])


class BinExponentTest(unittest.TestCase):
    """S spread over tones and both accumulators, at and one above a threshold."""

    def frame(self, total):
        home = np.arange(comb.TONES).reshape(1, -1)
        other = (home + 1) % comb.BINS
        valid = np.ones_like(home)
        per_tone, rest = divmod(total, comb.TONES)
        share = np.full(comb.TONES, per_tone)
        share[:rest] += 1
        quarter = share // 4
        parts = [quarter, -quarter, quarter, share - 3 * quarter]
        home_u = (parts[0].reshape(1, -1), parts[1].reshape(1, -1))
        home_v = (np.zeros_like(home), np.zeros_like(home))
        other_u = (np.zeros_like(home), np.zeros_like(home))
        other_v = (parts[2].reshape(1, -1), parts[3].reshape(1, -1))
        return home, other, valid, home_u, home_v, other_u, other_v

    def test_exponent_and_scaling_at_thresholds(self):
        for e in (-8, -3, 0, 1, 6, 7):
            for extra in (0, 1):
                with self.subTest(e=e, extra=extra):
                    total = int(threshold(e)) + extra
                    beats = self.frame(total)
                    xs_re, xs_im, exponent = comb.assemble_bins(*beats)
                    expected = e + extra
                    self.assertEqual(int(exponent[0]), expected)

                    # Xs is X shifted by e with rounding half up
                    unshifted = self.unshifted(beats)
                    np.testing.assert_array_equal(xs_re[0], comb.round_shift(unshifted[0], expected))
                    np.testing.assert_array_equal(xs_im[0], comb.round_shift(unshifted[1], expected))

    def test_other_bin_counts_only_when_valid(self):
        # Without its other-bin parts the frame sum is exactly the threshold of e = 1
        beats = self.frame(int(threshold(2)))
        reference = comb.assemble_bins(*beats)
        beats[2][:] = 0
        cleared = [(np.zeros_like(re), np.zeros_like(im)) for re, im in beats[5:]]
        trimmed = comb.assemble_bins(*beats[:5], *cleared)
        junk = comb.assemble_bins(*beats)
        self.assertEqual((int(reference[2][0]), int(trimmed[2][0])), (2, 1))
        for ours, expected in zip(junk, trimmed):
            np.testing.assert_array_equal(ours, expected)

    @staticmethod
    def unshifted(beats):
        home, other, valid, home_u, home_v, other_u, other_v = beats
        u_re = np.zeros(comb.BINS, dtype=np.int64)
        u_im = np.zeros(comb.BINS, dtype=np.int64)
        v_re = np.zeros(comb.BINS, dtype=np.int64)
        v_im = np.zeros(comb.BINS, dtype=np.int64)
        for tone in range(comb.TONES):
            u_re[home[0, tone]] += home_u[0][0, tone]
            u_im[home[0, tone]] += home_u[1][0, tone]
            v_re[home[0, tone]] += home_v[0][0, tone]
            v_im[home[0, tone]] += home_v[1][0, tone]
            if valid[0, tone]:
                u_re[other[0, tone]] += other_u[0][0, tone]
                u_im[other[0, tone]] += other_u[1][0, tone]
                v_re[other[0, tone]] += other_v[0][0, tone]
                v_im[other[0, tone]] += other_v[1][0, tone]
        mirror = (comb.BINS - np.arange(comb.BINS)) % comb.BINS
        return u_re + v_re[mirror], u_im - v_im[mirror]


if __name__ == "__main__":
    unittest.main()
