#!/usr/bin/env python3
# Cell limits of one netlist

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_result import finish  # noqa: E402

USAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cell_usage.py")
BANNED = re.compile(r"^banned instances\s+(\d+)\s")
SLVT = re.compile(r"^SLVT instances\s+([\d.]+)%\s+(at most [\d.]+%)")
HOLD = re.compile(r"^hold-fix area \((\d+) instances matching ([^)]*)\)\s+([\d.]+)%\s+(under [\d.]+%)")


def main():
    parser = argparse.ArgumentParser(description="Run the cell-usage report on one netlist and give one verdict: "
                                                 "no banned instance, the SLVT share and the hold-fix area share. "
                                                 "Other options go to cell_usage.py.")
    parser.add_argument("netlist", help="gate-level netlist")
    parser.add_argument("--report", required=True, help="cell-usage report to write")
    parser.add_argument("--result", help="file for the one-line verdict")
    parser.add_argument("--name", default="cells", help="name of the check in the verdict")
    args, extra = parser.parse_known_args()

    if not os.path.isfile(args.netlist):
        return finish(args.name, False, f"could not run: no netlist {args.netlist}", args.result)
    if os.path.exists(args.report):
        os.remove(args.report)

    # let the report's own checks decide, and take the figures from its table
    print(f"cell_limits: cell usage of {args.netlist}", flush=True)
    status = subprocess.run([sys.executable, USAGE, args.netlist, "--report", args.report, *extra]).returncode
    if status not in (0, 1) or not os.path.isfile(args.report):
        return finish(args.name, False, f"could not run: cell_usage.py ended with status {status}", args.result)
    found = {}
    with open(args.report) as handle:
        for line in handle:
            for key, pattern in (("banned", BANNED), ("slvt", SLVT), ("hold", HOLD)):
                match = pattern.match(line)
                if match:
                    found[key] = match.groups()
    missing = [key for key in ("banned", "slvt", "hold") if key not in found]
    if missing:
        return finish(args.name, False, f"could not run: {args.report} lacks the {', '.join(missing)} line",
                      args.result)
    count, pattern, share, hold_limit = found["hold"]
    figure = (f"{found['banned'][0]} banned instances, SLVT {found['slvt'][0]}% of instances ({found['slvt'][1]}), "
              f"hold-fix cells {share}% of cell area ({hold_limit}; {count} instances named {pattern})")
    return finish(args.name, status == 0, figure, args.result)


if __name__ == "__main__":
    sys.exit(main())
