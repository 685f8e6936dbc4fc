#!/usr/bin/env python3
# Approved cell list

import argparse
import gzip
import os
import re
import sys

GROUPS = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
APPROVED_FLAVOURS = ("LVT", "RVT", "SLVT")
FLAVOURS = APPROVED_FLAVOURS + ("SRAM",)
SUFFIX_FLAVOUR = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
MAX_AOI_INPUTS = 5

REASON_FRACTIONAL = "fractional drive"
REASON_INPUTS = "AOI/OAI over 5 inputs"
REASON_SRAM = "SRAM-Vt flavour"
REASON_FAKE = "FAKE multi-bit flop"
REASONS = (REASON_FRACTIONAL, REASON_INPUTS, REASON_SRAM, REASON_FAKE)
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
PHYSICAL_NAME = re.compile(r"^(?:TAPCELL|FILLER|DECAP)")

KIT_FILE = re.compile(
    r"^asap7sc7p5t_(?P<group>[A-Z0-9]+)_(?P<flavour>[A-Z]+)_(?P<corner>[A-Z]+)_nldm_(?P<date>\d+)\.lib(?:\.gz)?$"
)
FAKE_FILE = re.compile(
    r"^asap7sc7p5t_(?P<group>DFFHQN[A-Z0-9]*)_(?P<flavour>[A-Z]+)_(?P<corner>[A-Z]+)_nldm_FAKE\.lib(?:\.gz)?$"
)
CELL_NAME = re.compile(r"^(?P<base>[A-Z][A-Z0-9]*)x(?P<drive>\d+p\d+|p\d+|\d+)(?P<variant>f|DC)?_ASAP7_75t_(?P<suffix>SL|SRAM|L|R)$")
AOI_BASE = re.compile(r"^(?:AOI|OAI)\d+$|^(?:[AO]\d){2,}I$")

# Liberty statements, one alternative per kind; anything between matches is
# a syntax error.
LIBERTY_TOKEN = re.compile(
    r"""
    (?P<space>(?:\s|\\\r?\n)+)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<head>[A-Za-z_][\w.]*)\s*\((?P<args>[^()]*)\)\s*(?P<open>\{)?\s*;?
  | (?P<attribute>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;\n"]*?)\s*(?:;|(?=\n))
  | (?P<close>\})\s*;?
    """,
    re.VERBOSE | re.DOTALL,
)


class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.area = None
        self.pins = {}
        self.group = ""
        self.flavour = ""
        self.base = ""
        self.drive = ""
        self.reasons = []
        self.buses = False

    @property
    def inputs(self):
        return sum(1 for direction in self.pins.values() if direction == "input")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", errors="replace") as handle:
            return handle.read()
    except (OSError, EOFError) as error:
        raise LibertyError(f"{path}: cannot read ({error})")


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def pin_names(args):
    return [name.strip().strip('"') for name in args.split(",") if name.strip()]


def parse_liberty(path):
    """Cells of one Liberty file with area and signal pin directions.

    Pins are counted when they are children of the cell or members of a bus
    or bundle of the cell, so the pins of a test_cell view are left out.
    """
    text = read_text(path)
    cells = []
    stack = []
    cell = None
    bundle = None
    position = 0
    length = len(text)
    while position < length:
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            snippet = text[position:position + 40].split("\n")[0]
            if re.match(r"\s*cell\b", snippet):
                raise LibertyError(f"{path}:{line_of(text, position)}: unparsed cell header: {snippet}")
            raise LibertyError(f"{path}:{line_of(text, position)}: unparsed text: {snippet}")
        position = match.end()
        if match.group("space") is not None or match.group("comment") is not None:
            continue

        # complex attribute
        name = match.group("head")
        if name is not None and match.group("open") is None:
            if name == "cell":
                raise LibertyError(f"{path}:{line_of(text, match.start())}: unparsed cell header: "
                                   f"{match.group(0).strip()}")
            if name == "members" and bundle is not None and len(stack) == 3:
                bundle["members"].extend(pin_names(match.group("args")))
            continue

        # group
        if name is not None:
            args = match.group("args").strip()
            stack.append((name, args))
            depth = len(stack)
            if name == "cell":
                if depth != 2 or not re.fullmatch(r'"?[A-Za-z_]\w*"?', args):
                    raise LibertyError(f"{path}:{line_of(text, match.start())}: unparsed cell header: "
                                       f"cell ({args})")
                cell = Cell(args.strip('"'), path)
                cells.append(cell)
            elif cell is not None and depth == 3 and name in ("bus", "bundle"):
                bundle = {"name": args.strip('"'), "direction": None, "members": []}
            elif cell is not None and depth == 3 and name == "pin":
                for pin in pin_names(args):
                    cell.pins[pin] = None
            elif cell is not None and depth == 4 and name == "pin" and bundle is not None:
                for pin in pin_names(args):
                    cell.pins[pin] = None
                    bundle["members"].append(pin)
            continue

        # simple attribute
        if match.group("attribute") is not None:
            name = match.group("attribute")
            value = match.group("value").strip().strip('"')
            depth = len(stack)
            if cell is None:
                continue
            if name == "area" and depth == 2:
                try:
                    cell.area = float(value)
                except ValueError:
                    raise LibertyError(f"{path}: cell {cell.name} has area '{value}'")
            elif name == "direction" and stack[-1][0] == "pin" and (depth == 3 or bundle is not None):
                for pin in pin_names(stack[-1][1]):
                    cell.pins[pin] = value
            elif name == "direction" and depth == 3 and bundle is not None:
                bundle["direction"] = value
            continue

        # end of a group
        if not stack:
            raise LibertyError(f"{path}:{line_of(text, match.start())}: unbalanced closing brace")
        name, _ = stack.pop()
        if name == "cell":
            cell = None
        elif name in ("bus", "bundle") and bundle is not None and len(stack) == 2:
            # a bus without member pins counts once; its width is not read
            if not bundle["members"]:
                bundle["members"].append(bundle["name"])
                cell.buses = True
            for pin in bundle["members"]:
                if cell.pins.get(pin) is None:
                    cell.pins[pin] = bundle["direction"]
            bundle = None

    if stack:
        raise LibertyError(f"{path}: file ends inside group {stack[-1][0]}")
    for cell in cells:
        unknown = [pin for pin, direction in cell.pins.items() if direction is None]
        if unknown:
            raise LibertyError(f"{path}: cell {cell.name} pin {unknown[0]} has no direction")
    return cells


def find_liberty(liberty_dir, corner):
    """Kit files of one corner by group and flavour, FAKE files apart."""
    if not os.path.isdir(liberty_dir):
        raise LibertyError(f"no Liberty folder {liberty_dir}")
    kit = {}
    fake = {}
    for name in sorted(os.listdir(liberty_dir)):
        path = os.path.join(liberty_dir, name)
        for pattern, found in ((FAKE_FILE, fake), (KIT_FILE, kit)):
            match = pattern.match(name)
            if match and match.group("corner") == corner:
                if match.group("flavour") not in FLAVOURS:
                    raise LibertyError(f"{name}: unknown flavour {match.group('flavour')}")
                key = (match.group("group"), match.group("flavour"))
                found.setdefault(key, []).append(path)
                break
    if not kit and not fake:
        raise LibertyError(f"no Liberty found for corner {corner} in {liberty_dir}")
    for group in GROUPS:
        for flavour in APPROVED_FLAVOURS:
            if (group, flavour) not in kit:
                raise LibertyError(f"no Liberty found for {group} {flavour} {corner} in {liberty_dir}")
    for group, _ in kit:
        if group not in GROUPS:
            raise LibertyError(f"unknown Liberty group {group} in {liberty_dir}")
    return kit, fake


def classify(cell, flavour, fake):
    match = CELL_NAME.match(cell.name)
    if match is None:
        raise LibertyError(f"{cell.source}: cannot classify the drive of {cell.name}")
    cell.base = match.group("base")
    cell.drive = match.group("drive")
    cell.flavour = SUFFIX_FLAVOUR[match.group("suffix")]
    if cell.flavour != flavour:
        raise LibertyError(f"{cell.source}: {cell.name} is not of flavour {flavour}")
    if cell.area is None:
        raise LibertyError(f"{cell.source}: cell {cell.name} has no area")
    if "p" in cell.drive:
        cell.reasons.append(REASON_FRACTIONAL)
    if AOI_BASE.match(cell.base) and cell.buses:
        raise LibertyError(f"{cell.source}: cannot count the inputs of {cell.name}, which has a bus")
    if AOI_BASE.match(cell.base) and cell.inputs > MAX_AOI_INPUTS:
        cell.reasons.append(REASON_INPUTS)
    if flavour == "SRAM":
        cell.reasons.append(REASON_SRAM)
    if fake:
        cell.reasons.append(REASON_FAKE)


def read_kit(liberty_dir, corner, progress=None):
    """Every cell of the corner, classified; returns (cells by name, files read)."""
    kit, fake = find_liberty(liberty_dir, corner)
    cells = {}
    files = []
    for is_fake, found in ((False, kit), (True, fake)):
        for (group, flavour), paths in sorted(found.items()):
            for path in paths:
                if progress:
                    progress(f"reading {os.path.basename(path)}")
                parsed = parse_liberty(path)
                if not parsed:
                    raise LibertyError(f"{path}: no cells")
                files.append(path)
                for cell in parsed:
                    cell.group = group
                    classify(cell, flavour, is_fake)
                    previous = cells.get(cell.name)
                    if previous is not None and previous.reasons != cell.reasons:
                        raise LibertyError(f"{cell.name} is classified differently in {previous.source}")
                    cells.setdefault(cell.name, cell)
    return cells, files


def read_lef_macros(lef_dir):
    """Standard-cell LEF macros as name -> (CLASS, area in um2)."""
    if not os.path.isdir(lef_dir):
        raise LibertyError(f"no LEF folder {lef_dir}")
    macros = {}
    for file_name in sorted(os.listdir(lef_dir)):
        if not (file_name.startswith("asap7sc7p5t_") and file_name.endswith(".lef")):
            continue
        with open(os.path.join(lef_dir, file_name), errors="replace") as handle:
            text = handle.read()
        for block in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.MULTILINE | re.DOTALL):
            macro_class = re.search(r"^\s*CLASS\s+([^;]*);", block.group(2), re.MULTILINE)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(2), re.MULTILINE)
            if macro_class is None or size is None:
                raise LibertyError(f"{file_name}: macro {block.group(1)} has no CLASS or SIZE")
            area = float(size.group(1)) * float(size.group(2))
            macros[block.group(1)] = (" ".join(macro_class.group(1).split()), area)
    if not macros:
        raise LibertyError(f"no standard-cell LEF in {lef_dir}")
    return macros


def is_physical_only(name, macro_class):
    # The SRAM-flavour LEF gives its decap cells plain CLASS CORE.
    return macro_class in PHYSICAL_CLASSES or bool(PHYSICAL_NAME.match(name))


def default_liberty_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        return None
    return os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")


def base_names(names):
    return ", ".join(sorted({re.sub(r"_ASAP7_75t_\w+$", "", name) for name in names}))


def summary_lines(cells, files, lef_only, liberty_dir, corner):
    lines = [f"ASAP7 cell list from {len(files)} Liberty files of corner {corner} in {liberty_dir}", ""]
    columns = ("cells", "approved", "fractional", "aoi_oai>5", "sram_vt", "fake_mbff")
    lines.append(f"{'flavour':<8}" + "".join(f"{column:>12}" for column in columns))
    totals = [0] * len(columns)
    for flavour in FLAVOURS:
        members = [cell for cell in cells.values() if cell.flavour == flavour]
        counts = [len(members), sum(1 for cell in members if not cell.reasons)]
        counts += [sum(1 for cell in members if reason in cell.reasons) for reason in REASONS]
        totals = [total + count for total, count in zip(totals, counts)]
        lines.append(f"{flavour:<8}" + "".join(f"{count:>12}" for count in counts))
    lines.append(f"{'total':<8}" + "".join(f"{count:>12}" for count in totals))
    lines.append("")

    approved = sum(1 for cell in cells.values() if not cell.reasons)
    both = sum(1 for cell in cells.values() if len(cell.reasons) > 1)
    lines.append(f"Approved cells: {approved}. Banned cells (dont_use): {len(cells) - approved}, "
                 f"of which {both} are banned for more than one reason.")
    physical = [name for name, (macro_class, _) in lef_only.items() if is_physical_only(name, macro_class)]
    other = [name for name in lef_only if name not in physical]
    lines.append(f"Physical-only cells without a Liberty view are outside the rule and on neither list "
                 f"({len(physical)}: {base_names(physical)}).")
    if other:
        lines.append(f"Logic cells with a LEF view only cannot be mapped by any tool and are on neither "
                     f"list ({len(other)}: {base_names(other)}).")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Write the approved ASAP7 cell list and its complement (dont_use).")
    parser.add_argument("out", help="output folder for approved.txt, dont_use.txt and summary.txt")
    parser.add_argument("--liberty-dir", default=default_liberty_dir(),
                        help="NLDM Liberty folder (default $FLOW_HOME/platforms/asap7/lib/NLDM)")
    parser.add_argument("--lef-dir", help="standard-cell LEF folder (default ../../lef from the Liberty folder)")
    parser.add_argument("--corner", default="SS", help="corner whose Liberty is read (default SS)")
    args = parser.parse_args(argv)

    try:
        if not args.liberty_dir:
            raise LibertyError("no Liberty folder: set FLOW_HOME or give --liberty-dir")
        lef_dir = args.lef_dir or os.path.join(args.liberty_dir, os.pardir, os.pardir, "lef")

        def progress(message):
            print(f"cell_list: {message}", flush=True)

        cells, files = read_kit(args.liberty_dir, args.corner, progress)
        lef_only = {name: macro for name, macro in read_lef_macros(lef_dir).items() if name not in cells}
    except LibertyError as error:
        print(f"cell_list: error: {error}", file=sys.stderr)
        return 1

    # write the lists
    os.makedirs(args.out, exist_ok=True)
    approved = sorted(name for name, cell in cells.items() if not cell.reasons)
    dont_use = sorted(name for name, cell in cells.items() if cell.reasons)
    summary = summary_lines(cells, files, lef_only, os.path.normpath(args.liberty_dir), args.corner)
    for file_name, lines in (("approved.txt", approved), ("dont_use.txt", dont_use),
                             ("summary.txt", summary)):
        with open(os.path.join(args.out, file_name), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    print("\n".join(summary))
    print(f"cell_list: wrote {os.path.join(args.out, 'approved.txt')} and "
          f"{os.path.join(args.out, 'dont_use.txt')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
