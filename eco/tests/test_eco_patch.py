# ECO patch tests

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "eco_patch.py")

LIBERTY = """library (small) {
  cell (AND2x2_ASAP7_75t_R) {
    area : 0.087;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A * B)";
    }
  }
  cell (INVx1_ASAP7_75t_R) {
    area : 0.044;
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!A";
    }
  }
  cell (BUFx2_ASAP7_75t_R) {
    area : 0.058;
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "A";
    }
  }
  cell (DFFHQNx1_ASAP7_75t_R) {
    area : 0.29;
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
  }
  cell (SDFHx1_ASAP7_75t_R) {
    area : 0.37;
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)";
    }
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    pin (SE) {
      direction : input;
    }
    pin (SI) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
  }
}
"""

# Released: c takes a & b through a buffer, and every register is in the scan chain
OLD = """module top(clk, scan_en, scan_in, x, y, scan_out);
  input clk; input scan_en; input scan_in; input x; input y; output scan_out;
  wire a_n, b_n, c_n, a, b, and_ab, and_buf;
  SDFHx1_ASAP7_75t_R \\a$_DFF_P_  (.CLK(clk), .D(x), .SE(scan_en), .SI(scan_in), .QN(a_n));
  SDFHx1_ASAP7_75t_R \\b$_DFF_P_  (.CLK(clk), .D(y), .SE(scan_en), .SI(a_n), .QN(b_n));
  SDFHx1_ASAP7_75t_R \\c$_DFF_P_  (.CLK(clk), .D(and_buf), .SE(scan_en), .SI(b_n), .QN(scan_out));
  INVx1_ASAP7_75t_R _1_ (.A(a_n), .Y(a));
  INVx1_ASAP7_75t_R _2_ (.A(b_n), .Y(b));
  AND2x2_ASAP7_75t_R _3_ (.A(a), .B(b), .Y(and_ab));
  BUFx2_ASAP7_75t_R rebuffer1 (.A(and_ab), .Y(and_buf));
endmodule
"""

# Changed: c takes a & !b, and a new register e holds a
NEW = """module top(clk, scan_en, scan_in, x, y, scan_out);
  input clk; input scan_en; input scan_in; input x; input y; output scan_out;
  wire a_n, b_n, c_n, e_n, a, n1, n2;
  DFFHQNx1_ASAP7_75t_R \\a$_DFF_P_  (.CLK(clk), .D(x), .QN(a_n));
  DFFHQNx1_ASAP7_75t_R \\b$_DFF_P_  (.CLK(clk), .D(y), .QN(b_n));
  DFFHQNx1_ASAP7_75t_R \\c$_DFF_P_  (.CLK(clk), .D(n2), .QN(c_n));
  DFFHQNx1_ASAP7_75t_R \\e$_DFF_P_  (.CLK(clk), .D(n1), .QN(e_n));
  INVx1_ASAP7_75t_R _7_ (.A(a_n), .Y(n1));
  AND2x2_ASAP7_75t_R _8_ (.A(n1), .B(b_n), .Y(n2));
endmodule
"""


def run(*args):
    result = subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class PatchTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.path = self.folder.name
        for name, text in (("cells.lib", LIBERTY), ("old.v", OLD), ("new.v", NEW)):
            with open(os.path.join(self.path, name), "w") as file:
                file.write(text)
        self.args = ["--old", os.path.join(self.path, "old.v"), "--new", os.path.join(self.path, "new.v"),
                     "--liberty", os.path.join(self.path, "cells.lib")]

    def tearDown(self):
        self.folder.cleanup()

    def test_patch_reuses_old_nets_and_sweeps(self):
        code, output = run(*self.args, "--out", self.path)
        self.assertEqual(code, 0, output)
        self.assertIn("Changed sinks: 2", output)
        with open(os.path.join(self.path, "edits.txt")) as file:
            edits = file.read()
        self.assertIn("add e$_DFF_P_ DFFHQNx1_ASAP7_75t_R", edits)
        self.assertIn("clock e$_DFF_P_ CLK clk", edits)
        self.assertIn("connect eco1__8_ A a\n", edits)
        self.assertIn("connect eco1__8_ B b_n\n", edits)
        self.assertIn("connect c$_DFF_P_ D eco1_n2", edits)
        self.assertIn("remove rebuffer1", edits)
        self.assertIn("remove _3_", edits)
        self.assertIn("remove _2_", edits)
        self.assertNotIn("remove _1_", edits)
        with open(os.path.join(self.path, "report.txt")) as file:
            report = file.read()
        self.assertIn("c/D", report)
        self.assertIn("Check: 4 of 4 sinks", output)

    def test_check_fails_on_a_wrong_edit_list(self):
        code, output = run(*self.args, "--out", self.path)
        self.assertEqual(code, 0, output)
        edits = os.path.join(self.path, "edits.txt")
        with open(edits) as file:
            lines = [line for line in file if not line.startswith("connect c$_DFF_P_ D")]
        with open(edits, "w") as file:
            file.writelines(lines)
        code, output = run(*self.args, "--check", edits)
        self.assertEqual(code, 1, output)
        self.assertIn("differs at c/D", output)


if __name__ == "__main__":
    unittest.main()
