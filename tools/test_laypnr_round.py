# laypnr route round end tests

import copy
import hashlib
import json
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "laypnr_round.py")

# Trimmed from the record of an ECO route round that ended as expected
ROUND = {
    "schema": "run-record/0",
    "tool": {"name": "laypnr", "version": "0.25.0", "source": "a6fef608b6be"},
    "step": "eco1",
    "end": "fail",
    "exit_code": 1,
    "native": "exit 0",
    "reasons": [
        {"code": "routed", "detail": "nets are not routed", "objects": []},
        {"code": "route_violations", "detail": "205 violation(s) of design rules", "objects": []},
    ],
    "checks": [
        {"name": "ran", "state": "pass"},
        {"name": "no_guess_list", "state": "pass"},
        {"name": "routed", "state": "fail", "detail": "nets are not routed"},
        {"name": "route_violations", "state": "fail", "found": 205},
        {"name": "antennas", "state": "off", "detail": "the LEF has no antenna rule"},
    ],
    "outputs": [],
    "counts": {"errors": 0, "warnings": 5, "no_guess_hits": 0},
}

# The same round cut short by the deadline
DEADLINE = {
    "end": "not_checked",
    "exit_code": 5,
    "native": "exit 5",
    "cause": "limit",
    "reasons": [{"code": "LPN-0188", "detail": "the deadline has cut work short", "objects": []}],
    "checks": [
        {"name": "ran", "state": "not_checked"},
        {"name": "no_guess_list", "state": "not_checked"},
        {"name": "routed", "state": "not_checked", "detail": "the run stopped before it"},
        {"name": "route_violations", "state": "not_checked", "detail": "the run stopped before it"},
        {"name": "antennas", "state": "not_checked", "detail": "the run stopped before it"},
    ],
}

# A Tcl error in the script
SCRIPT_ERROR = {
    "end": "not_checked",
    "exit_code": 2,
    "native": "script",
    "cause": "setup",
    "reasons": [{"code": "script", "detail": "eco1.tcl, 12 no such file", "objects": []}],
    "checks": [{"name": "ran", "state": "not_checked"}, {"name": "no_guess_list", "state": "not_checked"}],
    "counts": {"errors": 1, "warnings": 0, "no_guess_hits": 0},
}


class RoundEndTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()
        self.addCleanup(shutil.rmtree, self.folder)
        self.output = os.path.join(self.folder, "held.def")
        text = "NETS 0 ;\nEND NETS\n"
        with open(self.output, "w") as handle:
            handle.write(text)
        digest = hashlib.sha256(text.encode()).hexdigest()
        self.record = copy.deepcopy(ROUND)
        self.record["outputs"] = [{"role": "def", "path": self.output, "sha256": digest}]

    def run_check(self, status, record, outputs=None):
        path = os.path.join(self.folder, "round.run.json")
        if record is not None:
            with open(path, "w") as handle:
                json.dump(record, handle)
        result = subprocess.run(
            [sys.executable, SCRIPT, "--status", str(status), "--record", path,
             "--must-fail", "routed", "--may-fail", "route_violations",
             "--output", *(outputs if outputs is not None else [self.output])],
            capture_output=True, text=True)
        return result.returncode, result.stdout

    def test_passes_the_expected_end(self):
        code, out = self.run_check(1, self.record)
        self.assertEqual(code, 0, out)
        self.assertIn("PASS", out)

    def test_passes_without_violations(self):
        self.record["checks"][3] = {"name": "route_violations", "state": "pass", "found": 0}
        del self.record["reasons"][1]
        code, out = self.run_check(1, self.record)
        self.assertEqual(code, 0, out)

    def test_fails_a_deadline(self):
        self.record.update(copy.deepcopy(DEADLINE))
        code, out = self.run_check(5, self.record)
        self.assertEqual(code, 1)
        self.assertIn("laypnr exited with 5, not 1", out)
        self.assertIn("LPN-0188", out)

    def test_fails_a_script_error(self):
        self.record.update(copy.deepcopy(SCRIPT_ERROR))
        code, out = self.run_check(2, self.record)
        self.assertEqual(code, 1)
        self.assertIn("not exit 0", out)

    def test_fails_a_crash_without_record(self):
        code, out = self.run_check(139, None)
        self.assertEqual(code, 1)
        self.assertIn("no readable run record", out)

    def test_fails_a_status_that_the_record_does_not_give(self):
        code, out = self.run_check(124, self.record)
        self.assertEqual(code, 1)
        self.assertIn("the shell saw 124", out)

    def test_fails_another_failed_check(self):
        self.record["checks"].append({"name": "power_grid", "state": "fail"})
        self.record["reasons"].append({"code": "power_grid", "detail": "VDD is open", "objects": []})
        code, out = self.run_check(1, self.record)
        self.assertEqual(code, 1)
        self.assertIn("check power_grid is fail", out)
        self.assertIn("reason power_grid", out)

    def test_fails_when_routed_passes(self):
        self.record["checks"][2] = {"name": "routed", "state": "pass"}
        del self.record["reasons"][0]
        code, out = self.run_check(1, self.record)
        self.assertEqual(code, 1)
        self.assertIn("check routed is pass, not fail", out)

    def test_fails_an_error_message(self):
        self.record["counts"]["errors"] = 1
        code, out = self.run_check(1, self.record)
        self.assertEqual(code, 1)
        self.assertIn("1 errors in the run", out)

    def test_fails_a_missing_or_changed_output(self):
        missing = os.path.join(self.folder, "release_next.txt")
        code, out = self.run_check(1, self.record, [self.output, missing])
        self.assertEqual(code, 1)
        self.assertIn(f"no output {missing}", out)
        with open(self.output, "a") as handle:
            handle.write("\n")
        code, out = self.run_check(1, self.record)
        self.assertEqual(code, 1)
        self.assertIn("differs from what the run wrote", out)

    def test_fails_an_unknown_schema(self):
        self.record["schema"] = "run-record/9"
        code, out = self.run_check(1, self.record)
        self.assertEqual(code, 1)
        self.assertIn("known schema", out)


if __name__ == "__main__":
    unittest.main()
