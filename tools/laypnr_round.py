#!/usr/bin/env python3
"""laypnr route round end"""

import argparse
import hashlib
import json
import os
import sys

EXPECTED_EXIT = 1


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def problems(status, record, must_fail, may_fail, outputs):
    found = []
    if status != EXPECTED_EXIT:
        found.append(f"laypnr exited with {status}, not {EXPECTED_EXIT}")
    if record.get("exit_code") != status:
        found.append(f"the run record gives exit code {record.get('exit_code')}, the shell saw {status}")
    if record.get("end") != "fail":
        cause = f" ({record['cause']})" if record.get("cause") else ""
        found.append(f"the run ends {record.get('end')}{cause}, not fail")
    if record.get("native") != "exit 0":
        found.append(f"the script's own end is {record.get('native')}, not exit 0")
    errors = record.get("counts", {}).get("errors")
    if errors != 0:
        found.append(f"{errors} errors in the run")

    # Checks and reasons
    states = {check.get("name"): check.get("state") for check in record.get("checks", [])}
    for name in must_fail:
        if states.get(name) != "fail":
            found.append(f"check {name} is {states.get(name, 'missing')}, not fail")
    for name, state in states.items():
        if name in must_fail:
            continue
        allowed = ("pass", "fail", "off") if name in may_fail else ("pass", "off")
        if state not in allowed:
            found.append(f"check {name} is {state}")
    for reason in record.get("reasons", []):
        if reason.get("code") not in must_fail + may_fail:
            found.append(f"reason {reason.get('code')}: {reason.get('detail')}")

    # Outputs, as written by this run
    written = {os.path.realpath(item.get("path", "")): item.get("sha256") for item in record.get("outputs", [])}
    for path in outputs:
        real = os.path.realpath(path)
        if not os.path.isfile(path):
            found.append(f"no output {path}")
        elif real not in written:
            found.append(f"the run did not write {path}")
        elif written[real] != sha256(path):
            found.append(f"{path} differs from what the run wrote")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--status", type=int, required=True, help="exit status of the layout run")
    parser.add_argument("--record", required=True, help="its run record")
    parser.add_argument("--must-fail", nargs="*", default=[], help="end-of-run checks that must fail")
    parser.add_argument("--may-fail", nargs="*", default=[], help="end-of-run checks that may fail")
    parser.add_argument("--output", nargs="*", default=[], help="files that the run must write")
    args = parser.parse_args()

    try:
        with open(args.record) as handle:
            record = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"Round end: FAIL laypnr exited with {args.status} and left no readable run record {args.record} ({error})")
        return 1
    if record.get("schema") != "run-record/0":
        print(f"Round end: FAIL {args.record} is not a run record of a known schema ({record.get('schema')})")
        return 1

    found = problems(args.status, record, args.must_fail, args.may_fail, args.output)
    if found:
        print(f"Round end: FAIL {len(found)} problems in the round")
        for problem in found:
            print(f"    {problem}")
        return 1
    states = {check["name"]: check["state"] for check in record["checks"]}
    print(f"Round end: PASS laypnr exited with {args.status} on its own checks only ("
          + ", ".join(f"{name} {states[name]}" for name in args.must_fail + args.may_fail if name in states)
          + f"), {len(args.output)} outputs as written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
