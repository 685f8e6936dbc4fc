#!/usr/bin/env python3
"""Netlist copy without some output ports, for eqcheck."""

import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: strip_ports.py NETLIST PORT...")
    text = open(sys.argv[1]).read()
    for port in sys.argv[2:]:
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        if not header:
            sys.exit(f"no module header in {sys.argv[1]}")
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"no port {port} in {sys.argv[1]}")
        kept = ",\n    ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]

        # Keep the port's bits as an inner wire
        text, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?\\?{re.escape(port)}\s*;)",
                              r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"no output declaration of {port} in {sys.argv[1]}")
        print(f"strip_ports: {port} removed", file=sys.stderr)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
