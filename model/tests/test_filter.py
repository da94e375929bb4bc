import unittest

import numpy as np

from model import comb, scenario, tables

H = tables.prototype().astype(np.int64)
HISTORY = comb.TAPS_PER_PHASE - 1


def reference(x_re, x_im, exponent):
    """Exact filter sum of x * 2^e, in y units, and the bound on the model's rounding."""
    frames = x_re.shape[0]
    padded = [np.vstack([np.zeros((HISTORY, comb.BINS), dtype=np.int64), x]) for x in (x_re, x_im)]
    padded_exponent = np.concatenate([np.full(HISTORY, comb.EXPONENT_MIN), exponent])
    largest = comb.filter_exponent(exponent)
    exact = [np.zeros((frames, comb.HOP), dtype=np.int64) for _ in range(2)]
    lost = np.zeros((frames, comb.HOP), dtype=np.int64)
    r = np.arange(comb.HOP)

    # Each frame enters at 2^(e + 8), which keeps e = -8 an integer scale
    for i in range(comb.TAPS_PER_PHASE):
        taps = H[i * comb.HOP + r]
        rows = slice(HISTORY - i, HISTORY - i + frames)
        scale = np.int64(1) << (padded_exponent[rows] + 8)
        for total, data in zip(exact, padded):
            total += taps * data[rows][:, (i * comb.HOP + r) % comb.BINS] * scale[:, np.newaxis]
        shifted = padded_exponent[rows] < largest
        lost += np.where(shifted[:, np.newaxis], np.abs(taps), 0)

    unit = 2.0 ** (comb.Y_SHIFT + 8)
    bound = 0.5 + 0.5 * lost * 2.0 ** largest[:, np.newaxis] / 2.0 ** comb.Y_SHIFT
    return [(total / unit).reshape(-1) for total in exact], bound.reshape(-1), largest


class ExponentAlignmentTest(unittest.TestCase):
    def check(self, x_re, x_im, exponent):
        y = comb.polyphase(x_re, x_im, exponent)
        (exact_re, exact_im), bound, largest = reference(x_re, x_im, exponent)
        self.assertTrue((np.abs(y[0] - exact_re) <= bound).all())
        self.assertTrue((np.abs(y[1] - exact_im) <= bound).all())
        return y, largest

    def test_quiet_frames_between_loud_ones(self):
        rng = np.random.default_rng(11)
        exponent = np.array([-6, -8, -8, 3, 7, -5, -5, -5, 0, 8, 2, -8, -8, -8, -8, -8, -8, -8, -8, -8,
                             -8, -8, -8, -8, 6, -1, -8, 5, 4, -7])
        frames = exponent.size
        x_re = rng.integers(-130_000, 130_000, (frames, comb.BINS))
        x_im = rng.integers(-130_000, 130_000, (frames, comb.BINS))
        y, largest = self.check(x_re, x_im, exponent)

        # Frames before frame 0 count at e = -8, and output frames 22 and 23 see only e = -8
        self.assertEqual(largest[:5].tolist(), [-6, -6, -6, 3, 7])
        self.assertEqual(largest[20:25].tolist(), [8, 2, -8, -8, 6])

    def test_loud_tone_leaves_a_quiet_one(self):
        quiet = "tone 9 freq 0x29123456 phase 0x5000 amp 300 enable 1\n"
        loud = "tone 4 freq 0x0A000000 phase 0x30000000 amp 65535 gamma 900 enable 1\n"
        both = scenario.parse("frames 90\n" + quiet + loud + "commit 30\ntone 4 enable 0\ncommit 61\n").run()
        alone = scenario.parse("frames 90\n" + quiet + "commit 30\ncommit 61\n").run()

        self.assertTrue((both.exponent[30:61] == 0).all())
        self.assertTrue((both.exponent[61:] == -8).all())
        _, largest = self.check(*both.x, both.exponent)
        self.assertTrue((largest[61:72] == 0).all())

        # Once the loud frames have left the filter the quiet tone has all its bits back
        start = 72 * comb.HOP
        np.testing.assert_array_equal(both.y[0][start:], alone.y[0][start:])
        np.testing.assert_array_equal(both.y[1][start:], alone.y[1][start:])
        self.assertTrue((alone.y[0][start:] != 0).any())


if __name__ == "__main__":
    unittest.main()
