import unittest

from model import comb, scenario

BASE = "frames 40\ntone 3 freq 0x1000000 amp 100 enable 1\ncommit 30\n"


class ParserTest(unittest.TestCase):
    def parse_error(self, text):
        with self.assertRaises(scenario.ScenarioError) as caught:
            scenario.parse(text, "case.scn")
        return str(caught.exception)

    def test_unknown_command_names_its_line(self):
        message = self.parse_error(BASE + "# snapshots are not modelled\nsnapshot tone\n")
        self.assertIn("case.scn:5", message)
        self.assertIn("unknown command 'snapshot'", message)

    def test_bad_lines_are_errors(self):
        for text in (BASE + "tone 3 freq\n", BASE + "tone 128 amp 1\n", BASE + "tone 1 amp 65536\n",
                     BASE + "tone 1 colour 3\n", BASE + "gain 100\n", BASE + "commit 30\n",
                     "frames 10\ncommit 10\n", "tone 1 amp 5\n", "frames 0x\n", "frames 10 20\n",
                     "frames 10\nmode single 5\n", "frames 10\nformat gray\n"):
            with self.subTest(text=text):
                self.parse_error(text)

    def test_numbers_and_settings(self):
        case = scenario.parse("frames 50\ngain 0x4000\nformat offset\nmode pattern fixed -1 0x155\n"
                              "tone 7 freq -0x10 phase 0xFFFFFFFF delta -5 gamma 0x10 enable 1 # comment\n"
                              "commit 31\n")
        self.assertEqual((case.frames, case.gain, case.offset_binary), (50, 16384, True))
        self.assertEqual((case.mode, case.pattern, case.test_word), (comb.MODE_PATTERN, comb.PATTERN_FIXED,
                                                                      (0x3FFF, 0x155)))
        shadow = case.commits[0][1]
        self.assertEqual((shadow["freq"][7], shadow["phase"][7], shadow["delta"][7], shadow["gamma"][7]),
                         (-16, 0xFFFFFFFF, -5, 16))

    def test_host_operations_use_register_map(self):
        case = scenario.parse("frames 60\ngain 5000\ntone 2 freq -1 amp 9 delta -2 gamma 3 enable 1\n"
                              "commit 30\ntone 2 gamma 4\ncommit 50\n")
        self.assertEqual(case.host_operations(), [
            ("write", 0x0002, 0), ("write", 0x0003, 5000),
            ("write", 0x1010, -1), ("write", 0x1012, 9), ("write", 0x1013, -2 * 65536 + 3),
            ("write", 0x1014, 1), ("commit", 30),
            ("write", 0x1013, -2 * 65536 + 4), ("commit", 50)])


if __name__ == "__main__":
    unittest.main()
