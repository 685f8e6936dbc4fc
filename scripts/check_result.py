#!/usr/bin/env python3
# Verdict lines of the project's checks

import os
import re

ERROR_LINE = re.compile(r"error|fatal", re.I)


def log_reason(path):
    """The last line of a tool's log that tells of an error, or an empty string."""
    if not path or not os.path.isfile(path):
        return ""
    found = ""
    with open(path, errors="replace") as handle:
        for line in handle:
            if ERROR_LINE.search(line):
                found = line.strip()
    return found[:300]


def finish(name, passed, figure, result=None, log=None):
    """Print the verdict, write it to the result file and give the exit status."""
    if not passed and log and figure.startswith("could not run"):
        reason = log_reason(log)
        figure += f" (log: {reason})" if reason else f" (see {log})"
    verdict = f"{'PASS' if passed else 'FAIL'} {name}: {figure}"
    print(verdict, flush=True)
    if result:
        os.makedirs(os.path.dirname(os.path.abspath(result)), exist_ok=True)
        with open(result, "w") as handle:
            handle.write(verdict + "\n")
    return 0 if passed else 1
