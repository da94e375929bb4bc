"""Dithered rounding of the bin read-out."""

import unittest

import numpy as np

from model import comb


def reference_word(frame, beat):
    word = (((frame & 0x1FFFFFF) << 7) | beat) ^ 0x9E3779B9
    for _ in range(3):
        word ^= (word << 13) & 0xFFFFFFFF
        word ^= word >> 17
        word ^= (word << 5) & 0xFFFFFFFF
    return word


class DitherTest(unittest.TestCase):
    def test_word_matches_plain_integer_version(self):
        for frame, beat in ((0, 0), (1, 5), (0x1FFFFFF, 127), (0x2000000, 3), (123456, 64)):
            self.assertEqual(int(comb.dither_word(frame, beat)), reference_word(frame, beat))

    def test_rounding_is_unbiased_over_frames(self):
        # Round half up would give 96 * 128 = 12288 for every frame
        frames = np.arange(4096)
        word = comb.dither_word(frames, 17)
        xs = comb.dithered_shift(np.full(frames.size, 12345), 7, word & 0xFF)
        self.assertLess(abs(xs.mean() * 128 - 12345), 3.0)
        self.assertEqual(set(np.unique(xs)), {96, 97})

    def test_no_rounding_at_or_below_exponent_zero(self):
        values = np.array([-70000, -1, 0, 1, 65535])
        for shift in (0, -3):
            self.assertTrue((comb.dithered_shift(values, shift, 0xFF) == values << -shift).all())


if __name__ == "__main__":
    unittest.main()
