# Check summary tests

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "check_summary.py")


class SummaryTest(unittest.TestCase):
    def setUp(self):
        self.temp = tempfile.TemporaryDirectory()
        self.results = os.path.join(self.temp.name, "results")
        os.makedirs(self.results)
        self.summary = os.path.join(self.temp.name, "summary.txt")

    def tearDown(self):
        self.temp.cleanup()

    def verdict(self, name, text):
        with open(os.path.join(self.results, f"{name}.txt"), "w") as handle:
            handle.write(text + "\n")

    def summarize(self, *names):
        result = subprocess.run([sys.executable, SCRIPT, self.results, *names, "--output", self.summary],
                                capture_output=True, text=True)
        with open(self.summary) as handle:
            return result.returncode, handle.read()

    def test_all_pass(self):
        self.verdict("scan-lane", "PASS scan-lane: 5 of 5 chains")
        self.verdict("ir-split", "PASS ir-split: lane 0.5%")
        status, text = self.summarize("scan-lane", "ir-split")
        self.assertEqual(status, 0, text)
        self.assertTrue(text.endswith("checks: 2 passed, 0 failed\n"), text)

    def test_missing_and_failed(self):
        self.verdict("scan-lane", "FAIL scan-lane: 4 of 5 chains")
        self.verdict("outline-top", "PASS scan-top: copied from elsewhere")
        status, text = self.summarize("scan-lane", "reset-x", "outline-top")
        self.assertEqual(status, 1, text)
        self.assertIn("FAIL scan-lane: 4 of 5 chains", text)
        self.assertIn("FAIL reset-x: no verdict", text)
        self.assertIn("FAIL outline-top: the verdict file names another check", text)
        self.assertIn("checks: 0 passed, 3 failed", text)


if __name__ == "__main__":
    unittest.main()
