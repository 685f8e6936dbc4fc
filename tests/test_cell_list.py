# Cell list tests

import gzip
import os
import re
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "cell_list.py")
CASES = os.path.join(ROOT, "tests", "cases", "cell_list")
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import cell_list  # noqa: E402

GROUPS = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
SUFFIX = {"LVT": "L", "RVT": "R", "SLVT": "SL", "SRAM": "SRAM"}


def build_kit(folder):
    """Lay out the small test library as the kit does; returns the Liberty folder."""
    liberty = os.path.join(folder, "lib", "NLDM")
    lef = os.path.join(folder, "lef")
    os.makedirs(liberty)
    os.makedirs(lef)

    def put(template, file_name, flavour):
        with open(os.path.join(CASES, f"kit_{template}.lib")) as handle:
            text = handle.read()
        text = text.replace("@VT@", SUFFIX[flavour]).replace("@FLAVOUR@", flavour)
        with open(os.path.join(liberty, file_name), "w") as handle:
            handle.write(text)

    for group in GROUPS:
        for flavour in ("LVT", "RVT", "SLVT"):
            put(group, f"asap7sc7p5t_{group}_{flavour}_SS_nldm_211120.lib", flavour)
    for flavour in ("LVT", "RVT", "SLVT"):
        put("FAKE", f"asap7sc7p5t_DFFHQNV2X_{flavour}_SS_nldm_FAKE.lib", flavour)
    put("SIMPLE", "asap7sc7p5t_SIMPLE_SRAM_SS_nldm_211120.lib", "SRAM")
    shutil.copy(os.path.join(CASES, "kit.lef"), os.path.join(lef, "asap7sc7p5t_test.lef"))
    return liberty


def run_script(*args, env=None):
    result = subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True, env=env)
    return result.returncode, result.stdout + result.stderr


def read_list(folder, name):
    with open(os.path.join(folder, name)) as handle:
        return set(handle.read().split())


class RealKitTest(unittest.TestCase):
    """The installed ASAP7 kit, SS corner."""

    @classmethod
    def setUpClass(cls):
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise AssertionError("FLOW_HOME is not set, so the installed kit cannot be checked")
        cls.temp = tempfile.TemporaryDirectory()
        print(f"\nreading the installed kit under {flow_home}", file=sys.stderr, flush=True)
        cls.status, cls.output = run_script(cls.temp.name)
        if cls.status == 0:
            cls.approved = read_list(cls.temp.name, "approved.txt")
            cls.dont_use = read_list(cls.temp.name, "dont_use.txt")

    @classmethod
    def tearDownClass(cls):
        cls.temp.cleanup()

    def setUp(self):
        self.assertEqual(self.status, 0, self.output)

    def test_known_banned(self):
        for base in ("AOI333xp33", "OAI333xp33", "AOI222xp33", "INVxp33", "INVxp67", "NAND2xp5",
                     "NAND2x1p5", "CKINVDCx5p33", "CKINVDCx6p67", "ICGx2p67DC", "HB1xp67"):
            for suffix in ("L", "R", "SL"):
                name = f"{base}_ASAP7_75t_{suffix}"
                self.assertIn(name, self.dont_use)
                self.assertNotIn(name, self.approved)

    def test_known_approved(self):
        for base in ("INVx1", "NAND2x1", "DFFHQNx1", "SDFHx1", "ICGx1", "BUFx12f", "ICGx4DC", "AOI221x1"):
            for suffix in ("L", "R", "SL"):
                name = f"{base}_ASAP7_75t_{suffix}"
                self.assertIn(name, self.approved)
                self.assertNotIn(name, self.dont_use)

    def test_sram_flavour_and_fake_flops_excluded(self):
        sram = [name for name in self.dont_use if name.endswith("_SRAM")]
        self.assertIn("INVx1_ASAP7_75t_SRAM", sram)
        self.assertFalse([name for name in self.approved if name.endswith("_SRAM")])
        for suffix in ("L", "R", "SL"):
            self.assertIn(f"DFFHQNV2Xx1_ASAP7_75t_{suffix}", self.dont_use)
            self.assertIn(f"DFFHQNH2V2Xx1_ASAP7_75t_{suffix}", self.dont_use)

    def test_lists_are_complements(self):
        self.assertFalse(self.approved & self.dont_use)
        for name in self.approved:
            self.assertIsNone(re.search(r"x\d*p\d", name), name)
            self.assertRegex(name, r"_ASAP7_75t_(L|R|SL)$")
        counts = [len([name for name in self.approved if name.endswith("_" + suffix)])
                  for suffix in ("L", "R", "SL")]
        self.assertEqual(len(set(counts)), 1, counts)
        self.assertGreater(counts[0], 100)

    def test_summary(self):
        self.assertIn("corner SS", self.output)
        self.assertIn("Physical-only cells without a Liberty view are outside the rule", self.output)
        for name in ("TAPCELL_ASAP7_75t_R", "FILLERxp5_ASAP7_75t_R", "DECAPx1_ASAP7_75t_R"):
            self.assertNotIn(name, self.approved | self.dont_use)


class SmallKitTest(unittest.TestCase):
    """The small test library under tests/cases/cell_list."""

    APPROVED_BASES = {
        "NAND2x1", "INVx1", "BUFx2", "BUFx12f", "AOI221x1", "AO333x1", "A2O1A1O1Ix1",
        "OAI21x1", "DFFHQNx1", "SDFHx1", "ICGx1",
    }

    def setUp(self):
        self.temp = tempfile.TemporaryDirectory()
        self.liberty = build_kit(os.path.join(self.temp.name, "kit"))
        self.out = os.path.join(self.temp.name, "out")

    def tearDown(self):
        self.temp.cleanup()

    def check_lists(self):
        status, output = run_script(self.out, "--liberty-dir", self.liberty)
        self.assertEqual(status, 0, output)
        approved = read_list(self.out, "approved.txt")
        expected = {f"{base}_ASAP7_75t_{suffix}" for base in self.APPROVED_BASES for suffix in ("L", "R", "SL")}
        self.assertEqual(approved, expected)
        dont_use = read_list(self.out, "dont_use.txt")
        self.assertEqual(len(dont_use), 33)
        for name in ("AOI222x1_ASAP7_75t_R", "OAI33x1_ASAP7_75t_SL", "A2O1A1O1A1Ix1_ASAP7_75t_L",
                     "NAND2xp5_ASAP7_75t_R", "CKINVDCx5p33_ASAP7_75t_L", "DFFHQNV2Xx1_ASAP7_75t_R",
                     "NAND2x1_ASAP7_75t_SRAM"):
            self.assertIn(name, dont_use)
        return output

    def test_classification(self):
        output = self.check_lists()
        self.assertRegex(output, r"LVT\s+21\s+11\s+6\s+4\s+0\s+1")
        self.assertRegex(output, r"SRAM\s+3\s+0\s+2\s+0\s+3\s+0")
        self.assertIn("(3: DECAPx1, FILLERxp5, TAPCELL)", output)
        self.assertIn("(1: DFHV2Xx1)", output)

    def test_gzipped_liberty(self):
        for name in os.listdir(self.liberty):
            if "_SIMPLE_" in name or "_SEQ_" in name:
                path = os.path.join(self.liberty, name)
                with open(path, "rb") as source, gzip.open(path + ".gz", "wb") as target:
                    target.write(source.read())
                os.remove(path)
        self.check_lists()

    def test_other_corners_are_not_read(self):
        shutil.copy(os.path.join(CASES, "bad_syntax.lib"),
                    os.path.join(self.liberty, "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib"))
        self.check_lists()

    def test_pin_counts(self):
        cells = {cell.name: cell for cell in cell_list.parse_liberty(
            os.path.join(self.liberty, "asap7sc7p5t_SEQ_RVT_SS_nldm_211120.lib"))}
        # pins of the test_cell view are not the cell's own
        self.assertEqual(cells["SDFHx1_ASAP7_75t_R"].inputs, 4)
        self.assertEqual(cells["ICGx1_ASAP7_75t_R"].inputs, 3)
        fake = cell_list.parse_liberty(os.path.join(self.liberty, "asap7sc7p5t_DFFHQNV2X_RVT_SS_nldm_FAKE.lib"))
        self.assertEqual(fake[0].inputs, 3)
        self.assertEqual(fake[0].pins["QN1"], "output")

    def expect_failure(self, message, *extra):
        status, output = run_script(self.out, "--liberty-dir", self.liberty, *extra)
        self.assertEqual(status, 1, output)
        self.assertIn(message, output)
        self.assertFalse(os.path.exists(os.path.join(self.out, "approved.txt")))

    def replace(self, bad_file, kit_file="asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib"):
        shutil.copy(os.path.join(CASES, bad_file), os.path.join(self.liberty, kit_file))

    def test_no_liberty(self):
        for name in os.listdir(self.liberty):
            os.remove(os.path.join(self.liberty, name))
        self.expect_failure("no Liberty found for corner SS")

    def test_missing_group(self):
        os.remove(os.path.join(self.liberty, "asap7sc7p5t_SEQ_LVT_SS_nldm_211120.lib"))
        self.expect_failure("no Liberty found for SEQ LVT SS")

    def test_file_without_cells(self):
        self.replace("bad_no_cells.lib")
        self.expect_failure("no cells")

    def test_unparsed_cell_header(self):
        self.replace("bad_cell_header.lib")
        self.expect_failure("unparsed cell header")

    def test_unparsed_text(self):
        self.replace("bad_syntax.lib")
        self.expect_failure("unparsed text")

    def test_unknown_drive(self):
        self.replace("bad_drive.lib")
        self.expect_failure("cannot classify the drive of NAND2_ASAP7_75t_R")

    def test_flavour_mismatch(self):
        shutil.copy(os.path.join(self.liberty, "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib"),
                    os.path.join(self.liberty, "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib"))
        self.expect_failure("NAND2x1_ASAP7_75t_L is not of flavour RVT")

    def test_no_lef(self):
        shutil.rmtree(os.path.join(self.temp.name, "kit", "lef"))
        self.expect_failure("no LEF folder")

    def test_no_liberty_folder(self):
        env = {key: value for key, value in os.environ.items() if key != "FLOW_HOME"}
        status, output = run_script(self.out, env=env)
        self.assertEqual(status, 1, output)
        self.assertIn("set FLOW_HOME or give --liberty-dir", output)


if __name__ == "__main__":
    unittest.main(verbosity=2)
