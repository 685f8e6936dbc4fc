#!/usr/bin/env python3
# Cell usage report

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cell_list import (  # noqa: E402
    FLAVOURS,
    LibertyError,
    default_liberty_dir,
    is_physical_only,
    parse_liberty,
    read_kit,
    read_lef_macros,
)

SLVT_LIMIT_PCT = 35.0
HOLD_LIMIT_PCT = 10.0
DEFAULT_HOLD_PATTERNS = ("hold[0-9]*",)

# Instance names that the layout flow gives the cells it adds, in the order they are matched
ADDED_CELLS = (
    ("clock tree", ("clkbuf_*", "clkload*")),
    ("hold repair", ("hold[0-9]*",)),
    ("setup repair", ("rebuffer[0-9]*", "remap[0-9]*", "split[0-9]*", "clone[0-9]*")),
    ("slew, load and wire repair", ("load_slew[0-9]*", "max_length[0-9]*", "max_cap[0-9]*", "fanout[0-9]*",
                                    "wire[0-9]*")),
    ("port buffers", ("input[0-9]*", "output[0-9]*")),
)

EXIT_PASS = 0
EXIT_LIMIT = 1
EXIT_INPUT = 2

VERILOG_TOKEN = re.compile(
    r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+(?:\.\d+)?)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[()\[\]{},;.:=#+\-*/@<>!&|^~?])
    """,
    re.VERBOSE | re.DOTALL,
)
DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor",
    "logic", "assign", "parameter", "localparam", "defparam", "tri0", "tri1", "uwire",
}
BEHAVIOUR = {
    "always", "always_ff", "always_comb", "always_latch", "initial", "generate", "function",
    "task", "if", "case", "for", "begin", "specify", "primitive",
}


class NetlistError(Exception):
    pass


def tokenize(text, path):
    """Tokens as (kind, value, line); escaped names lose their backslash."""
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if match is None:
            snippet = text[position:position + 30].splitlines()[0]
            raise NetlistError(f"{path}:{line}: cannot parse '{snippet}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "comment", "directive"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0
        self.line = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "", 0)

    def take(self):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"{self.path}: unexpected end of file after line {self.line}")
        self.index += 1
        self.line = token[2]
        return token

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            raise NetlistError(f"{self.path}: near line {self.line}: expected '{value}', found '{token[1]}'")
        return token

    def name(self, what):
        token = self.take()
        if token[0] != "name":
            raise NetlistError(f"{self.path}: near line {self.line}: expected {what}, found '{token[1]}'")
        return token[1]

    def skip_balanced(self, opening, closing):
        self.expect(opening)
        depth = 1
        while depth:
            value = self.take()[1]
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def modules(self):
        modules = {}
        while self.peek()[0] != "end":
            keyword = self.name("'module'")
            if keyword not in ("module", "macromodule"):
                raise NetlistError(f"{self.path}: near line {self.line}: '{keyword}' outside a module")
            name = self.name("a module name")
            if name in modules:
                raise NetlistError(f"{self.path}: module {name} is defined twice")
            modules[name] = self.module_body()
        return modules

    def module_body(self):
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced("(", ")")
        if self.peek()[1] == "(":
            self.skip_balanced("(", ")")
        self.expect(";")

        # collect instances as (type, name)
        instances = []
        while True:
            keyword = self.name("a statement")
            if keyword == "endmodule":
                return instances
            if keyword in DECLARATIONS:
                self.skip_statement()
                continue
            if keyword in BEHAVIOUR:
                raise NetlistError(f"{self.path}: near line {self.line}: '{keyword}' is not gate-level")
            if self.peek()[1] == "#":
                self.take()
                self.skip_balanced("(", ")")
            while True:
                instance = self.name(f"an instance name of {keyword}")
                if self.peek()[1] == "[":
                    raise NetlistError(f"{self.path}: near line {self.line}: instance array {instance}")
                self.skip_balanced("(", ")")
                instances.append((keyword, instance))
                separator = self.take()[1]
                if separator == ";":
                    break
                if separator != ",":
                    raise NetlistError(f"{self.path}: near line {self.line}: expected ';' after {instance}")


def read_netlist(path):
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"{path}: cannot read ({error})")
    modules = Parser(tokenize(text, path), path).modules()
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def pick_top(modules, top):
    if top:
        if top not in modules:
            raise NetlistError(f"top module {top} is not in the netlist")
        return top
    used = {cell for instances in modules.values() for cell, _ in instances}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise NetlistError(f"cannot tell the top module ({', '.join(roots) or 'none'}): give --top")
    return roots[0]


def flatten(modules, top, blackboxes):
    """Leaf instances (cell type, hierarchical name) below the top."""
    leaves = []
    pending = [(top, "", (top,))]
    while pending:
        module, prefix, path = pending.pop()
        for cell, instance in modules[module]:
            name = prefix + instance
            if cell in modules and cell not in blackboxes:
                if cell in path:
                    raise NetlistError(f"module {cell} instantiates itself")
                pending.append((cell, name + "/", path + (cell,)))
            else:
                leaves.append((cell, name))
    return leaves


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def build_report(args, progress):
    """Report lines and the list of failed checks."""
    with open(args.dont_use) as handle:
        dont_use = {line.strip() for line in handle if line.strip()}
    if not dont_use:
        raise LibertyError(f"{args.dont_use} lists no cells")

    progress(f"reading {args.netlist}")
    modules = read_netlist(args.netlist)
    top = pick_top(modules, args.top)
    leaves = flatten(modules, top, set(args.blackbox))
    progress(f"{len(leaves)} leaf instances below {top}")

    # areas of standard cells, macros and physical-only cells
    cells, _ = read_kit(args.liberty_dir, args.corner, progress)
    lef_dir = args.lef_dir or os.path.join(args.liberty_dir, os.pardir, os.pardir, "lef")
    physical_area = {name: area for name, (macro_class, area) in read_lef_macros(lef_dir).items()
                     if name not in cells and is_physical_only(name, macro_class)}
    macro_area = {}
    for path in args.macro_liberty:
        for cell in parse_liberty(path):
            macro_area[cell.name] = cell.area
    for cell_type in {cell for cell, _ in leaves}:
        candidate = os.path.join(args.liberty_dir, cell_type + ".lib")
        if cell_type not in cells and cell_type not in macro_area and os.path.isfile(candidate):
            for cell in parse_liberty(candidate):
                macro_area[cell.name] = cell.area
    for name, area in macro_area.items():
        if area is None:
            raise LibertyError(f"macro {name} has no area in its Liberty")

    # sort instances by kind
    standard = {}
    physical = {}
    macros = {}
    partitions = {}
    hold_instances = 0
    hold_area = 0.0
    added = {origin: [0, 0.0] for origin, _ in ADDED_CELLS}
    for cell_type, name in leaves:
        if cell_type in cells:
            standard[cell_type] = standard.get(cell_type, 0) + 1
            leaf = name.rsplit("/", 1)[-1]
            for origin, patterns in ADDED_CELLS:
                if any(fnmatch.fnmatchcase(leaf, pattern) for pattern in patterns):
                    added[origin][0] += 1
                    added[origin][1] += cells[cell_type].area
                    break
            if any(fnmatch.fnmatchcase(leaf, pattern) or fnmatch.fnmatchcase(name, pattern)
                   for pattern in args.hold_pattern):
                hold_instances += 1
                hold_area += cells[cell_type].area
        elif cell_type in physical_area:
            physical[cell_type] = physical.get(cell_type, 0) + 1
        elif cell_type in macro_area:
            macros[cell_type] = macros.get(cell_type, 0) + 1
        elif cell_type in args.blackbox:
            partitions[cell_type] = partitions.get(cell_type, 0) + 1
        else:
            raise NetlistError(f"cell {cell_type} (instance {name}) is in no Liberty or LEF read")

    standard_count = sum(standard.values())
    standard_area = sum(cells[name].area * count for name, count in standard.items())
    if standard_count == 0:
        raise NetlistError(f"{args.netlist}: no standard-cell instances below {top}")

    lines = [f"Cell usage of {top}", "", "Generated by scripts/cell_usage.py"]
    if args.run:
        lines.append(f"Run: {args.run}")
    lines += [f"Netlist: {os.path.normpath(args.netlist)}",
              f"Liberty: corner {args.corner}, {os.path.normpath(args.liberty_dir)}", ""]

    # totals by kind
    lines.append(f"{'kind':<22}{'instances':>12}{'area_um2':>14}")
    lines.append(f"{'standard cells':<22}{standard_count:>12}{standard_area:>14.3f}")
    total_physical_area = sum(physical_area[name] * count for name, count in physical.items())
    lines.append(f"{'physical-only cells':<22}{sum(physical.values()):>12}{total_physical_area:>14.3f}")
    total_macro_area = sum(macro_area[name] * count for name, count in macros.items())
    lines.append(f"{'macros':<22}{sum(macros.values()):>12}{total_macro_area:>14.3f}")
    for name, count in sorted(partitions.items()):
        lines.append(f"{'partition ' + name:<22}{count:>12}{'':>14}")
    lines.append("")

    # standard cells by flavour
    lines.append(f"{'flavour':<10}{'instances':>12}{'share_pct':>12}{'area_um2':>14}{'share_pct':>12}")
    flavour_count = {}
    for flavour in FLAVOURS:
        members = {name: count for name, count in standard.items() if cells[name].flavour == flavour}
        count = sum(members.values())
        area = sum(cells[name].area * number for name, number in members.items())
        flavour_count[flavour] = count
        lines.append(f"{flavour:<10}{count:>12}{percent(count, standard_count):>12.2f}"
                     f"{area:>14.3f}{percent(area, standard_area):>12.2f}")
    lines.append("")

    # standard cells by origin, from their instance names
    lines.append(f"{'origin':<30}{'instances':>12}{'share_pct':>12}{'area_um2':>14}{'share_pct':>12}")
    for origin, patterns in ADDED_CELLS:
        count, area = added[origin]
        lines.append(f"{origin:<30}{count:>12}{percent(count, standard_count):>12.2f}"
                     f"{area:>14.3f}{percent(area, standard_area):>12.2f}")
    count = standard_count - sum(entry[0] for entry in added.values())
    area = standard_area - sum(entry[1] for entry in added.values())
    lines.append(f"{'synthesis and scan':<30}{count:>12}{percent(count, standard_count):>12.2f}"
                 f"{area:>14.3f}{percent(area, standard_area):>12.2f}")
    for origin, patterns in ADDED_CELLS:
        lines.append(f"  {origin}: {' '.join(patterns)}")
    lines.append("")

    # checks
    banned = {name: count for name, count in standard.items() if name in dont_use}
    banned_count = sum(banned.values())
    slvt_pct = percent(flavour_count["SLVT"], standard_count)
    hold_pct = percent(hold_area, standard_area)
    checks = [
        ("banned instances", f"{banned_count}", "0", banned_count == 0),
        ("SLVT instances", f"{slvt_pct:.2f}%", f"at most {args.slvt_limit:g}%", slvt_pct <= args.slvt_limit),
        (f"hold-fix area ({hold_instances} instances matching {' '.join(args.hold_pattern)})",
         f"{hold_pct:.2f}%", f"under {args.hold_limit:g}%", hold_pct < args.hold_limit),
    ]
    lines.append(f"{'check':<50}{'value':>10}  {'limit':<14}result")
    for label, value, limit, passed in checks:
        lines.append(f"{label:<50}{value:>10}  {limit:<14}{'PASS' if passed else 'FAIL'}")
    for name, count in sorted(banned.items()):
        lines.append(f"banned: {name} x {count}")
    lines.append("Shares count standard cells only; physical-only cells and macros are left out.")
    lines.append("")

    # standard cells by type
    lines.append(f"{'cell':<32}{'flavour':<8}{'instances':>10}{'area_um2':>14}")
    for name in sorted(standard, key=lambda item: (-standard[item] * cells[item].area, item)):
        lines.append(f"{name:<32}{cells[name].flavour:<8}{standard[name]:>10}"
                     f"{standard[name] * cells[name].area:>14.3f}")
    for name in sorted(physical):
        lines.append(f"{name:<32}{'-':<8}{physical[name]:>10}{physical[name] * physical_area[name]:>14.3f}")
    for name in sorted(macros):
        lines.append(f"{name:<32}{'macro':<8}{macros[name]:>10}{macros[name] * macro_area[name]:>14.3f}")

    failed = [label for label, _, _, passed in checks if not passed]
    return lines, failed


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Count cells of a gate-level netlist by type and Vt flavour and check the cell limits. "
                    "Exit status: 0 pass, 1 a limit or the banned-cell check failed, 2 bad input.")
    parser.add_argument("netlist", help="gate-level Verilog netlist")
    parser.add_argument("--dont-use", required=True, help="dont_use list written by cell_list.py")
    parser.add_argument("--report", help="write the report to this file as well")
    parser.add_argument("--top", help="top module (default: the one module nothing instantiates)")
    parser.add_argument("--blackbox", action="append", default=[],
                        help="module counted as a partition and not expanded (repeatable)")
    parser.add_argument("--hold-pattern", action="append",
                        help="glob for hold-fix instance names, matched against the leaf and the "
                             "hierarchical name (repeatable, default hold[0-9]*)")
    parser.add_argument("--macro-liberty", action="append", default=[],
                        help="Liberty of a macro (default: CELL.lib in the Liberty folder)")
    parser.add_argument("--liberty-dir", default=default_liberty_dir(),
                        help="NLDM Liberty folder (default $FLOW_HOME/platforms/asap7/lib/NLDM)")
    parser.add_argument("--lef-dir", help="LEF folder (default ../../lef from the Liberty folder)")
    parser.add_argument("--corner", default="SS", help="corner whose Liberty gives the areas (default SS)")
    parser.add_argument("--run", help="name of the run, written into the report")
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT_PCT, help="SLVT share limit in percent")
    parser.add_argument("--hold-limit", type=float, default=HOLD_LIMIT_PCT, help="hold-fix area limit in percent")
    args = parser.parse_args(argv)
    if not args.hold_pattern:
        args.hold_pattern = list(DEFAULT_HOLD_PATTERNS)

    def progress(message):
        print(f"cell_usage: {message}", flush=True)

    try:
        if not args.liberty_dir:
            raise LibertyError("no Liberty folder: set FLOW_HOME or give --liberty-dir")
        lines, failed = build_report(args, progress)
    except (LibertyError, NetlistError, OSError) as error:
        print(f"cell_usage: error: {error}", file=sys.stderr)
        return EXIT_INPUT

    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        progress(f"wrote {args.report}")
    print("\n".join(lines))
    if failed:
        print(f"cell_usage: FAIL: {', '.join(failed)}", file=sys.stderr)
        return EXIT_LIMIT
    print("cell_usage: PASS")
    return EXIT_PASS


if __name__ == "__main__":
    sys.exit(main())
