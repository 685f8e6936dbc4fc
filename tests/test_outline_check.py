# Utilization, channel and outline check tests

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "outline_check.py")

LEF = """
MACRO CELL_A
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
END CELL_A
MACRO TAP
  CLASS CORE WELLTAP ;
  SIZE 0.5 BY 1.0 ;
END TAP
MACRO FILL
  CLASS CORE SPACER ;
  SIZE 2.0 BY 1.0 ;
END FILL
MACRO RAM
  CLASS BLOCK ;
  SIZE 4.0 BY 2.0 ;
END RAM
"""


def design(components, die=(0, 0, 22000, 10000)):
    """A DEF of ten rows of 20 um over a 2 um margin, in units of 1 nm."""
    rows = "\n".join(f"ROW ROW_{index} site 1000 {1000 + 1000 * index} N DO 20 BY 1 STEP 1000 0 ;"
                     for index in range(8))
    parts = "\n".join(f"    - {name} {master} + PLACED ( {x} {y} ) {orientation} ;"
                      for name, master, x, y, orientation in components)
    return (f"VERSION 5.8 ;\nDESIGN test ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} ) ;\n{rows}\n"
            f"COMPONENTS {len(components)} ;\n{parts}\nEND COMPONENTS\nEND DESIGN\n")


class OutlineTest(unittest.TestCase):
    def setUp(self):
        self.temp = tempfile.TemporaryDirectory()
        self.lef = os.path.join(self.temp.name, "cells.lef")
        with open(self.lef, "w") as handle:
            handle.write(LEF)

    def tearDown(self):
        self.temp.cleanup()

    def check(self, components, *extra, die=(0, 0, 22000, 10000), halo=("--halo", "1")):
        path = os.path.join(self.temp.name, "test.def")
        with open(path, "w") as handle:
            handle.write(design(components, die))
        result = subprocess.run([sys.executable, SCRIPT, path, "--lef", self.lef, *halo, *extra],
                                capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def settings(self, name, text):
        path = os.path.join(self.temp.name, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def test_utilization(self):
        # Core 20 x 8 um less the RAM grown by its halo (6 x 4 um): 136 um2, with 34 um2 of cells and taps
        cells = [(f"c{index}", "CELL_A", 1000 + 1000 * (index % 20), 1000 + 1000 * (index // 20), "N")
                 for index in range(33)]
        cells += [("t1", "TAP", 1000, 2000, "N"), ("t2", "TAP", 2000, 2000, "N"), ("f1", "FILL", 3000, 2000, "N")]
        cells += [("u_ram", "RAM", 10000, 5000, "N")]
        status, output = self.check(cells, "--max-utilization", "25", "--aspect", "2.2")
        self.assertEqual(status, 0, output)
        self.assertIn("utilization 25.0% (at most 25%)", output)
        status, output = self.check(cells, "--max-utilization", "24", "--aspect", "2.2")
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL outline", output)

    def test_channels(self):
        blocks = [("b0", "RAM", 2000, 1000, "N"), ("b1", "RAM", 8000, 1000, "N"), ("b2", "RAM", 2000, 6000, "FS")]
        status, output = self.check(blocks, "--max-channel", "2", "--aspect", "2.2")
        self.assertEqual(status, 0, output)
        self.assertIn("widest channel 2.00 um", output)
        blocks[1] = ("b1", "RAM", 9000, 1000, "N")
        status, output = self.check(blocks, "--max-channel", "2", "--aspect", "2.2")
        self.assertEqual(status, 1, output)
        self.assertIn("widest channel 3.00 um (at most 2)", output)

    def test_outline(self):
        cells = [("c1", "CELL_A", 1000, 1000, "N")]
        status, output = self.check(cells, "--aspect", "2.5", "--aspect-tolerance", "0.05")
        self.assertEqual(status, 1, output)
        self.assertIn("2.200:1 (planned 2.5:1 within 5%)", output)

    def test_settings_source(self):
        # The RAM's halo comes from the sourced settings unless the derived file sets its own after them
        cells = [(f"c{index}", "CELL_A", 1000 + 1000 * (index % 20), 1000 + 1000 * (index // 20), "N")
                 for index in range(34)]
        cells += [("u_ram", "RAM", 10000, 5000, "N")]
        self.settings("base.tcl", "# Base\nset macro_halo 1.0\nset spine_height 47.52\n")
        derived = self.settings("derived.tcl", "# Derived\nsource [file join [file dirname [info script]] base.tcl]\n"
                                               "set spine_height 56.16\n")
        status, output = self.check(cells, "--aspect", "2.2", halo=("--settings", derived))
        self.assertEqual(status, 0, output)
        self.assertIn("utilization 25.0% (no limit)", output)
        halo_free = self.settings("halo_free.tcl", "source [file join [file dirname [info script]] base.tcl]\n"
                                                   "set macro_halo 0\n")
        status, output = self.check(cells, "--aspect", "2.2", halo=("--settings", halo_free))
        self.assertEqual(status, 0, output)
        self.assertIn("utilization 22.4% (no limit)", output)

    def test_settings_bad_source(self):
        missing = self.settings("missing.tcl", "source [file join [file dirname [info script]] gone.tcl]\n")
        status, output = self.check([("c1", "CELL_A", 1000, 1000, "N")], "--aspect", "2.2", halo=("--settings", missing))
        self.assertEqual(status, 1, output)
        self.assertIn("could not run", output)
        self.assertIn("gone.tcl does not exist", output)
        looped = self.settings("looped.tcl", "source [file join [file dirname [info script]] looped.tcl]\n")
        status, output = self.check([("c1", "CELL_A", 1000, 1000, "N")], "--aspect", "2.2", halo=("--settings", looped))
        self.assertEqual(status, 1, output)
        self.assertIn("sources itself", output)
        computed = self.settings("computed.tcl", "source [glob *.tcl]\nset macro_halo 1.0\n")
        status, output = self.check([("c1", "CELL_A", 1000, 1000, "N")], "--aspect", "2.2", halo=("--settings", computed))
        self.assertEqual(status, 1, output)
        self.assertIn("not a plain 'set NAME VALUE' command: source [glob", output)

    def test_derivative_settings(self):
        sys.path.insert(0, os.path.join(ROOT, "scripts"))
        from check_floorplan import Settings
        derivative = Settings(os.path.join(ROOT, "flow", "wdec_top8.tcl"))
        self.assertGreater(derivative.number("macro_halo"), 0)

    def test_unknown_master(self):
        status, output = self.check([("c1", "CELL_B", 1000, 1000, "N")], "--aspect", "2.2")
        self.assertEqual(status, 1, output)
        self.assertIn("could not run: c1: master CELL_B is in no LEF read", output)


if __name__ == "__main__":
    unittest.main()
