#!/usr/bin/env python3
# Utilization, channels and outline of a layout

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import Settings  # noqa: E402
from check_result import finish  # noqa: E402

ROTATED = {"E", "W", "FE", "FW"}
TOLERANCE = 0.001


def progress(message):
    print(f"outline_check: {message}", flush=True)


def read_lef(paths):
    """Class and size of each macro of the LEF files."""
    masters = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                raise ValueError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            masters[match.group(1)] = (" ".join(kind.group(1).split()), float(size.group(1)), float(size.group(2)))
    if not masters:
        raise ValueError(f"no macro in {' '.join(paths)}")
    return masters


def read_def(path):
    """Die, rows and placed components of a DEF file, in um."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or no rectangular DIEAREA")
    scale = float(units.group(1))
    rows = [(float(x) / scale, float(y) / scale, int(count), float(step) / scale, site)
            for site, x, y, count, step in re.findall(
                r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+\d+",
                text, re.M)]
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not rows or not section:
        raise ValueError(f"{path}: no ROW or no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"{path}: cannot read the component '{statement.strip()[:60]}'")
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
        components.append({
            "name": words[1].replace("\\", ""),
            "master": words[2],
            "place": (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)) if place else None,
            "halo": tuple(int(value) / scale for value in halo.groups()) if halo else None,
        })
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path}: {len(components)} components read of {section.group(1)}")
    return [float(value) / scale for value in die.groups()], rows, components


def union_area(boxes):
    """Area covered by rectangles that may overlap."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def measure(def_path, lef_paths, default_halo):
    die, rows, components = read_def(def_path)
    masters = read_lef(lef_paths)
    progress(f"{def_path}: {len(components)} components, {len(rows)} rows")

    # take the box of the rows as the core
    row_height = {}
    for master_class, width, height in masters.values():
        if master_class == "CORE":
            row_height.setdefault(height, 0)
    height = min(row_height) if row_height else 0.0
    core = [min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + height]

    # sort the instances into blocks with halos, fill and decap, and the rest
    cell_area = 0.0
    blocks = []
    left_out = {"fill and decap": 0, "unplaced": 0}
    for component in components:
        if component["master"] not in masters:
            raise ValueError(f"{component['name']}: master {component['master']} is in no LEF read")
        master_class, width, height = masters[component["master"]]
        if component["place"] is None:
            left_out["unplaced"] += 1
            continue
        if master_class.startswith("BLOCK"):
            x, y, orientation = component["place"]
            if orientation in ROTATED:
                width, height = height, width
            halo = component["halo"] or (default_halo,) * 4
            blocks.append({"name": component["name"], "box": [x, y, x + width, y + height],
                           "grown": [x - halo[0], y - halo[1], x + width + halo[2], y + height + halo[3]]})
        elif master_class == "CORE SPACER":
            left_out["fill and decap"] += 1
        else:
            cell_area += width * height
    if left_out["unplaced"]:
        raise ValueError(f"{left_out['unplaced']} components are not placed")

    clipped = [[max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3])]
               for box in (block["grown"] for block in blocks)]
    blocked = union_area([box for box in clipped if box[2] > box[0] and box[3] > box[1]])
    free = (core[2] - core[0]) * (core[3] - core[1]) - blocked
    if free <= 0:
        raise ValueError("no core area is left outside the macros and their halos")
    progress(f"cells {cell_area:.1f} um2 (taps in, {left_out['fill and decap']} fill and decap cells out), "
             f"core {core}, macros with halos {blocked:.1f} um2")
    return {"die": die, "core": core, "cell_area": cell_area, "free": free, "blocks": blocks}


def channels(blocks):
    """Gaps between neighbouring blocks of each row, as (gap, left, right)."""
    rows = []
    for block in sorted(blocks, key=lambda item: item["box"][1]):
        for row in rows:
            if block["box"][1] < row[0]["box"][3] - TOLERANCE and row[0]["box"][1] < block["box"][3] - TOLERANCE:
                row.append(block)
                break
        else:
            rows.append([block])
    gaps = []
    for row in rows:
        row.sort(key=lambda item: item["box"][0])
        for left, right in zip(row, row[1:]):
            gaps.append((right["box"][0] - left["box"][2], left["name"], right["name"]))
    return gaps


def main():
    parser = argparse.ArgumentParser(description="Measure utilization (placed standard cells with taps, without fill "
                                                 "and decap, over the core less the macros and their halos), the "
                                                 "channels between blocks and the outline ratio from a DEF file.")
    parser.add_argument("def_file", help="final or placed DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the masters' sizes (repeatable)")
    parser.add_argument("--settings", help="the level's flow settings, for macro_halo")
    parser.add_argument("--halo", type=float, help="macro halo in um, in place of the settings")
    parser.add_argument("--max-utilization", type=float, help="utilization limit in percent")
    parser.add_argument("--max-channel", type=float, help="widest channel between blocks in um")
    parser.add_argument("--aspect", type=float, required=True, help="planned width over height")
    parser.add_argument("--aspect-tolerance", type=float, default=0.05, help="allowed share off the planned ratio")
    parser.add_argument("--result", help="file for the one-line verdict")
    parser.add_argument("--name", default="outline", help="name of the check in the verdict")
    args = parser.parse_args()

    failures = []
    parts = []
    try:
        halo = args.halo if args.halo is not None else Settings(args.settings).number("macro_halo")
        found = measure(args.def_file, args.lef, halo)

        # judge utilization
        utilization = 100 * found["cell_area"] / found["free"]
        if args.max_utilization is None:
            parts.append(f"utilization {utilization:.1f}% (no limit)")
        else:
            parts.append(f"utilization {utilization:.1f}% (at most {args.max_utilization:g}%)")
            if utilization > args.max_utilization + TOLERANCE:
                failures.append("utilization")

        # measure the channels between blocks
        if args.max_channel is not None:
            gaps = channels(found["blocks"])
            if not gaps:
                raise ValueError("no two blocks stand side by side")
            for gap, left, right in gaps:
                progress(f"channel of {gap:.2f} um between {left} and {right}")
            widest = max(gaps)
            parts.append(f"widest channel {widest[0]:.2f} um (at most {args.max_channel:g})")
            if widest[0] > args.max_channel + TOLERANCE or min(gaps)[0] < 0:
                failures.append("channels")

        # compare the outline
        die = found["die"]
        ratio = (die[2] - die[0]) / (die[3] - die[1])
        parts.append(f"outline {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
                     f"{ratio:.3f}:1 (planned {args.aspect:g}:1 within {100 * args.aspect_tolerance:g}%)")
        if abs(ratio / args.aspect - 1) > args.aspect_tolerance:
            failures.append("outline")
        figure = ", ".join(parts)
    except (OSError, ValueError) as error:
        failures.append("input")
        figure = f"could not run: {error}"

    return finish(args.name, not failures, figure, args.result, getattr(args, "log", None))


if __name__ == "__main__":
    sys.exit(main())
