#!/usr/bin/env python3
# Summary of the project's checks

import argparse
import os
import re
import sys

VERDICT = re.compile(r"^(PASS|FAIL) (\S+): (.+)$")


def main():
    parser = argparse.ArgumentParser(description="Collect the verdict of each check into one summary; a check "
                                                 "without a verdict has failed.")
    parser.add_argument("results", help="folder of the checks' verdict files, NAME.txt each")
    parser.add_argument("names", nargs="+", help="checks in the order of the summary")
    parser.add_argument("--output", required=True, help="summary file to write")
    args = parser.parse_args()

    lines = []
    failed = 0
    for name in args.names:
        path = os.path.join(args.results, f"{name}.txt")
        match = None
        if os.path.isfile(path):
            with open(path) as handle:
                match = VERDICT.match(handle.readline().strip())
        if match and match.group(2) == name:
            line = match.group(0)
        elif match:
            line = f"FAIL {name}: the verdict file names another check ({match.group(2)})"
        else:
            line = f"FAIL {name}: no verdict, so the check stopped before its end (see its log)"
        if line.startswith("FAIL"):
            failed += 1
        lines.append(line)
    lines.append(f"checks: {len(args.names) - failed} passed, {failed} failed")

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"check_summary: wrote {args.output}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
