#!/usr/bin/env python3
# Reset X check

import argparse
import re
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_result import finish  # noqa: E402

CONTROLS = ("s_axis_tready", "s_axis_credit", "wb_valid", "apb_pready", "apb_pslverr", "irq")
LINE = re.compile(r"^output (\S+) samples (\d+) unknown (\d+) first (\S+) final ([01xz])$")


def judge(path):
    """Whether every control output stayed known after reset, and the figure."""
    if not os.path.isfile(path):
        raise ValueError(f"the simulation wrote no report {path}")
    outputs = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            match = LINE.match(line)
            if match:
                name, samples, unknown, first, final = match.groups()
                outputs[name] = (int(samples), int(unknown), float(first), final)
            elif line.startswith("end "):
                ended = True
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
    if not ended:
        raise ValueError(f"{path} has no end line, so the simulation stopped early")
    missing = [name for name in CONTROLS if name not in outputs]
    if missing:
        raise ValueError(f"{path} does not report {', '.join(missing)}")

    failing = []
    for name in CONTROLS:
        samples, unknown, first, final = outputs[name]
        if samples == 0:
            raise ValueError(f"{name} was never sampled")
        print(f"{'pass' if unknown == 0 else 'FAIL'}  {name}: unknown in {unknown} of {samples} samples"
              f"{f', first at {first:.3f} ns' if unknown else ''}, {final} at the end", flush=True)
        if unknown:
            failing.append(name)
    samples = outputs[CONTROLS[0]][0]
    figure = (f"{len(CONTROLS) - len(failing)} of {len(CONTROLS)} control outputs known in all {samples} samples "
              f"after reset")
    if failing:
        figure += f", unknown: {' '.join(failing)}"
    return not failing, figure


def main():
    parser = argparse.ArgumentParser(description="Judge the report of the reset simulation: no control output "
                                                 f"({', '.join(CONTROLS)}) may be unknown after reset.")
    parser.add_argument("report", help="report written by the reset harness")
    parser.add_argument("--result", help="file for the one-line verdict")
    parser.add_argument("--log", help="log of the tool run, quoted when the check cannot run")
    parser.add_argument("--name", default="reset-x", help="name of the check in the verdict")
    args = parser.parse_args()
    print(f"reset_x: reading {args.report}", flush=True)
    try:
        passed, figure = judge(args.report)
    except (OSError, ValueError) as error:
        passed, figure = False, f"could not run: {error}"
    return finish(args.name, passed, figure, args.result, args.log)


if __name__ == "__main__":
    sys.exit(main())
