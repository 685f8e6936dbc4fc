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

    def check(self, components, *extra, die=(0, 0, 22000, 10000)):
        path = os.path.join(self.temp.name, "test.def")
        with open(path, "w") as handle:
            handle.write(design(components, die))
        result = subprocess.run([sys.executable, SCRIPT, path, "--lef", self.lef, "--halo", "1", *extra],
                                capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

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

    def test_unknown_master(self):
        status, output = self.check([("c1", "CELL_B", 1000, 1000, "N")], "--aspect", "2.2")
        self.assertEqual(status, 1, output)
        self.assertIn("could not run: c1: master CELL_B is in no LEF read", output)


if __name__ == "__main__":
    unittest.main()
