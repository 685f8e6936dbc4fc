#!/usr/bin/env python3
# Flat timing verdict

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_result import finish, log_reason  # noqa: E402

CORNERS = ("slow", "fast")
SIDES = ("setup", "hold")
CLOCKS = ("clk", "pclk")
PATH_CLASSES = ("worst", "scan_in", "scan_out")
SCAN_ENABLE_CLASSES = tuple(f"scan_en_{clock}" for clock in CLOCKS)
SCAN_ENABLE_MODE = "shift"
LIMITED_MODE = "func"


def read_report(path):
    """One session's report: its mode and corner, slack, clock arrivals, listed paths and watched ends."""
    if not os.path.isfile(path):
        raise ValueError(f"the timing session wrote no report {path}")
    found = {"slack": {}, "clock": {}, "path": [], "watch": {}}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            try:
                if words[:1] in (["mode"], ["corner"], ["lanes"], ["clocks"]) and len(words) == 2:
                    if words[0] in found:
                        raise ValueError("repeated")
                    found[words[0]] = words[1]
                elif words[:1] == ["slack"] and len(words) == 4 and words[1] in SIDES:
                    found["slack"][words[1]] = (float(words[2]), float(words[3]))
                elif words[:1] == ["clock"] and len(words) == 7:
                    found["clock"][words[1]] = (int(words[2]), float(words[3]), float(words[4]), words[5], words[6])
                elif words[:1] == ["path"] and len(words) == 6 and words[1] in SIDES and words[2] in PATH_CLASSES + SCAN_ENABLE_CLASSES:
                    found["path"].append((words[1], words[2], float(words[3]), words[4], words[5]))
                elif words[:1] == ["watch"] and len(words) == 5 and words[1] == "hold":
                    slack = None if words[2] == "none" else float(words[2])
                    found["watch"][words[3]] = (slack, words[4])
                elif words == ["end"]:
                    ended = True
                else:
                    raise ValueError("unknown line")
            except ValueError:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'") from None
    if not ended:
        raise ValueError(f"{path} has no end line, so the timing session stopped early")
    for key in ("mode", "corner", "lanes", "clocks"):
        if key not in found:
            raise ValueError(f"{path} has no {key} line")
    where = f"{path} ({found['mode']} at {found['corner']})"
    for side in SIDES:
        if side not in found["slack"]:
            raise ValueError(f"{where} has no {side} slack")
        kinds = PATH_CLASSES + (SCAN_ENABLE_CLASSES if found["mode"] == SCAN_ENABLE_MODE else ())
        for kind in kinds:
            if not any(path_side == side and path_class == kind for path_side, path_class, *_ in found["path"]):
                raise ValueError(f"{where} lists no {side} path of class {kind}")
    for clock in CLOCKS:
        if clock not in found["clock"]:
            raise ValueError(f"{where} has no arrivals of {clock}")
    return found


def read_watch_list(path):
    names = []
    with open(path) as handle:
        for line in handle:
            name = line.strip()
            if name and not name.startswith("#"):
                names.append(name)
    if not names:
        raise ValueError(f"the watch list {path} names no endpoint")
    return names


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing reports, one per mode and corner: setup "
                                                 "and hold slack, and the clocks' insertion delay and skew over "
                                                 "every flip-flop and macro clock pin.")
    parser.add_argument("reports", nargs="+", help="reports written by flat_timing.tcl")
    parser.add_argument("--modes", nargs="+", default=["func"], help="modes expected, each at every corner")
    parser.add_argument("--clock", default="clk", help="clock held to the insertion and skew limits in func mode")
    parser.add_argument("--max-insertion", type=float, default=595.0, help="insertion delay limit in ps")
    parser.add_argument("--max-skew", type=float, default=100.0, help="skew limit in ps")
    parser.add_argument("--ideal-clocks", action="store_true",
                        help="accept ideal clocks, as before the clock tree, and judge the slack alone")
    parser.add_argument("--lanes", type=int, help="lane instances that every session must find")
    parser.add_argument("--watch", help="list of endpoints whose hold slack every report must give")
    parser.add_argument("--result", help="file for the one-line verdict")
    parser.add_argument("--log", action="append", default=[],
                        help="log of each session, in the order of the reports, quoted when the check cannot run")
    parser.add_argument("--name", default="flat-timing", help="name of the check in the verdict")
    args = parser.parse_args()

    failures = []
    log = None
    try:
        # read every report, each of one mode and corner
        runs = {}
        for index, path in enumerate(args.reports):
            print(f"flat_timing: reading {path}", flush=True)
            log = args.log[index] if index < len(args.log) else None
            found = read_report(path)
            key = (found["mode"], found["corner"])
            if key in runs:
                raise ValueError(f"{path} repeats the {key[0]} mode at the {key[1]} corner")
            runs[key] = found
        log = None
        for mode in args.modes:
            for corner in CORNERS:
                if (mode, corner) not in runs:
                    raise ValueError(f"no report of the {mode} mode at the {corner} corner")
        extra = sorted(set(runs) - {(mode, corner) for mode in args.modes for corner in CORNERS})
        if extra:
            raise ValueError(f"unexpected report of the {extra[0][0]} mode at the {extra[0][1]} corner")
        watched = read_watch_list(args.watch) if args.watch else []

        # hold every session to the top's lane count
        if args.lanes is not None:
            for (mode, corner), found in sorted(runs.items()):
                passed = found["lanes"] == str(args.lanes)
                print(f"{'pass' if passed else 'FAIL'}  {mode} at {corner}: {found['lanes']} lanes "
                      f"({args.lanes} expected)", flush=True)
                if not passed:
                    failures.append(f"{found['lanes']} lanes {mode} {corner}")

        # judge setup and hold of each mode at each corner
        parts = []
        for mode in args.modes:
            for corner in CORNERS:
                texts = []
                for side in SIDES:
                    wns, tns = runs[(mode, corner)]["slack"][side]
                    passed = wns >= 0
                    print(f"{'pass' if passed else 'FAIL'}  {mode} {side} at {corner}: worst slack {wns:.1f} ps, "
                          f"total negative slack {tns:.1f} ps", flush=True)
                    texts.append(f"{side} {wns:.1f}/{tns:.1f}")
                    if not passed:
                        failures.append(f"{mode} {side} {corner}")
                parts.append(f"{mode} {corner} {' '.join(texts)}")

        # list the worst paths of each class
        for mode in args.modes:
            for corner in CORNERS:
                for side, kind, slack, endpoint, startpoint in runs[(mode, corner)]["path"]:
                    if kind in SCAN_ENABLE_CLASSES:
                        continue
                    print(f"info  {mode} {side} at {corner} ({kind}): {slack:.1f} ps, {startpoint} to {endpoint}")

        # judge the scan_en tree into each clock's registers
        for mode in args.modes:
            for corner in CORNERS:
                worst = {}
                for side, kind, slack, endpoint, startpoint in runs[(mode, corner)]["path"]:
                    if kind not in SCAN_ENABLE_CLASSES:
                        continue
                    clock = kind.removeprefix("scan_en_")
                    passed = slack >= 0
                    print(f"{'pass' if passed else 'FAIL'}  {mode} scan_en {side} into {clock} at {corner}: "
                          f"{slack:.1f} ps, {startpoint} to {endpoint}", flush=True)
                    if not passed:
                        failures.append(f"scan_en {side} {clock} {corner}")
                    worst[side] = min(slack, worst.get(side, slack))
                if worst:
                    parts.append(f"{mode} {corner} scan_en " + " ".join(f"{side} {worst[side]:.1f}"
                                                                        for side in SIDES if side in worst))

        # report every clock's insertion and skew
        propagated = all(found["clocks"] == "propagated" for found in runs.values())
        for mode in args.modes:
            for corner in CORNERS:
                for name, (count, latest, earliest, late_pin, early_pin) in sorted(runs[(mode, corner)]["clock"].items()):
                    print(f"info  {mode} {name} at {corner}: {count} clock pins, insertion {earliest:.1f} to "
                          f"{latest:.1f} ps, skew {latest - earliest:.1f} ps (latest {late_pin}, earliest {early_pin})",
                          flush=True)
        if not propagated:
            if not args.ideal_clocks:
                failures.append("ideal clocks")
            parts.append("clocks ideal, so insertion and skew are not measured")

        # judge the functional clock's insertion and skew, the only ones with limits
        if propagated and LIMITED_MODE in args.modes:
            clocks = {corner: runs[(LIMITED_MODE, corner)]["clock"].get(args.clock) for corner in CORNERS}
            for corner, figures in clocks.items():
                if figures is None:
                    raise ValueError(f"no arrivals of {args.clock} in {LIMITED_MODE} mode at the {corner} corner")
            count = clocks["slow"][0]
            skews = {corner: clocks[corner][1] - clocks[corner][2] for corner in CORNERS}
            latest_any = max(clocks[corner][1] for corner in CORNERS)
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

        # give the hold slack of every watched endpoint in every report
        for name in watched:
            for mode in args.modes:
                for corner in CORNERS:
                    entry = runs[(mode, corner)]["watch"].get(name)
                    if entry is None:
                        raise ValueError(f"the {mode} report at the {corner} corner gives no slack of {name}")
                    slack, startpoint = entry
                    if slack is None:
                        print(f"FAIL  {mode} hold at {corner} into {name}: no timed path")
                        failures.append(f"untimed {name}")
                    else:
                        print(f"info  {mode} hold at {corner} into {name}: {slack:.1f} ps from {startpoint}")

        lanes = sorted({found["lanes"] for found in runs.values()})
        figure = f"{'/'.join(lanes)} lanes, WNS/TNS ps: " + ", ".join(parts)
        if failures:
            figure += f"; failing: {', '.join(failures)}"
    except (OSError, ValueError, IndexError) as error:
        failures.append("input")
        figure = f"could not run: {error}"
        if log:
            reason = log_reason(log)
            figure += f" (log: {reason})" if reason else f" (see {log})"

    return finish(args.name, not failures, figure, args.result)


if __name__ == "__main__":
    sys.exit(main())
