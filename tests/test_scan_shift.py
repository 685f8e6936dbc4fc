# Scan shift check tests

import json
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "scan_shift.py")

# Two chains: a buffer and two flip-flops, and one flip-flop behind an inverter
BLOCK = """
module block (clk, scan_in, scan_out, d);
 input clk;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input d;
 wire a, b, c, n1, n2;
 BUFx2_ASAP7_75t_R u_buf (.A(scan_in[0]), .Y(n1));
 SDFHx1_ASAP7_75t_R \\r[0]  (.CLK(clk), .D(d), .SE(1'b1), .SI(n1), .QN(a));
 SDFHx1_ASAP7_75t_L r1 (.CLK(clk), .D(a), .SE(1'b1), .SI(a), .QN(b));
 INVx1_ASAP7_75t_R u_inv (.A(scan_in[1]), .Y(n2));
 SDFHx1_ASAP7_75t_R r2 (.CLK(clk), .D(d), .SE(1'b1), .SI(n2), .QN(c));
 assign scan_out[0] = b;
 assign scan_out[1] = c;
endmodule
"""

# A top whose first two chains pass the block and whose last chain is its own flip-flop
TOP = """
module top (clk, scan_in, scan_out);
 input clk;
 input [2:0] scan_in;
 output [2:0] scan_out;
 wire x;
 block u_block (.clk(clk), .scan_in({scan_in[1], scan_in[0]}), .scan_out({scan_out[1], scan_out[0]}), .d(1'b0));
 SDFHx1_ASAP7_75t_R r9 (.CLK(clk), .D(1'b0), .SE(1'b1), .SI(scan_in[2]), .QN(x));
 BUFx4_ASAP7_75t_R u_out (.A(x), .Y(scan_out[2]));
endmodule
"""


def run(*args):
    result = subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class ScanShiftTest(unittest.TestCase):
    def setUp(self):
        self.temp = tempfile.TemporaryDirectory()
        self.folder = os.path.join(self.temp.name, "shift")

    def tearDown(self):
        self.temp.cleanup()

    def write(self, name, text):
        path = os.path.join(self.temp.name, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def prepare(self, *extra):
        block = self.write("block.v", BLOCK)
        top = self.write("top.v", TOP)
        return run("prepare", self.folder, "--top", "top", "--netlist", top, "--netlist", block, *extra)

    def chains(self):
        with open(os.path.join(self.folder, "chains.json")) as handle:
            return {chain["index"]: chain for chain in json.load(handle)["chains"]}

    def shift(self, delays, inverted=None):
        """Write the output that chains of these lengths give for the pattern."""
        with open(os.path.join(self.folder, "pattern.txt")) as handle:
            rows = [line.strip() for line in handle if line.strip()]
        width = len(rows[0])
        chains = self.chains()
        lines = []
        for step in range(1, len(rows) + 1):
            bits = []
            for column in range(width):
                index = width - 1 - column
                delay = delays[index]
                flip = chains[index]["inverted"] if inverted is None else inverted
                bits.append("x" if step < delay else str(int(rows[step - delay][column]) ^ flip))
            lines.append("".join(bits))
        with open(os.path.join(self.folder, "shifted.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def test_trace(self):
        status, output = self.prepare()
        self.assertEqual(status, 0, output)
        chains = self.chains()
        self.assertEqual([chains[index]["length"] for index in range(3)], [2, 1, 1])
        self.assertEqual([chains[index]["inverted"] for index in range(3)], [False, False, True])
        self.assertEqual(chains[0]["blocks"], ["u_block/scan_in[0]"])
        self.assertIn("block: 3 of 3 scan flip-flops lie on the chains", output)

    def test_record(self):
        record = self.write("chains.txt", "chain 0 clk 2\nchain 1 clk 1\n")
        status, output = self.prepare("--record", f"block={record}")
        self.assertEqual(status, 0, output)
        wrong = self.write("wrong.txt", "chain 0 clk 3\n")
        status, output = self.prepare("--record", f"block={wrong}")
        self.assertEqual(status, 1, output)
        self.assertIn("block chain 0 holds 2 flip-flops", output)

    def test_chain_count(self):
        status, output = self.prepare("--chains", "3")
        self.assertEqual(status, 0, output)
        status, output = self.prepare("--chains", "45")
        self.assertEqual(status, 1, output)
        self.assertIn("could not run: top has 3 scan chains, 45 expected", output)

    def test_fork(self):
        self.write("block.v", BLOCK)
        forked = BLOCK.replace(".SI(n2)", ".SI(n1)")
        block = self.write("forked.v", forked)
        top = self.write("top.v", TOP)
        status, output = run("prepare", self.folder, "--top", "top", "--netlist", top, "--netlist", block)
        self.assertEqual(status, 1, output)
        self.assertIn("reaches 2 scan stops", output)

    def test_good_shift(self):
        self.assertEqual(self.prepare()[0], 0)
        self.shift({0: 2, 1: 1, 2: 1})
        result = os.path.join(self.temp.name, "result.txt")
        status, output = run("check", self.folder, "--result", result)
        self.assertEqual(status, 0, output)
        with open(result) as handle:
            self.assertRegex(handle.read(), r"^PASS scan-shift: 3 of 3 chains of top")

    def test_length_off_by_one(self):
        self.assertEqual(self.prepare()[0], 0)
        self.shift({0: 3, 1: 1, 2: 1})
        status, output = run("check", self.folder)
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL  chain 0: 3 cycles, netlist 2", output)

    def test_wrong_polarity(self):
        self.assertEqual(self.prepare()[0], 0)
        self.shift({0: 2, 1: 1, 2: 1}, inverted=True)
        status, output = run("check", self.folder)
        self.assertEqual(status, 1, output)
        self.assertIn("opposite polarity", output)

    def test_no_output(self):
        self.assertEqual(self.prepare()[0], 0)
        log = self.write("sim.log", "compiling\nerror: no module SDFHx1_ASAP7_75t_R\n")
        status, output = run("check", self.folder, "--log", log)
        self.assertEqual(status, 1, output)
        self.assertIn("could not run", output)
        self.assertIn("no module SDFHx1_ASAP7_75t_R", output)


if __name__ == "__main__":
    unittest.main()
