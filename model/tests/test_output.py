import unittest

import numpy as np

from model import comb


class OutputStageTest(unittest.TestCase):
    def test_gain_rounding_saturation_and_clip_flag(self):
        samples = comb.MUTED_FRAMES * comb.HOP + 6
        y_re = np.zeros(samples, dtype=np.int64)
        y_im = np.zeros(samples, dtype=np.int64)
        y_re[-6:] = [16, -16, 32752, 32768, -32768, -32784]
        y_im[-6:] = [32, -48, 0, 0, 0, 1600]
        i_word, q_word, clip = comb.output_stage(y_re, y_im, gain=16384)
        self.assertEqual(list(i_word[-6:]), [4, -4, 8188, 8191, -8192, -8192])
        self.assertEqual(list(q_word[-6:]), [8, -12, 0, 0, 0, 400])
        self.assertEqual(list(clip[-6:]), [0, 0, 0, 1, 0, 1])

        # Half an LSB rounds up
        half = np.full(samples, 1)
        i_word, q_word, _ = comb.output_stage(half, -half, gain=32768)
        self.assertEqual((i_word[-1], q_word[-1]), (1, 0))

    def test_comb_is_muted_for_eleven_frames(self):
        samples = 20 * comb.HOP
        y = np.full(samples, 80000, dtype=np.int64)
        i_word, q_word, clip = comb.output_stage(y, -y)
        muted = 11 * comb.HOP
        self.assertTrue((i_word[:muted] == 0).all() and (q_word[:muted] == 0).all() and (clip[:muted] == 0).all())
        self.assertTrue((i_word[muted:] == 5000).all() and (q_word[muted:] == -5000).all())

    def test_patterns_and_format(self):
        y = np.zeros(4, dtype=np.int64)
        i_word, q_word, _ = comb.output_stage(y, y, mode=comb.MODE_PATTERN, pattern=comb.PATTERN_ALTERNATING)
        self.assertEqual(list(comb.pin_word(i_word, False)), [0x2AAA, 0x1555, 0x2AAA, 0x1555])
        self.assertEqual(list(comb.pin_word(q_word, False)), [0x1555, 0x2AAA, 0x1555, 0x2AAA])
        i_word, q_word, _ = comb.output_stage(y, y, mode=comb.MODE_PATTERN, pattern=comb.PATTERN_RAMP)
        self.assertEqual(list(i_word), [0, 1, 2, 3])
        self.assertEqual(list(q_word), [-1, -2, -3, -4])
        i_word, q_word, _ = comb.output_stage(y, y, mode=comb.MODE_MUTE)
        self.assertEqual(list(comb.pin_word(i_word, True)), [0x2000] * 4)
        self.assertEqual(comb.pin_word(-8192, True), 0)
        self.assertEqual(comb.pin_word(8191, True), 0x3FFF)


if __name__ == "__main__":
    unittest.main()
