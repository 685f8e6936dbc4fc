#!/usr/bin/env python3
"""GDS of a level from its final DEF"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and hardened blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--black-box", nargs="*", default=[], help="macros kept as their LEF pins alone")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Find every via that the DEF's routes name. A via that no LEF and no VIAS section defines is
    # dropped by the reader with a warning alone, and its wires are then open in the GDS.
    keywords = {"NEW", "SHAPE", "MASK", "RECT", "VIRTUAL", "STYLE", "FIXED", "ROUTED", "COVER", "NOSHIELD"}
    used_vias = set()
    defined_vias = set()
    section = None
    with open(args.def_file) as def_text:
        for line in def_text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "VIAS" and words[0] == "-":
                defined_vias.add(words[1])
            elif section in ("NETS", "SPECIALNETS"):
                used_vias.update(name for name in re.findall(r"\)\s+([A-Za-z_][\w\[\]]*)", line) if name not in keywords)
    for path in args.lef:
        with open(path) as lef:
            defined_vias |= set(re.findall(r"^\s*VIA\s+(\S+)", lef.read(), re.MULTILINE))
    undefined = sorted(used_vias - defined_vias)
    if undefined:
        sys.exit(f"Merge: the routes use vias that no LEF defines: {undefined[:10]}")
    print(f"Merge: {len(used_vias)} vias of the routes are defined")

    # Read the DEF with the platform's layer map and the LEFs given here
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"Merge: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"Merge: no cell {args.top} in {args.def_file}")

    # Replace each cell's LEF view by its layout, reading the layouts over it. Cells stay instances.
    used = {layout.cell(index).name for index in top.each_child_cell()}
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    replaced = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        given = {cell.name for cell in library.each_cell()}
        layout.read(path, gds_options)
        replaced |= used & given
        print(f"Merge: {path} gives {len(used & given)} used cells")

    # Drop the library cells that the design does not use
    for index in [cell.cell_index() for cell in layout.top_cells() if cell.name != args.top]:
        layout.delete_cell_rec(index)

    # Stop on a used LEF macro that has neither a layout nor a place among the black boxes
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros |= set(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    missing = sorted((used & macros) - replaced - set(args.black_box))
    if missing:
        sys.exit(f"Merge: no layout for {len(missing)} cells: {missing[:10]}")
    for name in sorted(used & set(args.black_box)):
        print(f"Merge: {name} stays a black box with its LEF pins")

    # No time stamps, so that the same layout always gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"Merge: wrote {args.out} with {len(used)} cells under {args.top}")


if __name__ == "__main__":
    main()
