#!/usr/bin/env python3
"""DEF net splice"""

import argparse
import sys


def read_nets(lines):
    """Return the index range of the NETS section and each net's entry as a list of lines."""
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.strip() == "END NETS"), None)
    if start is None or end is None or end < start:
        sys.exit("def_splice: no NETS section")
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        text = line.strip()
        if text.startswith("- "):
            current = text.split()[1]
            entries[current] = [line]
            order.append(current)
        elif current is not None:
            entries[current].append(line)
        else:
            sys.exit(f"def_splice: unparsed line in NETS: {text}")
        if text.endswith(";"):
            current = None
    return start, end, order, entries


def routed(entry):
    return any("+ ROUTED" in line or "+ FIXED" in line or "+ COVER" in line for line in entry)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF whose other nets keep their wires")
    parser.add_argument("--routed", required=True, help="DEF whose routed regular nets are taken")
    parser.add_argument("--expect", type=int, required=True, help="number of nets that must be taken")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).read().split("\n")
    routed_lines = open(args.routed).read().split("\n")
    start, end, order, entries = read_nets(base)
    _, _, routed_order, routed_entries = read_nets(routed_lines)

    taken = [name for name in routed_order if routed(routed_entries[name])]
    missing = [name for name in taken if name not in entries]
    if missing:
        sys.exit(f"def_splice: {len(missing)} routed nets are not in the base DEF, such as {missing[0]}")
    if len(taken) != args.expect:
        sys.exit(f"def_splice: {len(taken)} routed nets in {args.routed}, expected {args.expect}")
    for name in taken:
        entries[name] = routed_entries[name]

    body = [line for name in order for line in entries[name]]
    with open(args.out, "w") as out:
        out.write("\n".join(base[:start + 1] + body + base[end:]))
    print(f"def_splice: {len(taken)} nets taken from {args.routed}, {len(order) - len(taken)} kept from {args.base}")


if __name__ == "__main__":
    main()
