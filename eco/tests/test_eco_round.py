# ECO route round net tests

import os
import shutil
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "eco_round.py")

# a and b are routed by the round, c and d are held, e has one connection
ROUND = """VERSION 5.8 ;
DESIGN top ;
NETS 5 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 10 10 ) ( 20 10 ) ;
    - b ( PIN in ) ( u2 B )
      ( u3 A ) + USE SIGNAL
      + ROUTED M3 ( 5 5 ) ( 5 9 )
      NEW M2 ( 5 9 ) ( 8 9 ) ;
    - c ( u3 Y ) ( u4 A ) + USE SIGNAL ;
    - d ( u4 Y ) ( u5 A ) ( u6 A ) + USE SIGNAL ;
    - e ( u6 Y ) + USE SIGNAL ;
END NETS
END DESIGN
"""


class EcoRoundTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()
        self.addCleanup(shutil.rmtree, self.folder)

    def run_check(self, text, routes, count=None):
        def_path = os.path.join(self.folder, "held.def")
        routes_path = os.path.join(self.folder, "routes.txt")
        with open(def_path, "w") as handle:
            handle.write(text)
        with open(routes_path, "w") as handle:
            handle.write("".join(name + "\n" for name in routes))
        command = [sys.executable, SCRIPT, "--def", def_path, "--routes", routes_path]
        if count is not None:
            count_path = os.path.join(self.folder, "count.txt")
            with open(count_path, "w") as handle:
                handle.write(f"{count}\n")
            command += ["--count", count_path]
        result = subprocess.run(command, capture_output=True, text=True)
        return result.returncode, result.stdout

    def test_passes_routed_nets_wired_and_held_nets_bare(self):
        code, out = self.run_check(ROUND, ["a", "b"], 2)
        self.assertEqual(code, 0, out)
        self.assertIn("PASS 2 nets routed, 2 held nets left bare, nets with fewer than two connections: 1", out)

    def test_fails_a_routed_net_left_bare(self):
        code, out = self.run_check(ROUND, ["a", "b", "c"])
        self.assertEqual(code, 1)
        self.assertIn("1 net that the round routes is left bare: c", out)

    def test_fails_a_held_net_with_wires(self):
        code, out = self.run_check(ROUND, ["a"])
        self.assertEqual(code, 1)
        self.assertIn("1 held net carries wires: b", out)

    def test_passes_a_routed_net_of_one_connection(self):
        code, out = self.run_check(ROUND, ["a", "b", "e"], 2)
        self.assertEqual(code, 0, out)

    def test_fails_a_net_to_route_that_is_not_there(self):
        code, out = self.run_check(ROUND, ["a", "b", "x"])
        self.assertEqual(code, 1)
        self.assertIn("not in", out)

    def test_fails_a_wrong_count(self):
        code, out = self.run_check(ROUND, ["a", "b"], 3)
        self.assertEqual(code, 1)
        self.assertIn("the round reports 3", out)

    def test_fails_a_cut_def(self):
        code, out = self.run_check(ROUND.replace("NETS 5", "NETS 6"), ["a", "b"])
        self.assertEqual(code, 1)
        self.assertIn("declares 6 nets and lists 5", out)
        code, out = self.run_check(ROUND.split("END NETS")[0], ["a", "b"])
        self.assertEqual(code, 1)
        self.assertIn("no NETS section", out)

    def test_fails_a_missing_def(self):
        result = subprocess.run([sys.executable, SCRIPT, "--def", os.path.join(self.folder, "none.def"),
                                 "--routes", os.path.join(self.folder, "none.txt")], capture_output=True, text=True)
        self.assertEqual(result.returncode, 1)
        self.assertIn("cannot read", result.stdout)


if __name__ == "__main__":
    unittest.main()
