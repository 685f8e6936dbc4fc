#!/usr/bin/env python3
"""Eight-lane copy of the top's RTL and testbench"""

import argparse
import os
import re
import sys


def edit(path, pattern, replacement, count=1):
    text = open(path).read()
    new, found = re.subn(pattern, replacement, text, flags=re.M)
    if found != count:
        sys.exit(f"top8_copy: {path}: expected {count} match(es) of '{pattern}', found {found}")
    open(path, "w").write(new)
    print(f"top8_copy: {path}: {found} edit(s)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="copy holding rtl/ and tb/, already patched with the 1.1 fix")
    parser.add_argument("--lanes", type=int, default=8)
    args = parser.parse_args()
    rtl = os.path.join(args.folder, "rtl")
    tb = os.path.join(args.folder, "tb")

    # Set the lane count in the package
    edit(os.path.join(rtl, "wdec_pkg.sv"), r"^(\s*localparam int NUM_LANES = )6;", rf"\g<1>{args.lanes};")

    # Rename the top module and its file
    old = os.path.join(rtl, "wdec_top.sv")
    new = os.path.join(rtl, "wdec_top8.sv")
    edit(old, r"^module wdec_top #\(", "module wdec_top8 #(")
    os.rename(old, new)

    # Instantiate the renamed top wherever the testbench and its harnesses do
    renamed = 0
    for root, _, files in os.walk(tb):
        for name in sorted(files):
            path = os.path.join(root, name)
            text = open(path).read()
            if re.search(r"^\s*wdec_top\s+(#|dut\b)", text, re.M):
                edit(path, r"^(\s*)wdec_top(\s+(#|dut\b))", r"\g<1>wdec_top8\g<2>")
                renamed += 1
    if renamed == 0:
        sys.exit("top8_copy: no testbench file instantiates wdec_top")


if __name__ == "__main__":
    main()
