import contextlib
import copy
import io
import os
import tempfile
import unittest

import numpy as np

from model import comb, scenario, vectors

CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")


def read(path):
    with open(path) as handle:
        header = [line for line in handle if line.startswith("#")]
    return header, np.loadtxt(path, dtype=np.int64, comments="#", ndmin=2)


class VectorsTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.TemporaryDirectory()
        cls.case = scenario.load(os.path.join(CASES, "basic.scn"))
        with contextlib.redirect_stdout(io.StringIO()):
            status = vectors.main([os.path.join(CASES, "basic.scn"), cls.folder.name])
        assert status == 0
        cls.result = cls.case.run()

    @classmethod
    def tearDownClass(cls):
        cls.folder.cleanup()

    def load(self, name):
        return read(os.path.join(self.folder.name, name))

    def test_line_counts(self):
        frames = self.case.frames
        expected = {"table.txt": 128 * len(self.case.commits), "tone.txt": 128 * frames,
                    "bins.txt": 128 * frames, "ifft.txt": 256 * frames, "filter.txt": 128 * frames,
                    "dac.txt": 128 * frames}
        for name, count in expected.items():
            with self.subTest(name=name):
                header, rows = self.load(name)
                self.assertEqual(rows.shape[0], count)
                self.assertEqual(len(header[0].split()) - 1, rows.shape[1])

    def test_dac_header_and_alignment(self):
        header, rows = self.load("dac.txt")
        fields = header[1].split()
        self.assertEqual(fields[1:3], ["samples", str(rows.shape[0])])
        first = int(fields[4])
        self.assertTrue((rows[:first, 1:3] == 0).all())
        self.assertTrue((rows[first, 1:3] != 0).any())
        np.testing.assert_array_equal(rows[:, 1], self.result.i_word)

    def test_bins_pair_low_and_high_halves(self):
        header, rows = self.load("bins.txt")
        self.assertEqual(header[0].split()[1:], ["f", "k", "e", "low_re", "low_im", "high_re", "high_im"])
        frame = 45
        block = rows[rows[:, 0] == frame]
        np.testing.assert_array_equal(block[:, 3], self.result.xs[0][frame, :128])
        np.testing.assert_array_equal(block[:, 6], self.result.xs[1][frame, 128:])

    def test_exponent_on_every_row_of_its_frame(self):
        for name, per_frame in (("bins.txt", 128), ("ifft.txt", 256)):
            with self.subTest(name=name):
                header, rows = self.load(name)
                self.assertEqual(header[0].split()[3], "e")
                exponent = rows[:, 2].reshape(-1, per_frame)
                np.testing.assert_array_equal(exponent, np.repeat(self.result.exponent[:, np.newaxis], per_frame, 1))
        self.assertEqual(set(self.result.exponent[:30]), {-8})
        self.assertEqual(set(self.result.exponent[30:]), {-1})

    def test_filter_values_use_the_wide_output(self):
        _, rows = self.load("filter.txt")
        np.testing.assert_array_equal(rows[:, 1], self.result.y[0])
        self.assertGreater(np.abs(rows[:, 1:3]).max(), 1 << 14)

    def test_host_file(self):
        with open(os.path.join(self.folder.name, "host.txt")) as handle:
            lines = [line.split() for line in handle if not line.startswith("#")]
        self.assertEqual(lines[0], ["write", "2", "0"])
        self.assertEqual([line for line in lines if line[0] == "commit"], [["commit", "30"], ["commit", "64"]])

    def test_commit_spacing_rule(self):
        five_words = "tone 1 freq 5 phase 6 amp 7 delta 1\ntone 2 enable 1\n"
        # five words in two requests need 25 + 2*4 + 3 = 36 frames, one word 30
        for text in ("frames 99\ncommit 29\n", "frames 99\ncommit 30\ncommit 54\n",
                     "frames 99\ncommit 30\n" + five_words + "commit 65\n",
                     "frames 99\ncommit 30\ncommit 55\ntone 1 amp 3\ncommit 84\n"):
            with self.subTest(text=text), self.assertRaises(scenario.ScenarioError):
                vectors.check_commit_spacing(scenario.parse(text))
        for text in ("frames 99\n" + five_words + "commit 30\ncommit 55\n",
                     "frames 99\ncommit 31\n" + five_words + "commit 67\ntone 1 amp 3\ncommit 97\n"):
            with self.subTest(text=text):
                vectors.check_commit_spacing(scenario.parse(text))

    def test_frame_offset_moves_commits_and_length_only(self):
        text = "frames 99\ntone 1 amp 3 enable 1\ncommit 30   # first\ncommit 0x40\n"
        shifted = vectors.shifted_text(text, 100)
        case = scenario.parse(shifted)
        self.assertEqual(case.frames, 199)
        self.assertEqual([frame for frame, _ in case.commits], [130, 164])
        self.assertIn("tone 1 amp 3 enable 1", shifted)
        with self.assertRaises(scenario.ScenarioError):
            vectors.shifted_text("frames 99\nsync 100 every 500 count 3\n", 10)

    def test_output_before_the_first_commit_must_be_zero(self):
        vectors.check_silent_start(self.case, self.result)
        early = copy.copy(self.result)
        early.q_word = self.result.q_word.copy()
        early.q_word[30 * comb.HOP - 1] = 1
        with self.assertRaises(scenario.ScenarioError):
            vectors.check_silent_start(self.case, early)

    def test_bad_scenario_fails_the_command(self):
        with tempfile.NamedTemporaryFile("w", suffix=".scn") as case:
            case.write("frames 10\nsnapshot 3\n")
            case.flush()
            with contextlib.redirect_stderr(io.StringIO()) as errors:
                status = vectors.main([case.name, self.folder.name])
        self.assertEqual(status, 1)
        self.assertIn("unknown command 'snapshot'", errors.getvalue())


if __name__ == "__main__":
    unittest.main()
