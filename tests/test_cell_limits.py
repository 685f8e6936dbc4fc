# Cell limit verdict tests

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests"))

from test_cell_list import build_kit  # noqa: E402

SCRIPT = os.path.join(ROOT, "scripts", "cell_limits.py")
CELL_LIST = os.path.join(ROOT, "scripts", "cell_list.py")
CASES = os.path.join(ROOT, "tests", "cases", "cell_usage")


def run(*args):
    result = subprocess.run([sys.executable, *args], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class CellLimitsTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.temp = tempfile.TemporaryDirectory()
        cls.liberty = build_kit(os.path.join(cls.temp.name, "kit"))
        lists = os.path.join(cls.temp.name, "cells")
        status, output = run(CELL_LIST, lists, "--liberty-dir", cls.liberty)
        if status != 0:
            raise AssertionError(output)
        cls.dont_use = os.path.join(lists, "dont_use.txt")

    @classmethod
    def tearDownClass(cls):
        cls.temp.cleanup()

    def limits(self, netlist, *extra):
        report = os.path.join(self.temp.name, "usage.rpt")
        result = os.path.join(self.temp.name, "result.txt")
        if os.path.exists(result):
            os.remove(result)
        status, output = run(SCRIPT, os.path.join(CASES, netlist), "--report", report, "--result", result,
                             "--name", "cells-test", "--dont-use", self.dont_use, "--liberty-dir", self.liberty,
                             "--macro-liberty", os.path.join(CASES, "ram_test.lib"), *extra)
        verdict = ""
        if os.path.isfile(result):
            with open(result) as handle:
                verdict = handle.read()
        return status, output, verdict

    def test_good_netlist(self):
        status, output, verdict = self.limits("good.v", "--blackbox", "lane", "--hold-pattern", "hold[0-9]*")
        self.assertEqual(status, 0, output)
        self.assertRegex(verdict, r"^PASS cells-test: 0 banned instances, SLVT 20\.00% of instances \(at most 35%\)")

    def test_banned_cell(self):
        status, output, verdict = self.limits("banned.v")
        self.assertEqual(status, 1, output)
        self.assertRegex(verdict, r"^FAIL cells-test: [1-9]\d* banned instances")

    def test_missing_netlist(self):
        status, output, verdict = self.limits("none.v")
        self.assertEqual(status, 1, output)
        self.assertIn("could not run: no netlist", verdict)

    def test_unreadable_netlist(self):
        status, output, verdict = self.limits("syntax_error.v")
        self.assertEqual(status, 1, output)
        self.assertIn("could not run: cell_usage.py ended with status 2", verdict)


if __name__ == "__main__":
    unittest.main()
