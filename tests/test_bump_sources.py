# Bump source generator tests

import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "bump_sources.py")
CONFIG = os.path.join(ROOT, "signoff", "wdec_top.toml")

sys.path.insert(0, os.path.join(ROOT, "scripts"))
import bump_sources  # noqa: E402

# A grid with one 2 um M9 strap of each net
DEF = """VERSION 5.8 ;
UNITS DISTANCE MICRONS 1000 ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 16760 2151 ) ( 16760 259209 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 20960 2151 ) ( 20960 259209 ) ;
END SPECIALNETS
"""

POINTS = """[power]
sources.VDD = [
    ["M9", 16.76, 30.68],
]
sources.VSS = [
    ["M9", %s, 80.68],
]
"""


def run(*args):
    result = subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class BumpSourcesTest(unittest.TestCase):
    def test_committed_config_matches(self):
        status, output = run(CONFIG, "--check")
        self.assertEqual(status, 0, output)

    def test_changed_point_fails(self):
        with tempfile.TemporaryDirectory() as temp:
            copy = os.path.join(temp, "top.toml")
            shutil.copy(CONFIG, copy)
            text = open(copy).read()
            self.assertIn('["M9", 16.76, 23.48]', text)
            open(copy, "w").write(text.replace('["M9", 16.76, 23.48]', '["M9", 16.76, 24.48]', 1))
            status, output = run(copy, "--check")
            self.assertEqual(status, 1, output)
            self.assertIn("differ from the bump map", output)

    def test_missing_block_fails(self):
        with tempfile.TemporaryDirectory() as temp:
            copy = os.path.join(temp, "top.toml")
            open(copy, "w").write('[power]\ncorner = "slow"\n')
            status, output = run(copy, "--check")
            self.assertEqual(status, 1, output)
            self.assertIn("no single sources", output)

    def test_points_on_straps_of_their_net(self):
        with tempfile.TemporaryDirectory() as temp:
            grid = os.path.join(temp, "grid.def")
            open(grid, "w").write(DEF)
            good = os.path.join(temp, "good.toml")
            open(good, "w").write(POINTS % "20.96")
            status, output = run(good, "--def", grid)
            self.assertEqual(status, 0, output)
            # a VSS point on the VDD strap fails
            bad = os.path.join(temp, "bad.toml")
            open(bad, "w").write(POINTS % "16.76")
            status, output = run(bad, "--def", grid)
            self.assertEqual(status, 1, output)
            self.assertIn("lie on no M9 strap of their net", output)

    def test_each_pad_feeds_straps_of_its_net_under_it(self):
        points = bump_sources.sources()
        self.assertEqual(len(points["VDD"]), 315)
        self.assertEqual(len(points["VSS"]), 235)
        first = [p for p in points["VDD"] if 22 <= p[1] <= 39 and p[0] < 31]
        self.assertEqual(sorted({p[0] for p in first}), [16.76, 25.16])
        self.assertEqual(sorted({p[1] for p in first}), [23.48, 27.08, 30.68, 34.28, 37.88])
        vdd_straps = set(bump_sources.strap_centres("VDD"))
        self.assertFalse(vdd_straps & {p[0] for p in points["VSS"]})

    def test_eight_lane_map_spans_its_die(self):
        points = bump_sources.sources("wdec_top8")
        xs = [x for net in points.values() for x, _ in net]
        self.assertGreater(max(xs), 654.91)
        self.assertLess(max(xs) + 1.0, 680.83)
        self.assertEqual(len(points["VDD"]), 350)
        self.assertEqual(len(points["VSS"]), 265)
        # every VDD pad feeds two straps, ten points
        self.assertEqual(len(points["VDD"]), 14 * 5 // 2 * 10)

    def test_map_past_its_die_fails(self):
        saved = dict(bump_sources.MAPS["wdec_top8"])
        try:
            bump_sources.MAPS["wdec_top8"]["columns"] = 15
            with self.assertRaises(SystemExit):
                bump_sources.sources("wdec_top8")
            bump_sources.MAPS["wdec_top8"].update(saved)
            bump_sources.MAPS["wdec_top8"]["first_y"] = 60.0
            with self.assertRaises(SystemExit):
                bump_sources.sources("wdec_top8")
        finally:
            bump_sources.MAPS["wdec_top8"].update(saved)


if __name__ == "__main__":
    unittest.main()
