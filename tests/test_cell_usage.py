# Cell usage report tests

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests"))

from test_cell_list import build_kit  # noqa: E402

USAGE = os.path.join(ROOT, "scripts", "cell_usage.py")
CELL_LIST = os.path.join(ROOT, "scripts", "cell_list.py")
CASES = os.path.join(ROOT, "tests", "cases", "cell_usage")


def run(script, *args):
    result = subprocess.run([sys.executable, script, *args], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class SmallKitUsageTest(unittest.TestCase):
    """Hand-written netlists against the small test library."""

    @classmethod
    def setUpClass(cls):
        cls.temp = tempfile.TemporaryDirectory()
        cls.liberty = build_kit(os.path.join(cls.temp.name, "kit"))
        cls.lists = os.path.join(cls.temp.name, "cells")
        status, output = run(CELL_LIST, cls.lists, "--liberty-dir", cls.liberty)
        if status != 0:
            raise AssertionError(output)
        cls.dont_use = os.path.join(cls.lists, "dont_use.txt")

    @classmethod
    def tearDownClass(cls):
        cls.temp.cleanup()

    def usage(self, netlist, *extra):
        return run(USAGE, os.path.join(CASES, netlist), "--dont-use", self.dont_use,
                   "--liberty-dir", self.liberty, "--macro-liberty", os.path.join(CASES, "ram_test.lib"),
                   *extra)

    def test_good_netlist(self):
        report = os.path.join(self.temp.name, "reports", "good.txt")
        status, output = self.usage("good.v", "--blackbox", "lane", "--report", report)
        self.assertEqual(status, 0, output)
        with open(report) as handle:
            text = handle.read()
        self.assertRegex(text, r"standard cells\s+10\s+1\.850")
        self.assertRegex(text, r"physical-only cells\s+2\s+0\.044")
        self.assertRegex(text, r"macros\s+1\s+12\.500")
        self.assertRegex(text, r"partition lane\s+2")
        self.assertRegex(text, r"SLVT\s+2\s+20\.00\s+0\.200\s+10\.81")
        self.assertRegex(text, r"banned instances\s+0\s+0\s+PASS")
        self.assertRegex(text, r"hold-fix area \(1 instances matching hold\[0-9\]\*\)\s+5\.41%")
        self.assertRegex(text, r"SDFHx1_ASAP7_75t_R\s+RVT\s+2\s+0\.800")

    def test_banned_cell(self):
        status, output = self.usage("banned.v")
        self.assertEqual(status, 1, output)
        self.assertRegex(output, r"banned instances\s+1\s+0\s+FAIL")
        self.assertIn("banned: NAND2xp5_ASAP7_75t_R x 1", output)

    def test_slvt_limit(self):
        status, output = self.usage("slvt_heavy.v")
        self.assertEqual(status, 1, output)
        self.assertRegex(output, r"SLVT instances\s+50\.00%\s+at most 35%\s+FAIL")

    def test_hold_pattern_option(self):
        status, output = self.usage("good.v", "--blackbox", "lane", "--hold-pattern", "u_slice0/*")
        self.assertEqual(status, 1, output)
        self.assertRegex(output, r"\(3 instances matching u_slice0/\*\)\s+40\.54%\s+under 10%\s+FAIL")
        status, output = self.usage("good.v", "--blackbox", "lane", "--hold-pattern", "nothing*")
        self.assertEqual(status, 0, output)
        self.assertRegex(output, r"\(0 instances matching nothing\*\)\s+0\.00%")

    def test_unparsable_netlists(self):
        for netlist, message in (
            ("not_gate_level.v", "'always' is not gate-level"),
            ("unknown_cell.v", "cell MYSTERYx1_ASAP7_75t_R (instance u_odd) is in no Liberty"),
            ("syntax_error.v", "expected ';' after u_inv"),
            ("good.v", "cell lane (instance u_lane0) is in no Liberty"),
            ("missing.v", "cannot read"),
        ):
            status, output = self.usage(netlist)
            self.assertEqual(status, 2, f"{netlist}: {output}")
            self.assertIn(message, output, netlist)

    def test_empty_dont_use(self):
        empty = os.path.join(self.temp.name, "empty.txt")
        open(empty, "w").close()
        status, output = run(USAGE, os.path.join(CASES, "good.v"), "--dont-use", empty,
                             "--liberty-dir", self.liberty)
        self.assertEqual(status, 2, output)
        self.assertIn("lists no cells", output)


class RealKitUsageTest(unittest.TestCase):
    """A netlist of installed cells, with areas from the installed Liberty."""

    def test_real_kit(self):
        if not os.environ.get("FLOW_HOME"):
            raise AssertionError("FLOW_HOME is not set, so the installed kit cannot be read")
        with tempfile.TemporaryDirectory() as folder:
            print("\nreading the installed kit", file=sys.stderr, flush=True)
            status, output = run(CELL_LIST, folder)
            self.assertEqual(status, 0, output)
            status, output = run(USAGE, os.path.join(CASES, "real_kit.v"),
                                 "--dont-use", os.path.join(folder, "dont_use.txt"))
        self.assertEqual(status, 0, output)
        # 0.08748 + 0.04374 + 0.0729 + 0.2916 from the SS Liberty
        self.assertRegex(output, r"standard cells\s+4\s+0\.496")
        self.assertRegex(output, r"physical-only cells\s+1\s+0\.029")
        self.assertRegex(output, r"SLVT instances\s+25\.00%")


if __name__ == "__main__":
    unittest.main(verbosity=2)
