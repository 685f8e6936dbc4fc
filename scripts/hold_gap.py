#!/usr/bin/env python3
"""Hold gap between two timings of the same ends."""

import argparse
import statistics
import sys


def read_ends(path):
    ends = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) >= 5 and words[-1] in ("(MET)", "(VIOLATED)"):
                ends[words[0]] = float(words[-2])
    return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="end report on the flow's parasitics")
    parser.add_argument("other", help="end report on the other parasitics")
    parser.add_argument("--worst", type=int, default=10, help="ends to list")
    args = parser.parse_args()

    # Read both reports
    flow = read_ends(args.flow)
    other = read_ends(args.other)
    common = sorted(set(flow) & set(other))
    print(f"hold_gap: {len(flow)} ends in {args.flow}, {len(other)} in {args.other}, {len(common)} in both")
    if not common:
        print("hold_gap: no end in both reports", file=sys.stderr)
        return 1

    # Compare the slack of each end
    gaps = sorted((flow[end] - other[end], end) for end in common)
    print(f"gap (flow minus other), ps: largest {gaps[-1][0]:.1f}, smallest {gaps[0][0]:.1f}, "
          f"mean {statistics.mean(gap for gap, _ in gaps):.1f}")
    for bound in (5, 10, 15):
        print(f"ends with a gap over {bound} ps: {sum(1 for gap, _ in gaps if gap > bound)}")
    print("largest gaps:")
    for gap, end in reversed(gaps[-args.worst:]):
        print(f"  {gap:6.1f}  flow {flow[end]:7.1f}  other {other[end]:7.1f}  {end}")
    print("worst ends on the other parasitics:")
    for end in sorted(other, key=other.get)[:args.worst]:
        flow_slack = f"{flow[end]:7.1f}" if end in flow else "    n/a"
        print(f"  other {other[end]:7.1f}  flow {flow_slack}  {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
