# Reset X check tests

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "reset_x.py")
CONTROLS = ("s_axis_tready", "s_axis_credit", "wb_valid", "apb_pready", "apb_pslverr", "irq")


def report(unknown=None, names=CONTROLS, end=True):
    lines = []
    for name in names:
        count = (unknown or {}).get(name, 0)
        lines.append(f"output {name} samples 400 unknown {count} first {12.5 if count else -1.0:.3f} final 0")
    if end:
        lines.append("end 595.000")
    return "\n".join(lines) + "\n"


class ResetXTest(unittest.TestCase):
    def setUp(self):
        self.temp = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.temp.cleanup()

    def judge(self, text):
        path = os.path.join(self.temp.name, "outputs.txt")
        with open(path, "w") as handle:
            handle.write(text)
        result = subprocess.run([sys.executable, SCRIPT, path], capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def test_all_known(self):
        status, output = self.judge(report())
        self.assertEqual(status, 0, output)
        self.assertIn("PASS reset-x: 6 of 6 control outputs known in all 400 samples", output)

    def test_unknown_output(self):
        status, output = self.judge(report({"wb_valid": 3}))
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL  wb_valid: unknown in 3 of 400 samples, first at 12.500 ns", output)
        self.assertIn("unknown: wb_valid", output)

    def test_stopped_early(self):
        status, output = self.judge(report(end=False))
        self.assertEqual(status, 1, output)
        self.assertIn("no end line", output)

    def test_missing_output(self):
        status, output = self.judge(report(names=CONTROLS[:-1]))
        self.assertEqual(status, 1, output)
        self.assertIn("does not report irq", output)

    def test_no_report(self):
        result = subprocess.run([sys.executable, SCRIPT, os.path.join(self.temp.name, "none.txt")],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 1)
        self.assertIn("could not run", result.stdout)


if __name__ == "__main__":
    unittest.main()
