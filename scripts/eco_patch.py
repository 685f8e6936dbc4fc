#!/usr/bin/env python3
# Functional ECO patch between two netlists

import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

PATTERN_BITS = 4096
# A released net stands in for a new one only where both values occur this often in the patterns.
# Nets that are almost constant under random values, such as an address decode, tell little apart
# by their values alone, and are rebuilt from the new netlist instead.
MIN_ACTIVITY = 64
# One third of the patterns even, one third seven eighths ones and one third seven eighths zeros, so
# that wide AND and OR terms switch too
PATTERN_SETS = 3
SCAN_PINS = {"SE", "SI"}
CONSTANT_PORTS = {"scan_en": 0}
PREFIX = "eco1_"


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.kind = "block"
        self.state = None
        self.next_state = None
        self.area = 0.0


# Liberty: pins, directions, functions and the storage of sequential cells
def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    cells = {}
    group = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        types = {}
        stack = []
        cell = pin = None
        direction = None
        bus_type = None
        with open_text(path) as text:
            for line in text:
                match = group.match(line)
                if match:
                    kind, name = match.group(1), match.group(2).strip().strip('"')
                    stack.append((kind, name))
                    if kind == "cell":
                        cell = Cell(name)
                        cells[name] = cell
                    elif kind in ("pin", "bus") and cell and len(stack) == 3:
                        pin, direction, bus_type = name, None, None
                    elif kind == "ff" and cell:
                        cell.kind = "ff"
                        cell.state = [v.strip().strip('"') for v in name.split(",")]
                    elif kind in ("latch", "statetable") and cell and cell.kind == "block":
                        cell.kind = "latch"
                    elif kind == "type":
                        types[name] = {}
                    if line.count("}") >= line.count("{"):
                        stack.pop()
                    continue
                match = attribute.match(line)
                if match and stack:
                    key, value = match.groups()
                    value = value.strip()
                    kind, name = stack[-1]
                    if kind == "type":
                        types[name][key] = value
                    elif kind in ("pin", "bus") and cell and len(stack) == 3:
                        if key == "direction":
                            direction = value
                            add_pin(cell, pin, kind, value, None, types, bus_type)
                        elif key == "bus_type":
                            bus_type = value
                        elif key == "function" and direction == "output":
                            cell.outputs[pin] = value
                        elif key == "clock" and value == "true":
                            cell.clocks.add(pin)
                    elif kind == "ff" and key == "next_state":
                        cell.next_state = value
                    elif kind == "ff" and key == "clocked_on":
                        cell.clocks.update(re.findall(r"\w+", value))
                    elif kind == "cell" and key == "clock_gating_integrated_cell":
                        cell.kind = "icg"
                    elif kind == "cell" and key == "area":
                        cell.area = float(value)
                for _ in range(line.count("}")):
                    if stack:
                        closed = stack.pop()
                        if closed[0] == "bus" and cell and direction:
                            add_pin(cell, closed[1], "bus", direction, None, types, bus_type)
                        if closed[0] == "cell":
                            cell = None
    for cell in cells.values():
        if cell.kind == "block" and any(f for f in cell.outputs.values()):
            cell.kind = "logic"
        cell.inputs = list(dict.fromkeys(cell.inputs))
    return cells


def add_pin(cell, pin, kind, direction, _, types, bus_type):
    names = [pin]
    if kind == "bus" and bus_type in types:
        first = int(types[bus_type].get("bit_from", 0))
        last = int(types[bus_type].get("bit_to", 0))
        step = 1 if last >= first else -1
        names = [f"{pin}[{bit}]" for bit in range(first, last + step, step)]
    for name in names:
        if direction == "input" and name not in cell.inputs:
            cell.inputs.append(name)
        elif direction == "output" and name not in cell.outputs:
            cell.outputs[name] = ""


# Boolean functions as Python expressions on integers, with M the all-ones mask
def compile_function(text):
    tokens = re.findall(r"\w+|[!()*+^&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_not()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            return f"(M ^ {parse_not()})"
        token = take()
        if token == "(":
            inner = parse_or()
            take()
            value = inner
        elif token == "1":
            value = "M"
        elif token == "0":
            value = "0"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    expression = parse_or()
    return eval(f"lambda v, M: {expression}")


# Structural Verilog of one flat module
class Netlist:
    def __init__(self, path):
        self.inputs, self.outputs = [], []
        self.instances = {}
        self.path = path
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        token = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhH][0-9a-fA-FxXzZ]+|\[\s*\d+\s*:\s*\d+\s*\]|[().,;{}=]")
        statements = []
        current = []
        for item in token.findall(text):
            current.append(item)
            if item == ";":
                statements.append(current)
                current = []
        for statement in statements:
            head = statement[0]
            if head in ("module", "endmodule", "wire"):
                continue
            if head in ("input", "output"):
                width = None
                names = []
                for item in statement[1:-1]:
                    if item.startswith("["):
                        first, last = (int(x) for x in re.findall(r"\d+", item))
                        width = (first, last)
                    elif item != ",":
                        names.append(clean(item))
                target = self.inputs if head == "input" else self.outputs
                for name in names:
                    if width:
                        first, last = width
                        step = 1 if last >= first else -1
                        target.extend(f"{name}[{bit}]" for bit in range(first, last + step, step))
                    else:
                        target.append(name)
                continue
            if head == "assign":
                raise SystemExit(f"{path}: assign statements are not expected in a flat netlist")
            master, name = head, clean(statement[1])
            pins = {}
            body = " ".join(statement[2:])
            for pin, net in re.findall(r"\.\s*(\w+)\s*\(\s*([^()]*?)\s*\)", body):
                if net:
                    pins[pin] = clean(net)
            self.instances[name] = (master, pins)


def new_net_name(net):
    return PREFIX + re.sub(r"\W", "_", net).strip("_")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Model:
    """A netlist with its drivers, loads, clock nets and evaluation order"""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        missing = set()
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                missing.add(master)
                continue
            for pin, net in pins.items():
                if pin in cell.outputs:
                    self.driver[net] = (name, pin)
                elif pin in cell.inputs:
                    self.loads[net].append((name, pin))
            if cell.kind in ("ff", "icg", "latch"):
                self.registers[register_key(name)] = name
        if missing:
            raise SystemExit(f"{netlist.path}: no Liberty for {', '.join(sorted(missing))}")
        for port in netlist.outputs:
            self.loads[port].append((None, port))
        self.find_clock_nets()

    def find_clock_nets(self):
        self.clock_nets = set()
        front = [net for net in ("clk", "pclk") if net in self.netlist.inputs]
        while front:
            net = front.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            for name, pin in self.loads.get(net, []):
                if name is None:
                    continue
                master, pins = self.netlist.instances[name]
                cell = self.cells[master]
                if pin in cell.clocks and cell.kind != "icg":
                    continue
                if cell.kind in ("logic", "icg") and len(cell.outputs) == 1:
                    front.extend(net for out, net in pins.items() if out in cell.outputs)

    def order(self):
        """Logic cells in an order where every input is computed first"""
        pending = {}
        ready = []
        users = defaultdict(list)
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.cells[master]
            if cell.kind != "logic":
                continue
            inputs = {pins[pin] for pin in cell.inputs if pin in pins}
            waiting = 0
            for net in inputs:
                source = self.driver.get(net)
                if source and self.cells[self.netlist.instances[source[0]][0]].kind == "logic":
                    users[source[0]].append(name)
                    waiting += 1
            pending[name] = waiting
            if waiting == 0:
                ready.append(name)
        result = []
        while ready:
            name = ready.pop()
            result.append(name)
            for user in users[name]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(result) != len(pending):
            raise SystemExit(f"{self.netlist.path}: combinational loop through {len(pending) - len(result)} cells")
        return result


class Stimulus:
    """Random values of the free points, shared by both netlists through their names"""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.values = {}
        self.mask = (1 << (PATTERN_BITS * PATTERN_SETS)) - 1

    def word(self):
        bits = self.random.getrandbits
        even = bits(PATTERN_BITS)
        high = bits(PATTERN_BITS) | bits(PATTERN_BITS) | bits(PATTERN_BITS)
        low = bits(PATTERN_BITS) & bits(PATTERN_BITS) & bits(PATTERN_BITS)
        return (even << 2 * PATTERN_BITS) | (high << PATTERN_BITS) | low

    def get(self, key):
        if key not in self.values:
            self.values[key] = self.word()
        return self.values[key]


def simulate(model, stimulus, compiled):
    """Value of every data net; clock nets stay out"""
    mask = stimulus.mask
    values = {"1'b0": 0, "1'b1": mask}
    netlist = model.netlist
    for port in netlist.inputs:
        if port in model.clock_nets:
            continue
        values[port] = mask if CONSTANT_PORTS.get(port) else 0 if port in CONSTANT_PORTS else stimulus.get(("port", port))
    for name, (master, pins) in netlist.instances.items():
        cell = model.cells[master]
        if cell.kind == "ff":
            stored = stimulus.get(("reg", register_key(name)))
            state = compiled[master]["state"](stored, mask)
            for pin, function in cell.outputs.items():
                if pin in pins:
                    values[pins[pin]] = compiled[master][pin](state, mask)
        elif cell.kind in ("block", "latch"):
            for pin in cell.outputs:
                if pin in pins and pins[pin] not in model.clock_nets:
                    values[pins[pin]] = stimulus.get(("out", register_key(name), pin))
    for name in model.order():
        master, pins = netlist.instances[name]
        cell = model.cells[master]
        inputs = {pin: values.get(pins.get(pin), 0) for pin in cell.inputs}
        for pin in cell.outputs:
            if pin in pins and pins[pin] not in model.clock_nets:
                values[pins[pin]] = compiled[master][pin](inputs, mask)
    return values


def compile_cells(cells, masters):
    compiled = {}
    for master in masters:
        cell = cells[master]
        entry = {}
        if cell.kind == "logic":
            for pin, function in cell.outputs.items():
                entry[pin] = compile_function(function)
        elif cell.kind == "ff":
            # The stored value is the data pin's value; the first state variable holds it or its inverse
            first, second = cell.state
            data = [pin for pin in cell.inputs if pin not in cell.clocks and pin not in SCAN_PINS]
            probe = {pin: 0 for pin in cell.inputs}
            probe.update({pin: 1 for pin in data})
            inverted = compile_function(cell.next_state)(probe, 1) == 0
            entry["state"] = (lambda inverted: lambda stored, mask: (stored ^ mask) if inverted else stored)(inverted)
            for pin, function in cell.outputs.items():
                function_of_state = compile_function(function)
                entry[pin] = (lambda f, a, b: lambda state, mask: f({a: state, b: state ^ mask}, mask))(
                    function_of_state, first, second)
        compiled[master] = entry
    return compiled


def sink_pins(cell):
    """Pins whose function decides a register's next state or leaves the netlist"""
    if cell.kind in ("ff", "icg", "latch"):
        return [pin for pin in cell.inputs if pin not in cell.clocks and pin not in SCAN_PINS]
    if cell.kind == "block":
        return [pin for pin in cell.inputs if not pin.startswith("scan_")]
    return []


def sinks(model):
    found = {}
    for name, (master, pins) in model.netlist.instances.items():
        cell = model.cells[master]
        for pin in sink_pins(cell):
            if pin in pins and pins[pin] not in model.clock_nets:
                found[(register_key(name), pin)] = pins[pin]
    for port in model.netlist.outputs:
        if not port.startswith("scan_out"):
            found[(None, port)] = port
    return found


# Compute the patch
class Patch:
    def __init__(self, old, new, old_values, new_values, mask):
        self.old, self.new = old, new
        self.old_values, self.new_values = old_values, new_values
        self.mask = mask
        self.added = {}
        self.connections = []
        self.clocks = []
        self.reused = {}
        self.index = defaultdict(list)
        for net, value in old_values.items():
            self.index[value].append(net)
        self.net_for = {}

    def rank(self, net):
        """Prefer a net that logic drives, then one of few loads; never a port's own net"""
        driver = self.old.driver.get(net)
        if net in self.old.netlist.inputs:
            return (3, 0)
        if driver is None:
            return (4, 0)
        name = driver[0]
        master = self.old.netlist.instances[name][0]
        hold = 1 if re.match(r"hold\d+$", name) else 0
        buffer = 1 if re.match(r"(BUF|HB)", master) else 0
        return (hold + buffer, len(self.old.loads.get(net, [])))

    def old_equal(self, value):
        if min(value.bit_count(), (value ^ self.mask).bit_count()) < MIN_ACTIVITY:
            return None
        nets = [net for net in self.index.get(value, []) if net not in self.old.clock_nets]
        return min(nets, key=self.rank) if nets else None

    def resolve(self, net):
        """An old or added net that carries the new netlist's net"""
        if net in self.net_for:
            return self.net_for[net]
        value = self.new_values.get(net)
        equal = self.old_equal(value) if value is not None else None
        if equal is not None:
            self.net_for[net] = equal
            self.reused[equal] = True
            return equal
        complement = self.old_equal(value ^ self.mask) if value is not None else None
        driver = self.new.driver.get(net)
        if complement is not None:
            name = f"{PREFIX}inv_{len(self.added)}"
            output = f"{PREFIX}inv_net_{len(self.added)}"
            self.added[name] = ("INVx1_ASAP7_75t_R", {"A": complement, "Y": output})
            self.reused[complement] = True
            self.net_for[net] = output
            return output
        if driver is None:
            raise SystemExit(f"no old net carries {net}, and the new netlist does not drive it")
        name, pin = driver
        master, pins = self.new.netlist.instances[name]
        cell = self.new.cells[master]
        if cell.kind not in ("logic", "ff"):
            raise SystemExit(f"{net} of the new netlist comes from {name} ({master}), which the patch cannot copy")
        output = new_net_name(net)
        self.net_for[net] = output
        connections = {}
        for out in cell.outputs:
            if out in pins:
                connections[out] = new_net_name(pins[out])
                self.net_for.setdefault(pins[out], connections[out])
        # Registers keep their names, logic gets a prefix
        added_name = name if cell.kind == "ff" else f"{PREFIX}{name}"
        self.added[added_name] = (master, connections)
        for input_pin in cell.inputs:
            if input_pin not in pins:
                continue
            if input_pin in cell.clocks and cell.kind == "ff":
                self.clocks.append((added_name, input_pin, self.clock_domain(pins[input_pin])))
                continue
            connections[input_pin] = self.resolve(pins[input_pin])
        return output

    def clock_domain(self, net):
        """The clock port behind a clock net of the new netlist"""
        seen = set()
        while net not in ("clk", "pclk"):
            if net in seen or net not in self.new.driver:
                raise SystemExit(f"clock net {net} of a new register reaches no clock port")
            seen.add(net)
            name, _ = self.new.driver[net]
            master, pins = self.new.netlist.instances[name]
            cell = self.new.cells[master]
            clock_pins = [pin for pin in cell.inputs if pin in cell.clocks or pin in ("A", "CLK")]
            net = pins[clock_pins[0]]
        return net


def sweep(netlist_instances, cells, driver, loads, removed_pins, added):
    """Cells of the old netlist left without loads once the rewired pins are gone"""
    load_count = {net: len(items) for net, items in loads.items()}
    for master, pins in added.values():
        for pin, net in pins.items():
            if pin in cells[master].inputs and net in load_count:
                load_count[net] += 1
    for net in removed_pins:
        load_count[net] -= 1
    removed = []
    front = [net for net in set(removed_pins) if load_count[net] == 0]
    while front:
        net = front.pop()
        if net not in driver:
            continue
        name, _ = driver[net]
        if name in removed:
            continue
        master, pins = netlist_instances[name]
        cell = cells[master]
        if cell.kind != "logic":
            continue
        if any(load_count.get(pins[out], 0) > 0 for out in cell.outputs if out in pins):
            continue
        removed.append(name)
        for pin in cell.inputs:
            if pin in pins:
                load_count[pins[pin]] -= 1
                if load_count[pins[pin]] == 0:
                    front.append(pins[pin])
    return removed


def apply_patch(old_netlist, added, rewires, removed):
    """A copy of the old netlist with the edits made"""
    patched = Netlist.__new__(Netlist)
    patched.path = old_netlist.path + " (patched)"
    patched.inputs, patched.outputs = old_netlist.inputs, old_netlist.outputs
    patched.instances = {name: (master, dict(pins)) for name, (master, pins) in old_netlist.instances.items()}
    for name in removed:
        del patched.instances[name]
    for name, (master, pins) in added.items():
        patched.instances[name] = (master, dict(pins))
    for name, pin, net in rewires:
        patched.instances[name][1][pin] = net
    return patched


def compare(old_model, new_model, old_values, new_values):
    """Sinks whose function differs"""
    old_sinks = sinks(old_model)
    differ = []
    for key, new_net in sinks(new_model).items():
        old_net = old_sinks.get(key)
        if old_net is None or old_values.get(old_net) != new_values.get(new_net):
            differ.append(key)
    return differ


def read_edits(path):
    added, rewires, removed, clocks = {}, [], [], []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "add":
            added[words[1]] = (words[2], {})
        elif words[0] == "connect" and words[1] in added:
            added[words[1]][1][words[2]] = words[3]
        elif words[0] == "connect":
            rewires.append((words[1], words[2], words[3]))
        elif words[0] == "remove":
            removed.append(words[1])
        elif words[0] == "clock":
            clocks.append((words[1], words[2], words[3]))
    return added, rewires, removed, clocks


def check(old, new, cells, edits, seed):
    """Simulate the patched old netlist against the new one from fresh random values"""
    added, rewires, removed, clocks = read_edits(edits)
    for name, pin, domain in clocks:
        added[name][1][pin] = domain
    patched = Model(apply_patch(old.netlist, added, rewires, removed), cells)
    masters = {master for master, _ in patched.netlist.instances.values()}
    masters |= {master for master, _ in new.netlist.instances.values()}
    compiled = compile_cells(cells, masters)
    stimulus = Stimulus(seed)
    patched_values = simulate(patched, stimulus, compiled)
    new_values = simulate(new, stimulus, compiled)
    differ = compare(patched, new, patched_values, new_values)
    total = len(sinks(new))
    print(f"Check: {total - len(differ)} of {total} sinks of the new netlist equal in the patched old netlist (seed {seed})")
    for key in differ[:20]:
        print(f"Check: differs at {format_sink(key)}")
    return not differ


def format_sink(key):
    name, pin = key
    return pin if name is None else f"{name}/{pin}"


def main():
    parser = argparse.ArgumentParser(description="Functional ECO patch from a released netlist and a resynthesized one")
    parser.add_argument("--old", required=True, help="released final netlist")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the cells and blocks")
    parser.add_argument("--out", help="folder for the edit list and reports")
    parser.add_argument("--check", help="only check this edit list against the new netlist")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    print(f"Reading {len(args.liberty)} Liberty files")
    cells = read_liberty(args.liberty)
    print(f"Reading {args.old} and {args.new}")
    old = Model(Netlist(args.old), cells)
    new = Model(Netlist(args.new), cells)
    print(f"Old netlist: {len(old.netlist.instances)} cells, {len(old.registers)} registers and clock gates")
    print(f"New netlist: {len(new.netlist.instances)} cells, {len(new.registers)} registers and clock gates")

    if args.check:
        sys.exit(0 if check(old, new, cells, args.check, args.seed + 1) else 1)

    # Register names must match between the two netlists
    new_registers = sorted(set(new.registers) - set(old.registers))
    lost_registers = sorted(set(old.registers) - set(new.registers))
    print(f"Registers: {len(set(new.registers) & set(old.registers))} matched by name, "
          f"{len(new_registers)} new, {len(lost_registers)} only in the old netlist")
    if lost_registers:
        for name in lost_registers[:20]:
            print(f"  only in the old netlist: {name}")
        raise SystemExit("registers of the released netlist are missing from the new one")

    # Simulate both from the same random values
    masters = {master for master, _ in old.netlist.instances.values()}
    masters |= {master for master, _ in new.netlist.instances.values()}
    compiled = compile_cells(cells, masters)
    stimulus = Stimulus(args.seed)
    old_values = simulate(old, stimulus, compiled)
    new_values = simulate(new, stimulus, compiled)
    changed = compare(old, new, old_values, new_values)
    print(f"Changed sinks: {len(changed)}")

    # Build the cones of the changed sinks from old nets where they exist
    patch = Patch(old, new, old_values, new_values, stimulus.mask)
    new_sinks = sinks(new)
    old_sinks = sinks(old)
    rewires = []
    removed_pins = []
    for key in changed:
        name, pin = key
        if name is None:
            raise SystemExit(f"output port {pin} changed; the ECO does not rewire ports")
        old_name = old.registers.get(name) or (name if name in old.netlist.instances else None)
        if old_name is None:
            continue
        net = patch.resolve(new_sinks[key])
        rewires.append((old_name, pin, net))
        removed_pins.append(old_sinks[key])
    for register in new_registers:
        name = new.registers[register]
        if name not in patch.added:
            patch.resolve(new.netlist.instances[name][1][next(iter(new.cells[new.netlist.instances[name][0]].outputs))])

    # Sweep the old cells that lose their last load
    removed = sweep(old.netlist.instances, cells, old.driver, old.loads, removed_pins, patch.added)

    # Write the edit list and the report
    added_logic = [name for name, (master, _) in patch.added.items() if cells[master].kind == "logic"]
    added_registers = [name for name, (master, _) in patch.added.items() if cells[master].kind == "ff"]
    area_added = sum(cells[master].area for master, _ in patch.added.values())
    area_removed = sum(cells[old.netlist.instances[name][0]].area for name in removed)
    summary = {
        "changed_sinks": len(changed),
        "cells_added": len(patch.added),
        "logic_added": len(added_logic),
        "registers_added": len(added_registers),
        "cells_removed": len(removed),
        "pins_rewired": len(rewires),
        "area_added_um2": round(area_added, 3),
        "area_removed_um2": round(area_removed, 3),
    }
    print("Patch: " + ", ".join(f"{key} {value}" for key, value in summary.items()))
    if not args.out:
        return
    with open(f"{args.out}/edits.txt", "w") as edits:
        edits.write("# add NAME MASTER, connect NAME PIN NET, clock NAME PIN PORT, remove NAME\n")
        for name, (master, pins) in patch.added.items():
            edits.write(f"add {name} {master}\n")
        for name, (master, pins) in patch.added.items():
            for pin, net in pins.items():
                edits.write(f"connect {name} {pin} {net}\n")
        for name, pin, domain in patch.clocks:
            edits.write(f"clock {name} {pin} {domain}\n")
        for name, pin, net in rewires:
            edits.write(f"connect {name} {pin} {net}\n")
        for name in removed:
            edits.write(f"remove {name}\n")
    with open(f"{args.out}/summary.json", "w") as file:
        json.dump(summary, file, indent=2)
    with open(f"{args.out}/report.txt", "w") as report:
        report.write(f"ECO patch from {args.old} to {args.new}\n\n")
        for key, value in summary.items():
            report.write(f"{key:20} {value}\n")
        report.write("\nNew registers, plain flip-flops outside the scan chains:\n")
        for name in added_registers:
            domain = next((d for n, _, d in patch.clocks if n == name), "?")
            report.write(f"  {name} {patch.added[name][0]} clock {domain}\n")
        report.write("\nChanged sinks:\n")
        for key in sorted(changed, key=format_sink):
            report.write(f"  {format_sink(key)}\n")
        report.write("\nAdded cells:\n")
        for name, (master, pins) in patch.added.items():
            report.write(f"  {name} {master}\n")
        report.write("\nRemoved cells:\n")
        for name in removed:
            report.write(f"  {name} {old.netlist.instances[name][0]}\n")
    print(f"Wrote {args.out}/edits.txt, report.txt and summary.json")

    # Check the edit list from fresh random values
    if not check(old, new, cells, f"{args.out}/edits.txt", args.seed + 1):
        raise SystemExit("the patched netlist differs from the new one")


if __name__ == "__main__":
    main()
