#!/usr/bin/env python3
# Scan shift check

import argparse
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cell_usage import NetlistError  # noqa: E402
from check_result import finish  # noqa: E402
from gate_netlist import read_netlists  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
EXTRA_CYCLES = 100


def progress(message):
    print(f"scan_shift: {message}", flush=True)


class Connections:
    """Loads of each net of one module, with nets joined by assign statements."""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.parent = {}
        for left, right in module.assigns:
            if not right.startswith("1'b") and self.find(left) != self.find(right):
                self.parent[self.find(left)] = self.find(right)
        self.loads = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if instance.cell in modules:
                    names = modules[instance.cell].bits(pin)
                    if len(names) != len(bits):
                        raise NetlistError(f"{module.name}/{instance.name}: pin {pin} has {len(bits)} bits, "
                                           f"the module {len(names)}")
                else:
                    names = [pin] * len(bits)
                for name, bit in zip(names, bits):
                    self.loads.setdefault(self.find(bit), []).append((instance, name))
        self.ports = {}
        for bit, direction in module.port_bits().items():
            if direction == "output":
                self.ports.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit

    def pin_net(self, instance, name):
        if instance.cell in self.modules:
            names = self.modules[instance.cell].bits(re.sub(r"\[\d+\]$", "", name))
            return instance.pins[re.sub(r"\[\d+\]$", "", name)][names.index(name)]
        bits = instance.pins.get(name)
        if not bits:
            raise NetlistError(f"{self.module.name}/{instance.name}: pin {name} is not connected")
        return bits[0]

    def next_stop(self, net):
        """The one scan stop that a net reaches through buffers and inverters, and the inversions on the way."""
        start = net
        stops = []
        pending = [(self.find(net), 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.ports.get(net, []):
                if port.startswith("scan_out"):
                    stops.append((("port", port), inverted, port))
            for instance, pin in self.loads.get(net, []):
                if instance.cell in self.modules:
                    if pin.startswith("scan_in"):
                        stops.append((("block", instance, pin), inverted, f"{instance.name}/{pin}"))
                elif SCAN_FLOP.match(instance.cell) and pin == "SI":
                    stops.append((("flop", instance), inverted, f"{instance.name}/SI"))
                elif pin == "A" and (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
                    output = self.pin_net(instance, "Y")
                    pending.append((self.find(output), inverted ^ bool(INVERTER.match(instance.cell))))
        if len(stops) != 1:
            names = ", ".join(name for _, _, name in stops[:4]) or "none"
            raise NetlistError(f"{self.module.name}: net {start} reaches {len(stops)} scan stops ({names}), not one")
        return stops[0][:2]


class Tracer:
    """Chains of each module, traced once each from their scan inputs."""

    def __init__(self, modules):
        self.modules = modules
        self.connections = {}
        self.done = {}

    def chain(self, module_name, port):
        """Length, inversion, flops of this module alone, end port and blocks passed, from one scan_in bit."""
        key = (module_name, port)
        if key in self.done:
            return self.done[key]
        if module_name not in self.connections:
            self.connections[module_name] = Connections(self.modules[module_name], self.modules)
        connections = self.connections[module_name]
        length = own = 0
        inverted = False
        blocks = []
        net = port
        limit = len(connections.module.instances) + 1
        while limit:
            limit -= 1
            stop, flips = connections.next_stop(net)
            inverted ^= bool(flips)
            if stop[0] == "port":
                result = (length, inverted, own, stop[1], blocks)
                self.done[key] = result
                return result
            if stop[0] == "flop":
                length += 1
                own += 1
                inverted = not inverted
                net = connections.pin_net(stop[1], "QN")
            else:
                instance, pin = stop[1], stop[2]
                inner = self.chain(instance.cell, pin)
                length += inner[0]
                inverted ^= inner[1]
                blocks.append(f"{instance.name}/{pin}")
                net = connections.pin_net(instance, inner[3])
        raise NetlistError(f"{module_name}: the chain from {port} loops")


def read_record(path):
    """Chain lengths that the flow recorded at stitching, by scan port."""
    lengths = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 4 or words[0] != "chain" or not words[1].isdigit() or not words[3].isdigit():
                raise NetlistError(f"{path}:{number}: not 'chain PORT CLOCK LENGTH': {line.strip()}")
            lengths[int(words[1])] = int(words[3])
    if not lengths:
        raise NetlistError(f"{path}: no chain")
    return lengths


def prepare(args):
    progress(f"reading {', '.join(args.netlist)}")
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        raise NetlistError(f"no module {args.top} in the netlists")
    top = modules[args.top]
    if "scan_in" not in top.ranges:
        raise NetlistError(f"{args.top} has no scan_in bus")
    inputs = top.bits("scan_in")
    if args.chains is not None and len(inputs) != args.chains:
        raise NetlistError(f"{args.top} has {len(inputs)} scan chains, {args.chains} expected")
    tracer = Tracer(modules)

    # trace every chain from its scan input
    chains = []
    for bit in reversed(inputs):
        index = int(re.search(r"\[(\d+)\]$", bit).group(1))
        length, inverted, own, end, blocks = tracer.chain(args.top, bit)
        if end != f"scan_out[{index}]":
            raise NetlistError(f"the chain from {bit} ends at {end}")
        chains.append({"index": index, "length": length, "own": own, "inverted": inverted, "blocks": blocks})
        progress(f"chain {index}: {length} flip-flops ({own} in {args.top}), "
                 f"{'inverting' if inverted else 'not inverting'}{', through ' + ' '.join(blocks) if blocks else ''}")

    # hold the chains to the lengths recorded at stitching
    for module_name, path in (item.split("=", 1) for item in args.record):
        recorded = read_record(path)
        for index, expected in sorted(recorded.items()):
            found = tracer.chain(module_name, f"scan_in[{index}]")[2]
            if found != expected:
                raise NetlistError(f"{module_name} chain {index} holds {found} flip-flops, {path} records {expected}")
        progress(f"{module_name}: {len(recorded)} chains match {path}")

    # count the scan flip-flops of each module that lie on its chains
    for name in sorted({module_name for module_name, _ in tracer.done}):
        flops = sum(1 for instance in modules[name].instances if SCAN_FLOP.match(instance.cell))
        stitched = sum(result[2] for (module_name, _), result in tracer.done.items() if module_name == name)
        progress(f"{name}: {stitched} of {flops} scan flip-flops lie on the chains")

    # write the pattern and its sizes
    folder = os.path.abspath(args.folder)
    os.makedirs(folder, exist_ok=True)
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    generator = random.Random(args.seed)
    width = len(inputs)
    rows = ["".join(generator.choice("01") for _ in range(width)) for _ in range(cycles)]
    with open(os.path.join(folder, "pattern.txt"), "w") as handle:
        handle.write("\n".join(rows) + "\n")
    with open(os.path.join(folder, "chains.json"), "w") as handle:
        json.dump({"top": args.top, "cycles": cycles, "chains": chains}, handle, indent=1)
    with open(os.path.join(folder, "chains.count"), "w") as handle:
        handle.write(f"{width}\n")
    with open(os.path.join(folder, "cycles.count"), "w") as handle:
        handle.write(f"{cycles}\n")
    progress(f"wrote a pattern of {cycles} cycles for {width} chains to {args.folder}")


def measured_delay(pattern, shifted, inverted):
    """The one shift count after which the output repeats the input, or None."""
    cycles = len(shifted)
    for delay in range(1, cycles - EXTRA_CYCLES // 2 + 1):
        if all(shifted[step] == (pattern[step - delay] ^ inverted) for step in range(delay, cycles)):
            return delay
    return None


def check(args):
    with open(os.path.join(args.folder, "chains.json")) as handle:
        plan = json.load(handle)
    with open(os.path.join(args.folder, "pattern.txt")) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if not os.path.isfile(os.path.join(args.folder, "shifted.txt")):
        raise ValueError(f"the simulation wrote no output to {args.folder}")
    with open(os.path.join(args.folder, "shifted.txt")) as handle:
        outputs = [line.strip() for line in handle if line.strip()]

    # expect one line after every clock edge
    if len(outputs) != plan["cycles"]:
        raise ValueError(f"the simulation wrote {len(outputs)} cycles of {plan['cycles']}")
    width = len(rows[0])
    failures = []
    lines = []
    for chain in plan["chains"]:
        column = width - 1 - chain["index"]
        pattern = [int(row[column]) for row in rows]
        shifted = [None if row[column] not in "01" else int(row[column]) for row in outputs]
        shifted.insert(0, None)
        shifted.pop()
        delay = measured_delay(pattern, shifted, chain["inverted"])
        passed = delay == chain["length"]
        if delay is None:
            other = measured_delay(pattern, shifted, not chain["inverted"])
            text = (f"chain {chain['index']}: the pattern comes out with the opposite polarity after {other} cycles"
                    if other else f"chain {chain['index']}: the pattern never comes out")
        else:
            text = f"chain {chain['index']}: {delay} cycles, netlist {chain['length']}"
        lines.append(f"{'pass' if passed else 'FAIL'}  {text}")
        if not passed:
            failures.append(chain["index"])
    print("\n".join(lines))

    lengths = sorted({chain["length"] for chain in plan["chains"]})
    figure = (f"{len(plan['chains']) - len(failures)} of {len(plan['chains'])} chains of {plan['top']} shift "
              f"through their length ({min(lengths)} to {max(lengths)} flip-flops)")
    if failures:
        figure += f", failing: {' '.join(map(str, failures[:8]))}"
    return not failures, figure


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist, write a shift pattern, "
                                                 "and check what the simulation shifted out.")
    parser.add_argument("step", choices=["prepare", "check"])
    parser.add_argument("folder", help="folder of the pattern and the simulation's output")
    parser.add_argument("--netlist", action="append", default=[], help="netlist file, the top's first (repeatable)")
    parser.add_argument("--top", help="top module")
    parser.add_argument("--chains", type=int, help="width of the top's scan ports")
    parser.add_argument("--record", action="append", default=[],
                        help="MODULE=FILE: chain lengths recorded at stitching (repeatable)")
    parser.add_argument("--seed", type=int, default=1, help="seed of the pattern")
    parser.add_argument("--result", help="file for the one-line verdict")
    parser.add_argument("--log", help="log of the tool run, quoted when the check cannot run")
    parser.add_argument("--name", default="scan-shift", help="name of the check in the verdict")
    args = parser.parse_args()

    try:
        if args.step == "prepare":
            if not args.netlist or not args.top:
                parser.error("prepare needs --netlist and --top")
            prepare(args)
            return 0
        passed, figure = check(args)
    except (NetlistError, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        passed, figure = False, f"could not run: {error}"
    return finish(args.name, passed, figure, args.result, args.log)


if __name__ == "__main__":
    sys.exit(main())
