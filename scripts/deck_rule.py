#!/usr/bin/env python3
"""One rule of the kit's DRC deck"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree


def write_script(args):
    deck = open(args.deck).read()
    lines = deck.replace("&amp;", "&").replace("&lt;", "<").replace("&gt;", ">").split("\n")
    rule = [line.strip() for line in lines if f'.output("{args.rule}"' in line]
    if len(rule) != 1:
        sys.exit(f"deck_rule: {len(rule)} lines of {args.deck} output {args.rule}, expected 1")
    names = set(re.findall(r"\b([a-z][a-z0-9_]*)\b", rule[0].split(".output(")[0]))
    layers = {}
    for line in lines:
        match = re.match(r"\s*([a-z][a-z0-9_]*)\s*=\s*input\((\d+),\s*(\d+)\)\s*$", line)
        if match and match.group(1) in names:
            layers[match.group(1)] = line.strip()
    if not layers:
        sys.exit(f"deck_rule: no input layer of {args.rule} found in {args.deck}")
    print(f"deck_rule: {args.rule} reads {', '.join(sorted(layers))}")
    with open(args.script, "w") as script:
        script.write("\n".join([
            f"# Rule {args.rule} alone, taken from {args.deck} by scripts/deck_rule.py",
            "source($input, $topcell)",
            f'report("{args.rule} over the whole layout", $report)',
            "tiles(100.um)",
            "tile_borders(1.um)",
            f"threads({args.threads})",
            *[layers[name] for name in sorted(layers)],
            rule[0],
            ""]))


def count_markers(args):
    try:
        tree = ElementTree.parse(args.report)
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"deck_rule: cannot read {args.report}: {error}")
    categories = [category.findtext("name") for category in tree.getroot().iter("category")]
    if args.rule not in [name.strip("'") for name in categories if name]:
        sys.exit(f"deck_rule: {args.report} has no category {args.rule}, so the rule did not run")
    items = list(tree.getroot().iter("item"))
    places = []
    for item in items[:10]:
        values = " ".join(value.text or "" for value in item.iter("value"))
        places.append(values.strip())
    status = "PASS" if not items else "FAIL"
    with open(args.result, "w") as result:
        result.write(f"{status} {args.rule}: {len(items)} markers over the whole of {args.gds}\n")
        for place in places:
            result.write(f"  {place}\n")
    print(open(args.result).read(), end="")
    return 0 if not items else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["script", "count"])
    parser.add_argument("--deck")
    parser.add_argument("--rule", required=True)
    parser.add_argument("--script")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report")
    parser.add_argument("--gds", default="the layout")
    parser.add_argument("--result")
    args = parser.parse_args()
    if args.command == "script":
        write_script(args)
        return 0
    return count_markers(args)


if __name__ == "__main__":
    sys.exit(main())
