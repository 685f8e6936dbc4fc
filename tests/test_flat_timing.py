# Flat timing verdict tests

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.abspath(os.path.dirname(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "flat_timing.py")
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
WATCHED = "u_merge.u_out.g_spare[1].data[422]$_DFF_P_/SI"


def report(mode="func", corner="slow", hold=None, setup=None, clocks="propagated", latest=None, earliest=None,
           pclk_skew=50.0, watch=None, scan_en_hold=146.1, drop=(), extra=(), end=True, lanes=6):
    scale = 1.0 if corner == "slow" else 0.6
    hold = (20.0 if corner == "slow" else 4.0) if hold is None else hold
    setup = (12.5 if corner == "slow" else 150.0) if setup is None else setup
    latest = 560.0 * scale if latest is None else latest
    earliest = 480.0 * scale if earliest is None else earliest
    lines = [
        f"mode {mode}",
        f"corner {corner}",
        f"lanes {lanes}",
        f"clocks {clocks}",
        f"slack setup {setup} {min(setup, 0) * 3}",
        f"slack hold {hold} {min(hold, 0) * 3}",
        "path setup worst 12.5 r9/D r8/QN",
        "path hold worst 4.0 r7/SI r6/QN",
        "path setup scan_in 280.1 u_lane[0]/r1/SI scan_in[1]",
        "path hold scan_in 20.2 u_lane[5]/r2/SI scan_in[25]",
        "path setup scan_out 250.3 scan_out[2] u_lane[0]/r3/QN",
        "path hold scan_out 46.6 scan_out[16] u_lane[3]/r4/QN",
        f"clock clk 54324 {latest} {earliest} u_lane[5]/r1/CLK r2/CLK",
        f"clock pclk 701 {250.0 + pclk_skew} 250.0 r3/CLK r4/CLK",
    ]
    if mode == "shift":
        lines += [
            "path setup scan_en_clk 3586.4 u_lane[4]/r5/SE scan_en",
            f"path hold scan_en_clk {scan_en_hold} r6/SE scan_en",
            "path setup scan_en_pclk 4785.3 r7/SE scan_en",
            "path hold scan_en_pclk 248.6 r8/SE scan_en",
        ]
    if watch is not None:
        lines.append(f"watch hold {watch} {WATCHED} r5/QN")
    lines = [line for line in lines if not any(line.startswith(prefix) for prefix in drop)]
    lines.extend(extra)
    if end:
        lines.append("end")
    return "\n".join(lines) + "\n"


class FlatTimingTest(unittest.TestCase):
    def setUp(self):
        self.temp = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.temp.cleanup()

    def write(self, name, text):
        path = os.path.join(self.temp.name, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def judge(self, texts, *extra, modes=MODES):
        """Judge one report per entry of texts, a dict keyed by (mode, corner)."""
        paths = [self.write(f"{mode}_{corner}.txt", text) for (mode, corner), text in texts.items()]
        command = [sys.executable, SCRIPT, *paths, "--modes", *modes, *extra]
        result = subprocess.run(command, capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def reports(self, changes=None, modes=MODES, **common):
        """Reports of every mode and corner, with the keyword changes of changes[(mode, corner)]."""
        changes = changes or {}
        return {(mode, corner): report(mode, corner, **{**common, **changes.get((mode, corner), {})})
                for mode in modes for corner in CORNERS}

    def test_met(self):
        status, output = self.judge(self.reports())
        self.assertEqual(status, 0, output)
        self.assertIn("clk at 54324 pins: insertion 560.0 ps (at most 595), skew 80.0 ps (at most 100)", output)
        self.assertIn("pass  shift hold at fast: worst slack 4.0 ps", output)
        self.assertIn("info  shift hold at slow (scan_in): 20.2 ps, scan_in[25] to u_lane[5]/r2/SI", output)
        self.assertIn("pass  shift scan_en hold into clk at fast: 146.1 ps, scan_en to r6/SE", output)
        self.assertIn("pass  shift scan_en setup into pclk at slow: 4785.3 ps, scan_en to r7/SE", output)
        self.assertIn("shift slow scan_en setup 3586.4 hold 146.1", output)
        self.assertNotIn("func scan_en", output)

    def test_lane_count(self):
        status, output = self.judge(self.reports(lanes=8), "--lanes", "8")
        self.assertEqual(status, 0, output)
        self.assertIn("pass  shift at fast: 8 lanes (8 expected)", output)
        self.assertIn("8 lanes, WNS/TNS ps", output)
        status, output = self.judge(self.reports(lanes=6), "--lanes", "8")
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL  func at slow: 6 lanes (8 expected)", output)
        status, output = self.judge(self.reports({("shift", "slow"): {"lanes": 7}}, lanes=8), "--lanes", "8")
        self.assertEqual(status, 1, output)
        self.assertIn("7/8 lanes", output)
        self.assertIn("failing: 7 lanes shift slow", output)

    def test_hold_miss(self):
        status, output = self.judge(self.reports({("func", "fast"): {"hold": -2.5}}))
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL  func hold at fast: worst slack -2.5 ps, total negative slack -7.5 ps", output)

    def test_shift_hold_miss(self):
        status, output = self.judge(self.reports({("shift", "fast"): {"hold": -1.2}}))
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL  shift hold at fast: worst slack -1.2 ps", output)
        self.assertIn("failing: shift hold fast", output)

    def test_shift_setup_miss(self):
        status, output = self.judge(self.reports({("shift", "slow"): {"setup": -30.0}}))
        self.assertEqual(status, 1, output)
        self.assertIn("failing: shift setup slow", output)

    def test_scan_enable_hold_miss(self):
        status, output = self.judge(self.reports({("shift", "fast"): {"scan_en_hold": -4.2}}))
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL  shift scan_en hold into clk at fast: -4.2 ps, scan_en to r6/SE", output)
        self.assertIn("failing: scan_en hold clk fast", output)

    def test_scan_enable_missing(self):
        for prefix, message in (("path setup scan_en_clk", "lists no setup path of class scan_en_clk"),
                                ("path hold scan_en_pclk", "lists no hold path of class scan_en_pclk"),
                                ("path hold scan_en", "lists no hold path of class scan_en_clk")):
            with self.subTest(prefix=prefix):
                status, output = self.judge(self.reports({("shift", "slow"): {"drop": (prefix,)}}))
                self.assertEqual(status, 1, output)
                self.assertIn(f"shift at slow) {message}", output)

    def test_scan_enable_not_needed_in_func(self):
        texts = self.reports(modes=("func",))
        self.assertNotIn("scan_en", "".join(texts.values()))
        status, output = self.judge(texts, modes=("func",))
        self.assertEqual(status, 0, output)

    def test_insertion_and_skew(self):
        status, output = self.judge(self.reports({("func", "slow"): {"latest": 610.0, "earliest": 490.0}}))
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL  clk insertion at most 610.0 ps (limit 595)", output)
        self.assertIn("FAIL  clk skew at slow 120.0 ps (limit 100)", output)

    def test_shift_and_pclk_skew_reported_only(self):
        # The specification's clock limits are of the functional clk, so these are info lines.
        texts = self.reports({("shift", "slow"): {"latest": 640.0, "earliest": 480.0}}, pclk_skew=180.0)
        status, output = self.judge(texts)
        self.assertEqual(status, 0, output)
        self.assertIn("info  shift clk at slow: 54324 clock pins, insertion 480.0 to 640.0 ps, skew 160.0 ps", output)
        self.assertIn("info  func pclk at fast: 701 clock pins, insertion 250.0 to 430.0 ps, skew 180.0 ps", output)

    def test_missing_shift_report(self):
        status, output = self.judge(self.reports(modes=("func",)))
        self.assertEqual(status, 1, output)
        self.assertIn("could not run: no report of the shift mode at the slow corner", output)

    def test_repeated_report(self):
        texts = self.reports()
        paths = [self.write(f"{index}.txt", text) for index, text in enumerate(texts.values())]
        paths.append(self.write("again.txt", texts[("shift", "fast")]))
        result = subprocess.run([sys.executable, SCRIPT, *paths, "--modes", *MODES], capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("repeats the shift mode at the fast corner", result.stdout)

    def test_unexpected_mode(self):
        texts = self.reports()
        texts[("capture", "slow")] = report("capture", "slow")
        status, output = self.judge(texts)
        self.assertEqual(status, 1, output)
        self.assertIn("unexpected report of the capture mode", output)

    def test_missing_lines(self):
        for prefix, message in (("slack hold", "has no hold slack"),
                                ("mode", "has no mode line"),
                                ("clock pclk", "has no arrivals of pclk"),
                                ("path hold scan_in", "lists no hold path of class scan_in"),
                                ("path setup scan_out", "lists no setup path of class scan_out")):
            with self.subTest(prefix=prefix):
                status, output = self.judge(self.reports({("shift", "fast"): {"drop": (prefix,)}}))
                self.assertEqual(status, 1, output)
                self.assertIn(message, output)

    def test_unparsed_line(self):
        for line in ("slack hold fast 3.0 0.0", "path hold worst x r1/SI r0/QN", "clock clk 10 1.0 0.5 a/CLK",
                     "warning: something"):
            with self.subTest(line=line):
                status, output = self.judge(self.reports({("shift", "slow"): {"extra": (line,)}}))
                self.assertEqual(status, 1, output)
                self.assertIn(f"cannot read '{line}'", output)

    def test_missing_report_file(self):
        texts = self.reports()
        paths = [self.write(f"{index}.txt", text) for index, text in enumerate(texts.values())]
        paths[3] = os.path.join(self.temp.name, "shift_fast", "report.txt")
        log = self.write("session.log", "Error: flat_timing.tcl, 60 no instance of wdec_lane in wdec_top\n")
        logs = ["--log", log] * 4
        result = subprocess.run([sys.executable, SCRIPT, *paths, "--modes", *MODES, *logs],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("wrote no report", result.stdout)
        self.assertIn("no instance of wdec_lane", result.stdout)

    def test_ideal_clocks(self):
        texts = self.reports(modes=("func",), clocks="ideal", latest=0.0, earliest=0.0)
        status, output = self.judge(texts, modes=("func",))
        self.assertEqual(status, 1, output)
        self.assertIn("failing: ideal clocks", output)
        status, output = self.judge(texts, "--ideal-clocks", modes=("func",))
        self.assertEqual(status, 0, output)

    def test_stopped_session(self):
        log = self.write("session.log", "Error: flat_timing.tcl, 24 flat timing: missing top SPEF of the slow "
                                        "corner (x.spef)\n")
        texts = self.reports({("func", "slow"): {"end": False}})
        status, output = self.judge(texts, "--log", log)
        self.assertEqual(status, 1, output)
        self.assertIn("no end line", output)
        self.assertIn("missing top SPEF of the slow corner", output)

    def test_watched_endpoint(self):
        watch = self.write("watch.txt", f"# thinnest hold in sign-off\n{WATCHED}\n")
        status, output = self.judge(self.reports(watch=3.8), "--watch", watch)
        self.assertEqual(status, 0, output)
        self.assertIn(f"info  func hold at fast into {WATCHED}: 3.8 ps from r5/QN", output)

        status, output = self.judge(self.reports({("func", "fast"): {"watch": None}}, watch=3.8), "--watch", watch)
        self.assertEqual(status, 1, output)
        self.assertIn(f"the func report at the fast corner gives no slack of {WATCHED}", output)

        status, output = self.judge(self.reports({("shift", "slow"): {"watch": "none"}}, watch=3.8),
                                    "--watch", watch)
        self.assertEqual(status, 1, output)
        self.assertIn(f"FAIL  shift hold at slow into {WATCHED}: no timed path", output)

        empty = self.write("empty.txt", "# nothing\n")
        status, output = self.judge(self.reports(watch=3.8), "--watch", empty)
        self.assertEqual(status, 1, output)
        self.assertIn("names no endpoint", output)


if __name__ == "__main__":
    unittest.main()
