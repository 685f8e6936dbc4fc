#!/usr/bin/env python3
"""Floorplan check of a placed level"""

import fnmatch
import json
import os
import re
import sys
import tomllib

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PIN_EDGE_CLEARANCE = 10.0
CHANNEL_LIMIT = 12.0
TOLERANCE = 0.001
USAGE = "usage: check_floorplan.py FLOORPLAN.json SETTINGS.tcl LIMITS.toml"
SOURCE_BESIDE = re.compile(r"^source\s+\[file\s+join\s+\[file\s+dirname\s+\[info\s+script\]\]\s+([^\s\[\]]+)\]$")
SOURCE_PLAIN = re.compile(r"^source\s+([^\s\[\]{}\"$]+)$")


class Settings(dict):
    """The 'set NAME VALUE' commands of a Tcl settings file, as strings, with the files it sources read in place."""

    def __init__(self, path, _sourcing=()):
        super().__init__()
        if os.path.abspath(path) in _sourcing:
            raise ValueError(f"{path} sources itself")
        with open(path) as file:
            text = file.read().replace("\\\n", " ")
        for command in split_commands(text):
            # read a sourced file where it stands, so that later settings replace its own
            command = command.strip()
            beside, plain = SOURCE_BESIDE.match(command), SOURCE_PLAIN.match(command)
            if beside or plain:
                sourced = os.path.join(os.path.dirname(path), beside.group(1)) if beside else plain.group(1)
                if not os.path.isfile(sourced):
                    raise ValueError(f"{path}: the sourced file {sourced} does not exist")
                self.update(Settings(sourced, _sourcing + (os.path.abspath(path),)))
                continue
            words = split_words(command)
            if len(words) != 3 or words[0] != "set":
                raise ValueError(f"{path}: not a plain 'set NAME VALUE' command: {command[:60]}")
            self[words[1]] = words[2]

    def number(self, name):
        return float(self.need(name))

    def words(self, name):
        return split_words(self.need(name))

    def pairs(self, name):
        words = self.words(name)
        if len(words) % 2:
            raise ValueError(f"setting {name} is not a list of pairs")
        return list(zip(words[0::2], words[1::2]))

    def need(self, name):
        if name not in self:
            raise ValueError(f"setting {name} is missing")
        return self[name]


def split_commands(text):
    """Commands separated by newlines or semicolons outside braces and quotes; comments dropped."""
    commands, current, depth, quoted, start = [], [], 0, False, True
    index = 0
    while index < len(text):
        char = text[index]
        if start and char == "#" and depth == 0 and not quoted:
            index = text.find("\n", index)
            if index < 0:
                break
            continue
        if char == "\\" and index + 1 < len(text):
            current.append(text[index:index + 2])
            index += 2
            start = False
            continue
        if char == "{" and not quoted:
            depth += 1
        elif char == "}" and not quoted:
            depth -= 1
            if depth < 0:
                raise ValueError("unbalanced braces in settings")
        elif char == '"' and depth == 0:
            quoted = not quoted
        if char in "\n;" and depth == 0 and not quoted:
            if "".join(current).strip():
                commands.append("".join(current))
            current, start = [], True
        else:
            current.append(char)
            if not char.isspace():
                start = False
        index += 1
    if depth or quoted:
        raise ValueError("unbalanced braces or quotes in settings")
    if "".join(current).strip():
        commands.append("".join(current))
    return commands


def split_words(text):
    """Words of a Tcl list: braced words lose their outer braces."""
    words, index = [], 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth, end = 1, index + 1
            while end < len(text) and depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            if depth:
                raise ValueError(f"unbalanced braces in {text[:40]!r}")
            words.append(text[index + 1:end - 1])
            index = end
        elif text[index] == '"':
            end = text.index('"', index + 1)
            words.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def layer_index(name):
    if name not in LAYER_ORDER:
        raise ValueError(f"unknown layer {name}")
    return LAYER_ORDER.index(name)


def plain_name(name):
    return name.replace("\\", "")


class Check:
    def __init__(self):
        self.failures = 0

    def item(self, group, passed, text):
        print(f"{'pass' if passed else 'FAIL'}  {group}: {text}")
        if not passed:
            self.failures += 1


def overlap_area(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return max(width, 0) * max(height, 0)


def check_utilization(report, settings, check):
    core = report["core"]
    halo = settings.number("macro_halo")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked = 0.0
    for macro in report["macros"]:
        box = macro["box"]
        grown = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
        blocked += overlap_area(grown, core)
    free = core_area - blocked
    if free <= 0:
        check.item("utilization", False, "no core area is left outside the macros")
        return
    used = report["cell_area"] / free
    text = f"{100 * used:.1f}% ({report['cell_area']:.0f} um2 of cells and taps over {free:.0f} um2 outside macros and halos)"
    if "target_utilization" in settings:
        target = settings.number("target_utilization")
        low = target / (1 + settings.number("expected_growth")) - 0.02
        check.item("utilization", low <= used <= target + TOLERANCE,
                   f"{text}, allowed {100 * low:.1f}% to {100 * target:.1f}% before the tree and repair")
    else:
        ceiling = settings.number("max_utilization")
        check.item("utilization", used <= ceiling, f"{text}, at most {100 * ceiling:.0f}%")


def check_macros(report, settings, check):
    halo = settings.number("macro_halo")
    core = report["core"]
    macros = report["macros"]
    check.item("macros", bool(macros), f"{len(macros)} macros placed")
    for macro in macros:
        name, box = plain_name(macro["name"]), macro["box"]
        inside = core[0] - TOLERANCE <= box[0] and core[1] - TOLERANCE <= box[1] \
            and box[2] <= core[2] + TOLERANCE and box[3] <= core[3] + TOLERANCE
        check.item("macros", inside and macro["status"] in ("FIRM", "LOCKED", "FIXED"),
                   f"{name} {macro['status']} at {box}, inside the core {core}")
        check.item("halos", macro["cells_in_halo"] == 0,
                   f"{name}: {macro['cells_in_halo']} cells within its {halo} um halo")
        rows = [row for row in report["rows"] if overlap_area(row, [box[0] - halo + TOLERANCE, box[1] - halo + TOLERANCE,
                                                                    box[2] + halo - TOLERANCE, box[3] + halo - TOLERANCE]) > 0]
        check.item("halos", not rows, f"{name}: {len(rows)} rows cross the macro or its halo")

        # The pin edge must face logic, not the core boundary
        edge = macro["pin_edge"]
        room = {"west": box[0] - core[0], "east": core[2] - box[2],
                "south": box[1] - core[1], "north": core[3] - box[3]}.get(edge)
        check.item("orientation", room is not None and room >= PIN_EDGE_CLEARANCE,
                   f"{name} in {macro['orient']} has its pins on its {edge} edge, {room} um from the core edge")
        for other in macros:
            if other is not macro and overlap_area(box, other["box"]) > 0:
                check.item("macros", False, f"{name} overlaps {plain_name(other['name'])}")

    if "macro_places" in settings:
        places = split_words(settings.need("macro_places"))
        by_name = {plain_name(macro["name"]): macro for macro in macros}
        for name, place in zip(places[0::2], places[1::2]):
            orientation = split_words(place)[-1]
            macro = by_name.get(name)
            check.item("orientation", macro is not None and macro["orient"] == orientation,
                       f"{name} in {macro['orient'] if macro else 'nothing'}, planned {orientation}")
        check.item("macros", len(by_name) == len(places) // 2,
                   f"{len(by_name)} macros against {len(places) // 2} planned")

    if "block_rows" in settings:
        rows = dict(settings.pairs("block_rows"))
        lower = [macro for macro in macros if macro["orient"] == rows["lower"]]
        upper = [macro for macro in macros if macro["orient"] == rows["upper"]]
        check.item("orientation", len(lower) == len(upper) == len(macros) // 2 and len(macros) % 2 == 0,
                   f"{len(upper)} blocks in {rows['upper']} and {len(lower)} in {rows['lower']}")
        if lower and upper:
            spine = (max(macro["box"][3] for macro in lower), min(macro["box"][1] for macro in upper))
            check.item("orientation", spine[0] < spine[1], f"spine from {spine[0]:.2f} to {spine[1]:.2f} um")
            for macro in lower:
                check.item("orientation", macro["pin_edge"] == "north",
                           f"{plain_name(macro['name'])} below the spine has its pins {macro['pin_edge']}")
            for macro in upper:
                check.item("orientation", macro["pin_edge"] == "south",
                           f"{plain_name(macro['name'])} above the spine has its pins {macro['pin_edge']}")
            for row in (lower, upper):
                row = sorted(row, key=lambda macro: macro["box"][0])
                for left, right in zip(row, row[1:]):
                    gap = right["box"][0] - left["box"][2]
                    check.item("halos", 0 < gap <= CHANNEL_LIMIT + TOLERANCE,
                               f"channel of {gap:.2f} um between {plain_name(left['name'])} and {plain_name(right['name'])}")
            report["spine"] = spine


def check_pins(report, settings, check, limits):
    pins = report["pins"]
    die = report["die"]
    top_layer = layer_index(limits["routing"]["top_layer"])
    unplaced = [pin["name"] for pin in pins if not pin["placed"]]
    check.item("pins", not unplaced, f"{len(pins) - len(unplaced)} of {len(pins)} signal pins placed")
    high = [pin["name"] for pin in pins if pin["placed"] and layer_index(pin["layer"]) > top_layer]
    check.item("layers", not high, f"{len(high)} pins above {limits['routing']['top_layer']}")
    placed = [pin for pin in pins if pin["placed"]]

    if settings.need("pin_side"):
        side = settings.need("pin_side")
        wrong = [pin["name"] for pin in placed if pin["side"] != side]
        check.item("pins", not wrong, f"{len(placed) - len(wrong)} of {len(placed)} pins on the {side} edge {wrong[:3]}")
        clock = next((pin for pin in placed if pin["name"] == settings.need("clock_pin")), None)
        centre = (die[0] + die[2]) / 2
        offset = abs((clock["box"][0] + clock["box"][2]) / 2 - centre) if clock else None
        check.item("pins", clock is not None and offset <= 1.0,
                   f"clock pin {settings.need('clock_pin')} {offset} um from the centre of its edge")
        return

    rules = settings.pairs("pin_sides")
    for pin in placed:
        side = next((side for pattern, side in rules if fnmatch.fnmatchcase(pin["name"], pattern)), None)
        if side is None:
            check.item("pins", False, f"{pin['name']} has no edge in the settings")
        elif pin["side"] != side:
            check.item("pins", False, f"{pin['name']} on the {pin['side']} edge, planned {side}")
    check.item("pins", True, f"{len(placed)} pins checked against {len(rules)} edge rules")

    spine = report.get("spine")
    layers = set(settings.words("spine_pin_layers"))
    spine_pins = [pin for pin in placed if any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in settings.words("spine_pins"))]
    off = [pin["name"] for pin in spine_pins if pin["layer"] not in layers or not spine
           or not (spine[0] <= pin["box"][1] and pin["box"][3] <= spine[1])]
    check.item("pins", spine_pins and not off, f"{len(spine_pins) - len(off)} of {len(spine_pins)} stream and output pins at the spine on {sorted(layers)} {off[:3]}")
    corner = settings.number("corner_distance")
    for name in settings.words("corner_pins"):
        pin = next((pin for pin in placed if pin["name"] == name), None)
        check.item("pins", pin is not None and pin["side"] == "bottom" and pin["box"][2] - die[0] <= corner,
                   f"{name} within {corner} um of the south-west corner: {pin['box'] if pin else 'not placed'}")
    span = settings.number("centre_span")
    low, high = die[2] * (1 - span) / 2, die[2] * (1 + span) / 2
    for pattern in settings.words("centre_pins"):
        chosen = [pin for pin in placed if fnmatch.fnmatchcase(pin["name"], pattern)]
        off = [pin["name"] for pin in chosen if not (low <= pin["box"][0] and pin["box"][2] <= high)]
        check.item("pins", chosen and not off, f"{len(chosen)} pins {pattern} in the centre {low:.1f} to {high:.1f} um {off[:3]}")


def check_layers(report, settings, check, limits):
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    for name in ("signal_layers", "clock_layers"):
        low, high = settings.need(name).split("-")
        check.item("layers", layer_index(low) <= layer_index(high) and layer_index(high) <= layer_index(top_layer),
                   f"{name} {settings.need(name)}, at most {top_layer}")
    high = settings.need("signal_layers").split("-")[1]
    check.item("layers", high == top_layer, f"signal routing reaches {high}, the level's top layer {top_layer}")
    grid = report["supply_grid_layers"]
    highest = max(grid, key=layer_index) if grid else None
    check.item("layers", highest == top_supply, f"supply grid ends on {highest}, planned {top_supply}")
    if "supply_pin_layer" in settings:
        check.item("layers", report["supply_pin_layers"] == [settings.need("supply_pin_layer")],
                   f"supply pins on {report['supply_pin_layers']}, planned {settings.need('supply_pin_layer')}")


def check_scan(report, settings, check):
    chains = {chain["index"]: chain for chain in report["chains"]}
    planned = settings.pairs("scan_chains")
    longest = settings.number("scan_max_length")
    own = sum(len(split_words(indexes)) for _, indexes in planned)
    offset = len(chains) - own
    check.item("scan", offset >= 0, f"{len(chains)} scan ports, {own} chains of this level")
    covered = 0
    for clock, indexes in planned:
        for index in split_words(indexes):
            chain = chains.get(offset + int(index))
            if chain is None:
                check.item("scan", False, f"chain {offset + int(index)} on {clock} is missing")
                continue
            port = offset + int(index)
            covered += chain["length"]
            check.item("scan", not chain["fault"] and chain["scan_out"] == f"scan_out[{port}]",
                       f"chain {port} runs from scan_in[{port}] to {chain['scan_out'] or 'nowhere'} {chain['fault']}")
            check.item("scan", 0 < chain["length"] <= longest, f"chain {port} holds {chain['length']} flip-flops, at most {longest:.0f}")
            check.item("scan", chain["clocks"] == [clock], f"chain {port} is clocked by {chain['clocks']}, planned {clock}")
            check.item("scan", not re.search(r"\.meta(\$|$)", plain_name(chain["last"])),
                       f"chain {port} ends on {plain_name(chain['last'])}, no synchronizer's first stage")
    check.item("scan", covered == report["scan_flops"], f"{covered} of {report['scan_flops']} scan flip-flops in the chains")
    for index in range(offset):
        chain = chains.get(index)
        check.item("scan", chain is not None and chain["through_block"] and chain["scan_out"] == f"scan_out[{index}]",
                   f"block chain {index} passes {plain_name(chain['through_block']) if chain else 'nothing'} to {chain['scan_out'] if chain else 'nowhere'}")


def main():
    if len(sys.argv) != 4:
        sys.exit(USAGE)
    check = Check()
    try:
        with open(sys.argv[1]) as file:
            report = json.load(file)
        settings = Settings(sys.argv[2])
        with open(sys.argv[3], "rb") as file:
            limits = tomllib.load(file)
        print(f"Checking {report['level']} at {report['stage']} against {sys.argv[2]} and {sys.argv[3]}")
        check_utilization(report, settings, check)
        check_macros(report, settings, check)
        check_pins(report, settings, check, limits)
        check_layers(report, settings, check, limits)
        check_scan(report, settings, check)
    except (OSError, ValueError, KeyError, TypeError, IndexError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  the check could not run: {type(error).__name__}: {error}")
        sys.exit(1)
    if check.failures:
        print(f"check_floorplan: {check.failures} failures")
        sys.exit(1)
    print("check_floorplan: all passed")


if __name__ == "__main__":
    main()
