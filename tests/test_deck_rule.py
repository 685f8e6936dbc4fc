"""Tests of the single-rule DRC read"""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "scripts", "deck_rule.py")

REPORT = """<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <categories>
  <category><name>V0.M1.AUX.3</name></category>
 </categories>
 <items>
{items}
 </items>
</report-database>
"""

ITEM = """  <item><category>'V0.M1.AUX.3'</category><cell>top</cell>
   <values><value>polygon: (1,2;1,3;2,3;2,2)</value></values></item>"""


class DeckRuleTest(unittest.TestCase):
    def count(self, text):
        folder = tempfile.mkdtemp()
        report = os.path.join(folder, "rule.lyrdb")
        result_path = os.path.join(folder, "result.txt")
        open(report, "w").write(text)
        result = subprocess.run([sys.executable, SCRIPT, "count", "--rule", "V0.M1.AUX.3", "--report", report,
                                 "--result", result_path], capture_output=True, text=True)
        return result

    def test_passes_without_markers(self):
        result = self.count(REPORT.format(items=""))
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("PASS V0.M1.AUX.3: 0 markers", result.stdout)

    def test_fails_on_a_marker(self):
        result = self.count(REPORT.format(items=ITEM))
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL V0.M1.AUX.3: 1 markers", result.stdout)

    def test_fails_where_the_rule_did_not_run(self):
        result = self.count("<report-database></report-database>")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("did not run", result.stderr)


if __name__ == "__main__":
    unittest.main()
