# Flat timing verdict tests

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "flat_timing.py")


def report(hold_fast=4.0, clocks="propagated", latest=560.0, earliest=480.0, end=True):
    lines = [
        "lanes 6",
        f"clocks {clocks}",
        "slack setup slow 12.5 0.0",
        "slack hold slow 20.0 0.0",
        "slack setup fast 150.0 0.0",
        f"slack hold fast {hold_fast} {min(hold_fast, 0) * 3}",
        f"clock clk slow 54324 {latest} {earliest} u_lane[5]/r1/CLK r2/CLK",
        f"clock clk fast 54324 {latest * 0.6} {earliest * 0.6} u_lane[5]/r1/CLK r2/CLK",
        "clock pclk slow 701 300.0 250.0 r3/CLK r4/CLK",
        "clock pclk fast 701 200.0 150.0 r3/CLK r4/CLK",
    ]
    if end:
        lines.append("end")
    return "\n".join(lines) + "\n"


class FlatTimingTest(unittest.TestCase):
    def setUp(self):
        self.temp = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.temp.cleanup()

    def judge(self, text, *extra):
        path = os.path.join(self.temp.name, "report.txt")
        with open(path, "w") as handle:
            handle.write(text)
        result = subprocess.run([sys.executable, SCRIPT, path, *extra], capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def test_met(self):
        status, output = self.judge(report())
        self.assertEqual(status, 0, output)
        self.assertIn("clk at 54324 pins: insertion 560.0 ps (at most 595), skew 80.0 ps (at most 100)", output)

    def test_hold_miss(self):
        status, output = self.judge(report(hold_fast=-2.5))
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL  hold at fast: worst slack -2.5 ps, total negative slack -7.5 ps", output)

    def test_insertion_and_skew(self):
        status, output = self.judge(report(latest=610.0, earliest=490.0))
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL  clk insertion at most 610.0 ps (limit 595)", output)
        self.assertIn("FAIL  clk skew at slow 120.0 ps (limit 100)", output)

    def test_ideal_clocks(self):
        text = report(clocks="ideal", latest=0.0, earliest=0.0)
        status, output = self.judge(text)
        self.assertEqual(status, 1, output)
        self.assertIn("failing: ideal clocks", output)
        status, output = self.judge(text, "--ideal-clocks")
        self.assertEqual(status, 0, output)

    def test_stopped_session(self):
        log = os.path.join(self.temp.name, "session.log")
        with open(log, "w") as handle:
            handle.write("Error: flat_timing.tcl, 24 flat timing: missing top SPEF of the slow corner (x.spef)\n")
        status, output = self.judge(report(end=False), "--log", log)
        self.assertEqual(status, 1, output)
        self.assertIn("no end line", output)
        self.assertIn("missing top SPEF of the slow corner", output)


if __name__ == "__main__":
    unittest.main()
