# Cell model tests

import os
import re
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "cell_models.py")

PRIMITIVE = """primitive latch_test (q, clk, d);
	output q; reg q;
	input clk, d;
	table
		1 0 : ? : 0;
		1 1 : ? : 1;
		0 ? : ? : -;
	endtable
endprimitive
"""

SIMPLE = """`timescale 1ns/10ps
`celldefine
module INVx1_ASAP7_75t_R (Y, A);
	output Y;
	input A;
	not (Y, A);
endmodule
`endcelldefine
""" + PRIMITIVE

SEQ = """`timescale 1ns/10ps
module LATCHx1_ASAP7_75t_R (Q, D, CLK);
	output Q;
	input D, CLK;
	latch_test (Q, CLK, D);
endmodule
""" + PRIMITIVE


class CellModelsTest(unittest.TestCase):
    def setUp(self):
        self.temp = tempfile.TemporaryDirectory()
        self.kit = os.path.join(self.temp.name, "stdcell")
        os.makedirs(self.kit)
        for name, text in (("asap7sc7p5t_SIMPLE_RVT_TT_201020.v", SIMPLE), ("asap7sc7p5t_SEQ_RVT_TT_220101.v", SEQ),
                           ("empty.v", "module TAPCELL_ASAP7_75t_R;\nendmodule\n")):
            with open(os.path.join(self.kit, name), "w") as handle:
                handle.write(text)

    def tearDown(self):
        self.temp.cleanup()

    def test_flavours(self):
        output = os.path.join(self.temp.name, "cells.v")
        result = subprocess.run([sys.executable, SCRIPT, output, "--models", self.kit], capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        with open(output) as handle:
            text = handle.read()
        modules = re.findall(r"^module (\w+)", text, re.M)
        for cell in ("INVx1", "LATCHx1", "TAPCELL"):
            for suffix in ("R", "L", "SL"):
                self.assertEqual(modules.count(f"{cell}_ASAP7_75t_{suffix}"), 1, modules)
        self.assertEqual(len(re.findall(r"^primitive latch_test", text, re.M)), 1)

    def test_no_models(self):
        output = os.path.join(self.temp.name, "cells.v")
        result = subprocess.run([sys.executable, SCRIPT, output, "--models", os.path.join(self.temp.name, "none")],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 1)
        self.assertIn("no cell model", result.stderr)


if __name__ == "__main__":
    unittest.main()
