"""Flow checks on small made-up logs, reports and netlists, good and bad."""
import json
import pathlib
import subprocess
import sys
import tempfile
import unittest

FLOW = pathlib.Path(__file__).resolve().parents[1]

GOOD_LOG = """Info: Max frequency for clock '$glbnet$eth_clk': 130.10 MHz (PASS at 125.00 MHz)
Info: Program finished normally.
"""
HOLD_LOG = """Info: Max frequency for clock '$glbnet$eth_clk': 130.10 MHz (PASS at 125.00 MHz)
ERROR: Hold time violation for clock 'posedge $glbnet$eth_clk':
Info: Program finished normally.
"""


def report(achieved):
    return {"utilization": {"TRELLIS_FF": {"used": 10, "available": 83640}},
            "fmax": {"$glbnet$eth_clk": {"achieved": achieved, "constraint": 125.0}}}


def netlist(first_bits, second_bits):
    def net(bits):
        return {"hide_name": 0, "bits": bits, "attributes": {"local_copy": "00000000000000000000000000000001"}}
    return {"modules": {"comb_top": {"netnames": {
        "engine[0].assembler.part_first": net(first_bits),
        "engine[1].assembler.part_first": net(second_bits)}}}}


class FlowChecks(unittest.TestCase):

    def run_tool(self, arguments):
        return subprocess.run([sys.executable, *arguments], capture_output=True, text=True).returncode

    def check_report(self, log, achieved, clock="eth_clk"):
        with tempfile.TemporaryDirectory() as folder:
            log_path = pathlib.Path(folder, "nextpnr.log")
            report_path = pathlib.Path(folder, "report.json")
            log_path.write_text(log)
            report_path.write_text(json.dumps(report(achieved)))
            return self.run_tool([str(FLOW / "check_report.py"), "--stage", "route", "--clock", clock,
                                  "--log", str(log_path), "--report", str(report_path)])

    def check_copies(self, document):
        with tempfile.TemporaryDirectory() as folder:
            path = pathlib.Path(folder, "comb_top.json")
            path.write_text(json.dumps(document))
            return self.run_tool([str(FLOW / "check_copies.py"), str(path)])

    def test_report_passes_a_met_clock(self):
        self.assertEqual(self.check_report(GOOD_LOG, 130.1), 0)

    def test_report_fails_a_missed_clock(self):
        self.assertNotEqual(self.check_report(GOOD_LOG, 121.5), 0)

    def test_report_fails_a_hold_violation(self):
        self.assertNotEqual(self.check_report(HOLD_LOG, 130.1), 0)

    def test_report_fails_a_missing_clock(self):
        self.assertNotEqual(self.check_report(GOOD_LOG, 130.1, clock="ctrl_clk"), 0)

    def test_report_fails_an_unfinished_run(self):
        self.assertNotEqual(self.check_report(GOOD_LOG.replace("Program finished normally.", ""), 130.1), 0)

    def test_copies_pass_own_flops(self):
        self.assertEqual(self.check_copies(netlist([10], [11])), 0)

    def test_copies_pass_constant_bits(self):
        self.assertEqual(self.check_copies(netlist(["0", 10], ["1", 11])), 0)

    def test_copies_fail_a_shared_flop(self):
        self.assertNotEqual(self.check_copies(netlist([10], [10])), 0)

    def test_copies_fail_without_marked_variables(self):
        self.assertNotEqual(self.check_copies({"modules": {"comb_top": {"netnames": {}}}}), 0)


if __name__ == "__main__":
    unittest.main()
