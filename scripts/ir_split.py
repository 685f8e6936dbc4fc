#!/usr/bin/env python3
# IR drop split between lane and top

import argparse
import json
import re
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_result import finish  # noqa: E402

ITEM_VALUE = re.compile(r"^\s*(-?[\d.]+(?:[eE][-+]?\d+)?)\s*%")


def progress(message):
    print(f"ir_split: {message}", flush=True)


def drops(path):
    """Static drop in percent by supply net, from a sign-off report; one entry '*' where only the worst is given."""
    if not os.path.isfile(path):
        raise ValueError(f"no sign-off report {path}, so that level's run has not been made")
    with open(path) as handle:
        report = json.load(handle)
    by_net = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"].split("/", 1)[1]
        match = ITEM_VALUE.match(item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: the drop of {net} has no figure ({item.get('text', '')[:60]})")
        by_net[net] = float(match.group(1))
    figure = report.get("figures", {}).get("ir_drop_pct")
    if isinstance(figure, dict):
        figure = figure.get("value")
    if by_net:
        if figure is not None and abs(max(by_net.values()) - float(figure)) > 0.01:
            raise ValueError(f"{path}: ir_drop_pct {figure} is not the worst net's drop {max(by_net.values())}")
        return by_net
    if figure is None:
        raise ValueError(f"{path} has no ir_drop_pct, so its run did not measure the drop")
    return {"*": float(figure)}


def main():
    parser = argparse.ArgumentParser(description="Hold the lane's and the top's static IR drop to their shares of "
                                                 "the limit, and their sum on each rail to the whole.")
    parser.add_argument("--lane", required=True, help="sign-off report.json of the lane")
    parser.add_argument("--top", required=True, help="sign-off report.json of the top")
    parser.add_argument("--lane-limit", type=float, default=1.0, help="lane share in percent of the supply")
    parser.add_argument("--top-limit", type=float, default=2.0, help="top share in percent of the supply")
    parser.add_argument("--total-limit", type=float, default=3.0, help="limit of the sum on each rail in percent")
    parser.add_argument("--result", help="file for the one-line verdict")
    parser.add_argument("--name", default="ir-split", help="name of the check in the verdict")
    args = parser.parse_args()

    failures = []
    try:
        progress(f"reading {args.lane} and {args.top}")
        lane = drops(args.lane)
        top = drops(args.top)

        # hold each level to its own share
        for level, found, limit in (("lane", lane, args.lane_limit), ("top", top, args.top_limit)):
            for net, value in sorted(found.items()):
                passed = value <= limit
                print(f"{'pass' if passed else 'FAIL'}  {level} {net if net != '*' else 'worst net'}: "
                      f"{value:.3f}% (at most {limit:g}%)")
                if not passed:
                    failures.append(f"{level} {net}")

        # add the levels on each rail, taking a level's worst net where it reports no nets
        rails = sorted((set(lane) | set(top)) - {"*"}) or ["*"]
        sums = []
        for rail in rails:
            if rail not in lane and "*" not in lane or rail not in top and "*" not in top:
                raise ValueError(f"rail {rail} has a drop at one level only")
            total = lane.get(rail, lane.get("*")) + top.get(rail, top.get("*"))
            sums.append((total, rail))
            passed = total <= args.total_limit
            print(f"{'pass' if passed else 'FAIL'}  {rail if rail != '*' else 'worst nets'}: lane and top "
                  f"{total:.3f}% (at most {args.total_limit:g}%)")
            if not passed:
                failures.append(f"sum {rail}")
        worst = max(sums)
        figure = (f"lane {max(lane.values()):.3f}% (at most {args.lane_limit:g}), "
                  f"top {max(top.values()):.3f}% (at most {args.top_limit:g}), "
                  f"worst rail sum {worst[0]:.3f}% on {worst[1] if worst[1] != '*' else 'the worst nets'} "
                  f"(at most {args.total_limit:g})")
        if failures:
            figure += f", failing: {', '.join(failures)}"
    except (OSError, ValueError, KeyError, TypeError, json.JSONDecodeError) as error:
        failures.append("input")
        figure = f"could not run: {error}"

    return finish(args.name, not failures, figure, args.result, getattr(args, "log", None))


if __name__ == "__main__":
    sys.exit(main())
