"""Tests of the DEF net splice"""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "def_splice.py")

BASE = """VERSION 5.8 ;
DESIGN top ;
NETS 3 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 10 10 ) ( 20 10 ) ;
    - b ( u2 Y ) ( u3 A ) + USE SIGNAL ;
    - c ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M3 ( 5 5 ) ( 5 9 ) ;
END NETS
END DESIGN
"""

ROUTED = """VERSION 5.8 ;
DESIGN top ;
NETS 3 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL ;
    - b ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 30 30 ) ( 40 30 ) ;
    - c ( u3 Y ) ( u4 A ) + USE SIGNAL ;
END NETS
END DESIGN
"""


class DefSpliceTest(unittest.TestCase):
    def run_splice(self, expect):
        folder = tempfile.mkdtemp()
        paths = {name: os.path.join(folder, name + ".def") for name in ("base", "routed", "out")}
        open(paths["base"], "w").write(BASE)
        open(paths["routed"], "w").write(ROUTED)
        result = subprocess.run([sys.executable, SCRIPT, "--base", paths["base"], "--routed", paths["routed"],
                                 "--expect", str(expect), "--out", paths["out"]], capture_output=True, text=True)
        out = open(paths["out"]).read() if os.path.exists(paths["out"]) else ""
        return result, out

    def test_takes_the_routed_nets_and_keeps_the_others(self):
        result, out = self.run_splice(1)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("( 30 30 ) ( 40 30 )", out)
        self.assertIn("( 10 10 ) ( 20 10 )", out)
        self.assertIn("( 5 5 ) ( 5 9 )", out)

    def test_fails_on_a_wrong_count(self):
        result, out = self.run_splice(2)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("expected 2", result.stderr)
        self.assertEqual(out, "")


if __name__ == "__main__":
    unittest.main()
