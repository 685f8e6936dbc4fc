#!/usr/bin/env python3
# Gate-level netlist connections

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cell_usage import NetlistError, tokenize  # noqa: E402

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "wand", "wor", "uwire"}
DIRECTIONS = {"input", "output", "inout"}
CONSTANT = re.compile(r"^(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$")


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a whole signal, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self):
        """Each port bit with its direction."""
        return {bit: self.directions[port] for port in self.port_order for bit in self.bits(port)}


def constant_bits(text, path, line):
    match = CONSTANT.match(text)
    if not match:
        if text.isdigit():
            return [f"1'b{bit}" for bit in format(int(text), "032b")]
        raise NetlistError(f"{path}:{line}: cannot read the constant {text}")
    width, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    size = {"b": 1, "o": 3, "h": 4}.get(base.lower())
    if size:
        bits = "".join(digit * size if digit in "xz?" else format(int(digit, 16), f"0{size}b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Reader:
    def __init__(self, path):
        with open(path, errors="replace") as handle:
            self.tokens = tokenize(handle.read(), path)
        self.path = path
        self.index = 0

    def peek(self, ahead=0):
        position = self.index + ahead
        return self.tokens[position] if position < len(self.tokens) else ("end", "", 0)

    def take(self):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"{self.path}: unexpected end of file")
        self.index += 1
        return token

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            raise NetlistError(f"{self.path}:{token[2]}: expected '{value}', found '{token[1]}'")

    def fail(self, text):
        raise NetlistError(f"{self.path}:{self.peek()[2]}: {text}")

    def number(self):
        token = self.take()
        if token[0] != "number" or not token[1].isdigit():
            raise NetlistError(f"{self.path}:{token[2]}: expected a number, found '{token[1]}'")
        return int(token[1])

    def range(self):
        self.expect("[")
        high = self.number()
        self.expect(":")
        low = self.number()
        self.expect("]")
        return high, low

    def modules(self):
        modules = {}
        while self.peek()[0] != "end":
            keyword = self.take()[1]
            if keyword != "module":
                self.fail(f"'{keyword}' outside a module")
            module = self.module()
            if module.name in modules:
                self.fail(f"module {module.name} is defined twice")
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                module.port_order.append(self.take()[1])
                if self.peek()[1] == ",":
                    self.take()
            self.take()
        self.expect(";")

        # read statements up to endmodule
        while True:
            keyword = self.take()[1]
            if keyword == "endmodule":
                return module
            if keyword in DECLARATIONS:
                self.declaration(module, keyword)
            elif keyword == "assign":
                self.assignment(module)
            else:
                self.instance(module, keyword)

    def declaration(self, module, keyword):
        span = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            if span:
                module.ranges[name] = span
            if keyword in DIRECTIONS:
                module.directions[name] = keyword
            if self.take()[1] == ";":
                return

    def assignment(self, module):
        while True:
            left = self.expression(module)
            self.expect("=")
            right = self.expression(module)
            if len(left) != len(right):
                self.fail(f"assignment of {len(right)} bits to {len(left)}")
            module.assigns.extend(zip(left, right))
            if self.take()[1] == ";":
                return

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.take()
            depth = 0
            while True:
                value = self.take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
                if depth == 0:
                    break
        instance = Instance(cell, self.take()[1])
        self.expect("(")
        while self.peek()[1] != ")":
            if self.take()[1] != ".":
                self.fail(f"instance {instance.name} connects by position; only named pins are read")
            pin = self.take()[1]
            self.expect("(")
            instance.pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.expect(")")
            if self.peek()[1] == ",":
                self.take()
        self.take()
        self.expect(";")
        module.instances.append(instance)

    def expression(self, module):
        """Bits of an expression, most significant first."""
        kind, value, line = self.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    self.fail(f"expected ',' or '}}' in a concatenation, found '{separator}'")
        if kind == "number":
            return constant_bits(value, self.path, line)
        if kind != "name":
            self.fail(f"cannot read '{value}' in an expression")
        if self.peek()[1] != "[":
            return module.bits(value)
        self.take()
        high = self.number()
        if self.peek()[1] == ":":
            self.take()
            low = self.number()
            self.expect("]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        self.expect("]")
        return [f"{value}[{high}]"]


def read_netlists(paths):
    """Modules of several netlist files; a module may be defined once only."""
    modules = {}
    for path in paths:
        try:
            found = Reader(path).modules()
        except OSError as error:
            raise NetlistError(f"{path}: cannot read ({error})")
        for name, module in found.items():
            if name in modules:
                raise NetlistError(f"module {name} of {path} is defined in an earlier netlist too")
            modules[name] = module
    return modules
