#!/usr/bin/env python3
# SDC view verdict

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_result import finish  # noqa: E402

MESSAGE = re.compile(r"\[(ERROR|WARNING|CRITICAL)\s+([A-Z]+-\d+)\]")
PLAIN_ERROR = re.compile(r"^\s*(error|fatal)\b|\berror:", re.I)
UNRESOLVED = re.compile(r"not found|matches nothing|matched nothing|unresolved|no such|invalid command", re.I)
HELPER_CALL = re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival::)")


def text_faults(path):
    """What in the view's own text reaches outside it."""
    faults = []
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            code = line.split("#", 1)[0].strip()
            if not code:
                continue
            words = code.replace("[", " ").replace("{", " ").split()
            if "source" in words:
                faults.append(f"line {number} sources a file")
            elif HELPER_CALL.search(code):
                faults.append(f"line {number} calls the port-budget helper")
            elif any(word.startswith("/") or word.endswith(".tcl") for word in words):
                faults.append(f"line {number} names a file")
    return faults


def log_faults(path, allowed):
    """Errors, warnings and unresolved objects in a session's log."""
    faults = []
    with open(path, errors="replace") as handle:
        for line in handle:
            text = line.strip()
            message = MESSAGE.search(text)
            if message and message.group(2) in allowed:
                continue
            if message or PLAIN_ERROR.search(text) or UNRESOLVED.search(text):
                faults.append(text[:200])
    return faults


def read_report(path):
    """Level, mode and the setup paths timed from the view."""
    found = {"path": []}
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] in (["level"], ["mode"], ["ports"]) and len(words) == 2:
                found[words[0]] = words[1]
            elif words[:2] == ["path", "setup"] and len(words) == 5:
                found["path"].append((float(words[2]), words[3], words[4]))
            elif words == ["end"]:
                ended = True
            else:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
    if not ended:
        raise ValueError(f"{path} has no end line, so the session stopped early")
    return found


def judge(view, folder, allowed):
    """One view's faults and its timed path."""
    name = os.path.basename(view)
    if not os.path.isfile(view):
        return [f"{name}: no view"], None
    faults = [f"{name}: {fault}" for fault in text_faults(view)]
    if "-reference_pin" not in open(view, errors="replace").read():
        faults.append(f"{name}: no port budget names a reference pin")
    log = os.path.join(folder, "session.log")
    if not os.path.isfile(log):
        return faults + [f"{name}: no session log {log}"], None
    faults += [f"{name}: {line}" for line in log_faults(log, allowed)]
    report = os.path.join(folder, "report.txt")
    if not os.path.isfile(report):
        return faults + [f"{name}: the session wrote no report (see {log})"], None
    try:
        found = read_report(report)
    except ValueError as error:
        return faults + [f"{name}: {error}"], None
    if not found["path"]:
        return faults + [f"{name}: no input-to-register path is timed"], None
    slack, start, end = found["path"][0]
    if not math.isfinite(slack) or abs(slack) > 1e9:
        return faults + [f"{name}: the path from {start} is not constrained (slack {slack})"], None
    return faults, f"{name} {slack:+.1f} ps ({start} to {end})"


def main():
    parser = argparse.ArgumentParser(description="Judge SDC views, each read alone in a session on the hand-off "
                                                 "views: the view names no file, the session reports no error, "
                                                 "warning or unresolved object, and an input budget is timed.")
    parser.add_argument("--view", nargs=2, action="append", required=True, metavar=("SDC", "FOLDER"),
                        help="a view and the folder of its session (session.log, report.txt)")
    parser.add_argument("--allow", action="append", default=[], help="message code that may stand in a log")
    parser.add_argument("--name", default="sdc-views")
    parser.add_argument("--result")
    args = parser.parse_args()

    faults = []
    timed = []
    for view, folder in args.view:
        found, path = judge(view, folder, set(args.allow))
        faults += found
        if path:
            timed.append(path)
    for fault in faults:
        print(f"fail  {fault}")
    for path in timed:
        print(f"timed {path}")
    if faults:
        more = f" and {len(faults) - 1} more" if len(faults) > 1 else ""
        return finish(args.name, False, f"{faults[0]}{more}", args.result)
    return finish(args.name, True, f"{len(timed)} of {len(args.view)} views read alone, setup " + "; ".join(timed), args.result)


if __name__ == "__main__":
    sys.exit(main())
