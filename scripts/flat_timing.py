#!/usr/bin/env python3
# Flat timing verdict

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_result import finish  # noqa: E402

CORNERS = ("slow", "fast")


def read_report(path):
    if not os.path.isfile(path):
        raise ValueError(f"the timing session wrote no report {path}")
    slack = {}
    clocks = {}
    found = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:1] == ["slack"] and len(words) == 5:
                slack[(words[1], words[2])] = (float(words[3]), float(words[4]))
            elif words[:1] == ["clock"] and len(words) == 8:
                clocks[(words[1], words[2])] = (int(words[3]), float(words[4]), float(words[5]), words[6], words[7])
            elif words[:1] in (["lanes"], ["clocks"]) and len(words) == 2:
                found[words[0]] = words[1]
            elif words == ["end"]:
                ended = True
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not ended:
        raise ValueError(f"{path} has no end line, so the timing session stopped early")
    for corner in CORNERS:
        for side in ("setup", "hold"):
            if (side, corner) not in slack:
                raise ValueError(f"{path} has no {side} slack at the {corner} corner")
    return slack, clocks, found


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing report: setup and hold slack at the slow "
                                                 "and fast corners, and the clock's insertion delay and skew over "
                                                 "every flip-flop and macro clock pin.")
    parser.add_argument("report", help="report written by flat_timing.tcl")
    parser.add_argument("--clock", default="clk", help="clock held to the insertion and skew limits")
    parser.add_argument("--max-insertion", type=float, default=595.0, help="insertion delay limit in ps")
    parser.add_argument("--max-skew", type=float, default=100.0, help="skew limit in ps")
    parser.add_argument("--ideal-clocks", action="store_true",
                        help="accept ideal clocks, as before the clock tree, and judge the slack alone")
    parser.add_argument("--result", help="file for the one-line verdict")
    parser.add_argument("--log", help="log of the tool run, quoted when the check cannot run")
    parser.add_argument("--name", default="flat-timing", help="name of the check in the verdict")
    args = parser.parse_args()

    failures = []
    try:
        print(f"flat_timing: reading {args.report}", flush=True)
        slack, clocks, found = read_report(args.report)

        # judge setup and hold at each corner
        parts = []
        for corner in CORNERS:
            texts = []
            for side in ("setup", "hold"):
                wns, tns = slack[(side, corner)]
                passed = wns >= 0
                print(f"{'pass' if passed else 'FAIL'}  {side} at {corner}: worst slack {wns:.1f} ps, "
                      f"total negative slack {tns:.1f} ps", flush=True)
                texts.append(f"{side} {wns:.1f}/{tns:.1f}")
                if not passed:
                    failures.append(f"{side} {corner}")
            parts.append(f"{corner} {' '.join(texts)}")

        # judge the clock's insertion and skew, which ideal clocks leave unmeasured
        for (name, corner), (count, latest, earliest, late_pin, early_pin) in sorted(clocks.items()):
            print(f"info  {name} at {corner}: {count} clock pins, insertion {earliest:.1f} to {latest:.1f} ps "
                  f"(latest {late_pin}, earliest {early_pin})", flush=True)
        if found.get("clocks") != "propagated":
            if not args.ideal_clocks:
                failures.append("ideal clocks")
            parts.append("clocks ideal, so insertion and skew are not measured")
        for corner in CORNERS:
            if (args.clock, corner) not in clocks:
                raise ValueError(f"no arrivals of {args.clock} at the {corner} corner")
        if found.get("clocks") == "propagated":
            count, latest, earliest, _, _ = clocks[(args.clock, "slow")]
            skews = {corner: clocks[(args.clock, corner)][1] - clocks[(args.clock, corner)][2] for corner in CORNERS}
            latest_any = max(clocks[(args.clock, corner)][1] for corner in CORNERS)
            passed = latest_any <= args.max_insertion
            print(f"{'pass' if passed else 'FAIL'}  {args.clock} insertion at most {latest_any:.1f} ps "
                  f"(limit {args.max_insertion:g})")
            if not passed:
                failures.append("insertion")
            for corner, skew in skews.items():
                passed = skew <= args.max_skew
                print(f"{'pass' if passed else 'FAIL'}  {args.clock} skew at {corner} {skew:.1f} ps "
                      f"(limit {args.max_skew:g})")
                if not passed:
                    failures.append(f"skew {corner}")
            parts.append(f"{args.clock} at {count} pins: insertion {latest_any:.1f} ps (at most "
                         f"{args.max_insertion:g}), skew {max(skews.values()):.1f} ps (at most {args.max_skew:g})")
        figure = f"{found.get('lanes', '?')} lanes, WNS/TNS ps: " + ", ".join(parts)
        if failures:
            figure += f"; failing: {', '.join(failures)}"
    except (OSError, ValueError, IndexError) as error:
        failures.append("input")
        figure = f"could not run: {error}"

    return finish(args.name, not failures, figure, args.result, getattr(args, "log", None))


if __name__ == "__main__":
    sys.exit(main())
