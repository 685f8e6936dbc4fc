#!/usr/bin/env python3
"""ECO route round nets"""

import argparse
import sys


def fail(message):
    print(f"ECO round: FAIL {message}")
    sys.exit(1)


def read_nets(path):
    """Return each net of the NETS section with its connection count and whether it carries wires."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.strip() == "END NETS"), None)
    if start is None or end is None or end < start:
        fail(f"{path} has no NETS section")

    nets = {}
    entry = None
    for line in lines[start + 1:end]:
        text = line.strip()
        if text.startswith("- "):
            entry = [text]
        elif entry is not None:
            entry.append(text)
        else:
            fail(f"unparsed line in the NETS section of {path}: {text}")
        if text.endswith(";"):
            words = " ".join(entry).split()
            split = words.index("+") if "+" in words else len(words)
            wired = any(word in ("ROUTED", "FIXED", "COVER") for word in words[split:])
            nets[words[1]] = (words[2:split].count("("), wired)
            entry = None
    declared = int(lines[start].split()[1])
    if len(nets) != declared:
        fail(f"{path} declares {declared} nets and lists {len(nets)}")
    return nets


def read_names(path):
    try:
        return {line.strip() for line in open(path) if line.strip()}
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


def sample(names):
    names = sorted(names)
    return ", ".join(names[:5]) + (f" and {len(names) - 5} more" if len(names) > 5 else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="DEF that the round wrote")
    parser.add_argument("--routes", nargs="+", required=True, help="lists of the nets that the round routes")
    parser.add_argument("--count", help="file with the number of nets that the round reports routed")
    args = parser.parse_args()

    nets = read_nets(args.def_path)
    routes = set()
    for path in args.routes:
        routes |= read_names(path)

    unknown = routes - nets.keys()
    if unknown:
        fail(f"{len(unknown)} nets to route are not in {args.def_path}: {sample(unknown)}")
    # Nets with fewer than two connections need no wire
    bare = {name for name in routes if nets[name][0] >= 2 and not nets[name][1]}
    held = {name for name, (connections, wired) in nets.items() if name not in routes and connections >= 2}
    wired_held = {name for name in held if nets[name][1]}
    if bare:
        fail(f"{len(bare)} {'net that the round routes is' if len(bare) == 1 else 'nets that the round routes are'} "
             f"left bare: {sample(bare)}")
    if wired_held:
        fail(f"{len(wired_held)} held {'net carries' if len(wired_held) == 1 else 'nets carry'} wires: {sample(wired_held)}")

    wired = sum(1 for name in routes if nets[name][1])
    if args.count:
        try:
            count = int(open(args.count).read().strip())
        except (OSError, ValueError):
            fail(f"no count in {args.count}")
        if count != wired:
            fail(f"{wired} nets routed in {args.def_path}, the round reports {count}")

    print(f"ECO round: PASS {wired} nets routed, {len(held)} held nets left bare, "
          f"nets with fewer than two connections: {len(nets) - wired - len(held)}")


if __name__ == "__main__":
    main()
