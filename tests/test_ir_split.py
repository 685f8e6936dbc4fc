# IR drop split check tests

import json
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "ir_split.py")


def report(drops, figure=True):
    """A sign-off report with the drop of each net, in percent."""
    items = [{"name": f"drop/{net}", "status": "pass", "text": f"{value:.5g} % (at most 5), 1 mV at u1 (1, 2)"}
             for net, value in drops.items()]
    figures = {"ir_drop_pct": max(drops.values())} if figure and drops else {}
    return {"verdict": "PASS", "figures": figures, "checks": {"ir": {"status": "pass", "items": items}}}


class IrSplitTest(unittest.TestCase):
    def setUp(self):
        self.temp = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.temp.cleanup()

    def split(self, lane, top):
        paths = []
        for name, content in (("lane", lane), ("top", top)):
            path = os.path.join(self.temp.name, f"{name}.json")
            if content is not None:
                with open(path, "w") as handle:
                    json.dump(content, handle)
            paths.append(path)
        result = subprocess.run([sys.executable, SCRIPT, "--lane", paths[0], "--top", paths[1]],
                                capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def test_within_shares(self):
        status, output = self.split(report({"VDD": 0.4, "VSS": 0.3}), report({"VDD": 1.5, "VSS": 1.9}))
        self.assertEqual(status, 0, output)
        self.assertIn("worst rail sum 2.200% on VSS", output)

    def test_lane_over_share(self):
        status, output = self.split(report({"VDD": 1.2, "VSS": 0.3}), report({"VDD": 1.0, "VSS": 1.0}))
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL  lane VDD: 1.200% (at most 1%)", output)

    def test_sum_over_limit(self):
        status, output = self.split(report({"VDD": 1.0, "VSS": 0.3}), report({"VDD": 2.0, "VSS": 1.0}))
        self.assertEqual(status, 0, output)
        self.assertIn("worst rail sum 3.000% on VDD", output)

        # A lane over its share takes the sum over the whole
        lane = report({"VDD": 1.0})
        lane["checks"]["ir"]["items"][0]["text"] = "1.05 % (at most 5)"
        lane["figures"]["ir_drop_pct"] = 1.05
        status, output = self.split(lane, report({"VDD": 1.99}))
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL  lane VDD: 1.050% (at most 1%)", output)
        self.assertIn("FAIL  VDD: lane and top 3.040% (at most 3%)", output)

    def test_worst_figure_only(self):
        lane = report({"VDD": 0.5})
        lane["checks"] = {}
        status, output = self.split(lane, report({"VDD": 1.0, "VSS": 1.2}))
        self.assertEqual(status, 0, output)
        self.assertIn("lane and top 1.700%", output)

    def test_missing_figure(self):
        status, output = self.split(report({}), report({"VDD": 1.0}))
        self.assertEqual(status, 1, output)
        self.assertIn("has no ir_drop_pct", output)

    def test_missing_report(self):
        status, output = self.split(report({"VDD": 0.5}), None)
        self.assertEqual(status, 1, output)
        self.assertIn("could not run", output)

    def test_unmeasured_net(self):
        lane = report({"VDD": 0.5})
        lane["checks"]["ir"]["items"][0]["text"] = "no value was measured (got None)"
        status, output = self.split(lane, report({"VDD": 1.0}))
        self.assertEqual(status, 1, output)
        self.assertIn("the drop of VDD has no figure", output)


if __name__ == "__main__":
    unittest.main()
