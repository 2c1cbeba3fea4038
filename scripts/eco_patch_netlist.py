#!/usr/bin/env python3
# ECO functional patch from netlists

import argparse
import collections
import gzip
import hashlib
import json
import os
import random
import re
import shutil
import subprocess
import sys

from project_paths import shown

PREFIX = "eco-patch"
CHAIN_LIMIT = 800
SIMULATION_BITS = 4096
HIERARCHY_SEPARATOR = "/"
REGISTER_SUFFIX = re.compile(r"\$_[A-Z][A-Z0-9]*(_[A-Z0-9]+)*_$")


class PatchError(Exception):
    pass


def report(message):
    print(f"{PREFIX}: {message}", flush=True)


# Liberty functions

def parse_function(text):
    """Parse a Liberty boolean function into nested tuples."""
    token = r"\s+|[A-Za-z_][A-Za-z0-9_\[\]]*|[01!'()*&+|^]"
    pieces = re.findall(token + "|.", text)
    if any(not re.fullmatch(token, piece) for piece in pieces):
        raise PatchError(f"cannot read Liberty function '{text}'")
    tokens = [" " if piece.isspace() else piece for piece in pieces]
    position = 0

    def peek():
        nonlocal position
        while position < len(tokens) and tokens[position] == " ":
            position += 1
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                node = ("and", node, parse_xor())
            elif token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token)):
                node = ("and", node, parse_xor())
            else:
                return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == "!":
            return ("not", parse_unary())
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise PatchError(f"unbalanced Liberty function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise PatchError(f"cannot read Liberty function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if peek() is not None:
        raise PatchError(f"cannot read Liberty function '{text}'")
    return tree


def function_inputs(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            function_inputs(child, found)
    return found


def evaluate(tree, values, algebra):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return algebra.const(tree[1])
    if kind == "not":
        return algebra.negate(evaluate(tree[1], values, algebra))
    left = evaluate(tree[1], values, algebra)
    right = evaluate(tree[2], values, algebra)
    if kind == "and":
        return algebra.both(left, right)
    if kind == "or":
        return algebra.either(left, right)
    return algebra.differ(left, right)


class Vectors:
    """Logic on integers of a given width, one bit for each pattern."""

    def __init__(self, width):
        self.mask = (1 << width) - 1

    def const(self, value):
        return self.mask if value else 0

    def negate(self, value):
        return value ^ self.mask

    def both(self, left, right):
        return left & right

    def either(self, left, right):
        return left | right

    def differ(self, left, right):
        return left ^ right


# Liberty cells

class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.trees = {}
        self.buses = {}
        self.bus_bits = {}
        self.kind = None
        self.state = None
        self.next_state = None
        self.clocked_on = None
        self.is_clock_gate = False
        self.has_latch = False
        self.data_pin = None
        self.inverted = False
        self.single_input = None

    def finish(self):
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        if self.next_state is not None:
            self.kind = "flop"
        elif self.has_latch:
            self.kind = "latch"
        elif self.is_clock_gate:
            self.kind = "clock_gate"
        elif not outputs:
            self.kind = "physical"
        elif all(pin in self.functions for pin in outputs):
            self.kind = "comb"
        else:
            self.kind = "macro"
        self.trees = {pin: parse_function(text) for pin, text in self.functions.items()}
        if self.kind == "comb":
            for pin, tree in self.trees.items():
                unknown = function_inputs(tree) - {name for name, direction in self.directions.items() if direction == "input"}
                if unknown:
                    raise PatchError(f"cell {self.name} pin {pin} reads {sorted(unknown)}")
            inputs = self.input_pins()
            if len(outputs) == 1 and len(inputs) == 1:
                probe = Vectors(2)
                value = evaluate(self.trees[outputs[0]], {inputs[0]: 0b10}, probe)
                self.single_input = {0b10: "buffer", 0b01: "inverter"}.get(value)
        if self.kind == "flop":
            self.finish_flop()

    def finish_flop(self):
        # A register's value is taken as the bit that it samples at its data pin, so the
        # QN of DFFHQN and SDFH alike reads as its inverse.
        tree = parse_function(self.next_state)
        pins = function_inputs(tree)
        data = sorted(pins - {"SE", "SI"})
        if len(data) != 1:
            raise PatchError(f"flop {self.name} has no single data pin in '{self.next_state}'")
        self.data_pin = data[0]
        values = {pin: 0 for pin in pins}
        values[self.data_pin] = 1
        when_one = evaluate(tree, values, Vectors(1))
        values[self.data_pin] = 0
        when_zero = evaluate(tree, values, Vectors(1))
        if when_one == when_zero:
            raise PatchError(f"flop {self.name} ignores its data pin with scan off")
        self.inverted = when_one == 0

    def input_pins(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def output_pins(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def read_liberty(paths, wanted):
    """Read pin directions, functions and state groups of the wanted cells."""
    cells = {}
    types = {}
    group_pattern = re.compile(r"^\s*([A-Za-z_]+)\s*\(([^)]*)\)\s*\{")
    attribute_pattern = re.compile(r"^\s*([A-Za-z_]+)\s*:\s*(.*?)\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = None
        in_comment = False
        with opener(path, "rt") as handle:
            for line in handle:
                if in_comment:
                    if "*/" not in line:
                        continue
                    line = line.split("*/", 1)[1]
                    in_comment = False
                if "/*" in line:
                    line = re.sub(r"/\*.*?\*/", "", line)
                    if "/*" in line:
                        line, in_comment = line.split("/*", 1)[0], True
                if "{" not in line and "}" not in line and ":" not in line:
                    continue
                opens = line.count("{")
                closes = line.count("}")
                if opens:
                    match = group_pattern.match(line)
                    kind, argument = (match.group(1), match.group(2).strip().strip('"')) if match else ("", "")
                    stack.append((kind, argument))
                    for _ in range(opens - 1):
                        stack.append(("", ""))
                    if kind == "cell" and len(stack) == 2:
                        cell = LibertyCell(argument) if argument in wanted and argument not in cells else None
                        if cell is not None:
                            cells[argument] = cell
                    elif cell is not None and kind == "latch":
                        cell.has_latch = True
                elif match := attribute_pattern.match(line):
                    name, value = match.group(1), match.group(2).strip('"')
                    kinds = [entry[0] for entry in stack]
                    if kinds[:1] == ["library"] and len(stack) == 2 and kinds[1] == "type":
                        types.setdefault(stack[1][1], {})[name] = value
                    elif cell is not None and len(stack) >= 2 and kinds[1] == "cell":
                        inner = stack[-1]
                        if len(stack) == 2 and name == "clock_gating_integrated_cell":
                            cell.is_clock_gate = True
                        elif inner[0] == "pin" and name == "direction":
                            cell.directions[inner[1]] = value
                        elif inner[0] == "pin" and name == "function":
                            cell.functions[inner[1]] = value
                        elif inner[0] == "bus" and name in ("direction", "bus_type"):
                            cell.buses.setdefault(inner[1], {})[name] = value
                        elif inner[0] == "ff" and name == "next_state":
                            cell.next_state = value
                            cell.state = [part.strip().strip('"') for part in inner[1].split(",")]
                        elif inner[0] == "ff" and name == "clocked_on":
                            cell.clocked_on = value
                for _ in range(closes):
                    if not stack:
                        raise PatchError(f"{shown(path)}: unbalanced braces")
                    kind, _argument = stack.pop()
                    if kind == "cell" and len(stack) == 1:
                        cell = None
    for cell in cells.values():
        for bus_name, bus in cell.buses.items():
            layout = types.get(bus.get("bus_type", ""))
            if layout is None:
                raise PatchError(f"cell {cell.name} bus {bus_name} has no type")
            high, low = int(layout["bit_from"]), int(layout["bit_to"])
            step = -1 if high >= low else 1
            cell.bus_bits[bus_name] = [f"{bus_name}[{bit}]" for bit in range(high, low + step, step)]
            for bit in range(min(high, low), max(high, low) + 1):
                cell.directions.setdefault(f"{bus_name}[{bit}]", bus["direction"])
        cell.finish()
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise PatchError(f"no Liberty view of {', '.join(missing[:8])}" + (" ..." if len(missing) > 8 else ""))
    return cells


# Verilog netlists

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.VERBOSE)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


def strip_comments(text):
    """Blank attributes and comments, keeping line numbers."""
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"\(\*.*?\*\)|/\*.*?\*/|//[^\n]*", blank, text, flags=re.DOTALL)


def read_verilog(path):
    """Parse a structural netlist; every statement must be one of the forms a netlist writer gives."""
    if not os.path.isfile(path):
        raise PatchError(f"missing file {shown(path)}")
    with open(path) as handle:
        raw = handle.read()
    header = raw.split("\n", 1)[0]
    text = strip_comments(raw)
    lines = raw.split("\n")
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise PatchError(f"{shown(path)}:{line}: unparsed netlist line: {lines[line - 1].strip()[:120]}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "space":
            line += value.count("\n")
        else:
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            tokens.append((kind, value, line))
        position = match.end()

    modules = {}
    index = 0

    def fail(at):
        number = tokens[min(at, len(tokens) - 1)][2]
        raise PatchError(f"{shown(path)}:{number}: unparsed netlist line: {lines[number - 1].strip()[:120]}")

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][1] != value or tokens[index][0] not in ("symbol", "name"):
            fail(index)
        index += 1

    def take_name():
        nonlocal index
        if index >= len(tokens) or tokens[index][0] != "name":
            fail(index)
        index += 1
        return tokens[index - 1][1]

    def take_number():
        nonlocal index
        if index >= len(tokens) or tokens[index][0] != "number" or "'" in tokens[index][1]:
            fail(index)
        index += 1
        return int(tokens[index - 1][1])

    def peek(value=None):
        if index >= len(tokens):
            return None
        return tokens[index][1] if value is None else tokens[index][1] == value and tokens[index][0] == "symbol"

    def parse_range():
        nonlocal index
        if not peek("["):
            return None
        expect("[")
        high = take_number()
        expect(":")
        low = take_number()
        expect("]")
        return (high, low)

    def parse_expression():
        """An expression as a list of parts: ('bits', name, high, low), ('whole', name), ('const', bits)."""
        nonlocal index
        if peek("{"):
            expect("{")
            parts = parse_expression()
            while peek(","):
                expect(",")
                parts += parse_expression()
            expect("}")
            return parts
        if index < len(tokens) and tokens[index][0] == "number":
            literal = tokens[index][1]
            index += 1
            if "'" not in literal:
                fail(index - 1)
            width_text, body = literal.split("'", 1)
            body = body.lstrip("sS")
            radix = {"b": 2, "h": 16, "d": 10, "o": 8}[body[0].lower()]
            digits = body[1:].replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                fail(index - 1)
            width = int(width_text) if width_text else 32
            value = int(digits, radix)
            return [("const", [(value >> bit) & 1 for bit in range(width - 1, -1, -1)])]
        name = take_name()
        if peek("["):
            expect("[")
            high = take_number()
            low = high
            if peek(":"):
                expect(":")
                low = take_number()
            expect("]")
            return [("bits", name, high, low)]
        return [("whole", name)]

    while index < len(tokens):
        if tokens[index][1] != "module":
            fail(index)
        module_line = tokens[index][2]
        index += 1
        module = Module(take_name())
        if peek("("):
            expect("(")
            while not peek(")"):
                module.ports.append(take_name())
                if peek(","):
                    expect(",")
            expect(")")
        expect(";")
        while True:
            if index >= len(tokens):
                fail(index)
            word = tokens[index][1]
            if tokens[index][0] == "name" and word == "endmodule":
                index += 1
                break
            if tokens[index][0] == "name" and word in ("input", "output", "inout", "wire"):
                index += 1
                bit_range = parse_range()
                names = [take_name()]
                while peek(","):
                    expect(",")
                    names.append(take_name())
                expect(";")
                for name in names:
                    if word != "wire":
                        module.directions[name] = word
                    previous = module.ranges.get(name, "unset")
                    if previous != "unset" and previous != bit_range:
                        fail(index - 1)
                    module.ranges[name] = bit_range
                continue
            if tokens[index][0] == "name" and word == "assign":
                index += 1
                left = parse_expression()
                expect("=")
                right = parse_expression()
                expect(";")
                module.assigns.append((left, right, tokens[index - 1][2]))
                continue
            if tokens[index][0] == "name":
                cell_type = take_name()
                instance_line = tokens[index - 1][2]
                if peek("#"):
                    fail(index)
                instance_name = take_name()
                expect("(")
                connections = []
                while not peek(")"):
                    expect(".")
                    pin = take_name()
                    expect("(")
                    expression = [] if peek(")") else parse_expression()
                    expect(")")
                    connections.append((pin, expression))
                    if peek(","):
                        expect(",")
                expect(")")
                expect(";")
                module.instances.append((cell_type, instance_name, connections, instance_line))
                continue
            fail(index)
        if module.name in modules:
            raise PatchError(f"{shown(path)}:{module_line}: module {module.name} defined twice")
        for name in module.ranges:
            base = name.split("[", 1)[0]
            if base != name and module.ranges.get(base) is not None:
                raise PatchError(f"{shown(path)}: {module.name} declares {name} beside the bus {base}")
        modules[module.name] = module
    if not modules:
        raise PatchError(f"{shown(path)}: no module")
    return modules, header


class Design:
    """A flattened netlist: leaf instances, nets, drivers and loads."""

    def __init__(self, label, path):
        self.label = label
        self.path = path
        self.modules, self.header = read_verilog(path)
        self.parent = []
        self.names = {}
        self.net_names = []
        self.instances = {}
        self.ports = {}
        self.constants = {}
        self.label_of = {}

    # union-find over net names
    def net(self, name):
        if name not in self.names:
            self.names[name] = len(self.parent)
            self.parent.append(len(self.parent))
            self.net_names.append(name)
        return self.names[name]

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[right] = left

    def constant(self, value):
        name = f"<constant {value}>"
        if name not in self.names:
            self.constants[self.net(name)] = value
        return self.names[name]

    def top_module(self):
        used = {cell_type for module in self.modules.values() for cell_type, *_ in module.instances}
        tops = [name for name in self.modules if name not in used]
        if len(tops) != 1:
            raise PatchError(f"{shown(self.path)}: {len(tops)} top modules ({', '.join(tops)})")
        return self.modules[tops[0]]

    def expand(self, module, prefix, parts, line):
        bits = []
        for part in parts:
            if part[0] == "const":
                bits += [self.constant(value) for value in part[1]]
                continue
            name = part[1]
            if name not in module.ranges:
                raise PatchError(f"{shown(self.path)}:{line}: undeclared net {name} in {module.name}")
            bit_range = module.ranges[name]
            if part[0] == "whole":
                if bit_range is None:
                    bits.append(self.net(prefix + name))
                    continue
                high, low = bit_range
            else:
                high, low = part[2], part[3]
                if bit_range is None:
                    raise PatchError(f"{shown(self.path)}:{line}: bit select of scalar {name}")
                top, bottom = max(bit_range), min(bit_range)
                if not (bottom <= high <= top and bottom <= low <= top):
                    raise PatchError(f"{shown(self.path)}:{line}: {name}[{high}:{low}] out of range")
            step = -1 if high >= low else 1
            bits += [self.net(f"{prefix}{name}[{bit}]") for bit in range(high, low + step, step)]
        return bits

    def declared_bits(self, module, name):
        bit_range = module.ranges[name]
        if bit_range is None:
            return [name]
        high, low = bit_range
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def elaborate(self, cells):
        top = self.top_module()
        self.top_name = top.name
        for name in top.ranges:
            for key in self.declared_bits(top, name):
                self.net(key)
        for name in top.ports:
            if name not in top.directions:
                raise PatchError(f"{shown(self.path)}: port {name} has no direction")
            for key in self.declared_bits(top, name):
                self.ports[key] = (top.directions[name], self.names[key])
        self.walk(top, "", cells)
        self.build(cells)

    def walk(self, module, prefix, cells):
        for name in module.ranges:
            for key in self.declared_bits(module, name):
                self.net(prefix + key)
        for left, right, line in module.assigns:
            left_bits = self.expand(module, prefix, left, line)
            right_bits = self.expand(module, prefix, right, line)
            if len(left_bits) != len(right_bits):
                raise PatchError(f"{shown(self.path)}:{line}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for left_net, right_net in zip(left_bits, right_bits):
                self.union(left_net, right_net)
        for cell_type, instance_name, connections, line in module.instances:
            full_name = prefix + instance_name
            if cell_type in self.modules:
                child = self.modules[cell_type]
                child_prefix = full_name + HIERARCHY_SEPARATOR
                for name in child.ranges:
                    for key in self.declared_bits(child, name):
                        self.net(child_prefix + key)
                for pin, expression in connections:
                    if pin not in child.directions:
                        raise PatchError(f"{shown(self.path)}:{line}: {cell_type} has no port {pin}")
                    if not expression:
                        continue
                    outer = self.expand(module, prefix, expression, line)
                    inner = [self.names[child_prefix + key] for key in self.declared_bits(child, pin)]
                    if len(outer) != len(inner):
                        raise PatchError(f"{shown(self.path)}:{line}: {full_name}.{pin} takes {len(inner)} bits, given {len(outer)}")
                    for outer_net, inner_net in zip(outer, inner):
                        self.union(outer_net, inner_net)
                self.walk(child, child_prefix, cells)
                continue
            if cell_type not in cells:
                raise PatchError(f"{shown(self.path)}:{line}: unknown cell {cell_type}")
            cell = cells[cell_type]
            pins = {}
            for pin, expression in connections:
                if not expression:
                    continue
                bits = self.expand(module, prefix, expression, line)
                pin_bits = cell.bus_bits.get(pin, [pin])
                if len(bits) != len(pin_bits):
                    raise PatchError(f"{shown(self.path)}:{line}: {full_name}.{pin} takes {len(pin_bits)} bits, given {len(bits)}")
                for pin_bit, net in zip(pin_bits, bits):
                    if pin_bit not in cell.directions:
                        raise PatchError(f"{shown(self.path)}:{line}: {cell_type} has no pin {pin_bit}")
                    pins[pin_bit] = net
            if full_name in self.instances:
                raise PatchError(f"{shown(self.path)}:{line}: instance {full_name} given twice")
            self.instances[full_name] = (cell_type, pins)

    def build(self, cells):
        """Resolve nets to their classes, then record each net's driver and loads."""
        self.instances = {name: (cell_type, {pin: self.find(net) for pin, net in pins.items()})
                          for name, (cell_type, pins) in self.instances.items()}
        self.ports = {key: (direction, self.find(net)) for key, (direction, net) in self.ports.items()}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, value in self.constants.items():
            self.set_driver(self.find(net), ("const", value))
        for key, (direction, net) in self.ports.items():
            if direction == "input":
                self.set_driver(net, ("port", key))
            elif direction == "output":
                self.loads[net].append(("port", key))
            else:
                raise PatchError(f"{shown(self.path)}: inout port {key}")
        for name, (cell_type, pins) in self.instances.items():
            cell = cells[cell_type]
            for pin, net in pins.items():
                direction = cell.directions[pin]
                if direction == "output":
                    self.set_driver(net, ("pin", name, pin))
                elif direction == "input":
                    self.loads[net].append(("pin", name, pin))
                else:
                    raise PatchError(f"{shown(self.path)}: {name}.{pin} is {direction}")
        # name each net class after a wire of the top where it has one
        for index, name in enumerate(self.net_names):
            root = self.find(index)
            if root not in self.label_of or (HIERARCHY_SEPARATOR in self.label_of[root] and HIERARCHY_SEPARATOR not in name):
                self.label_of[root] = name
        self.cells = cells

    def set_driver(self, net, driver):
        if net in self.driver and self.driver[net] != driver:
            raise PatchError(f"{shown(self.path)}: net {self.net_label(net)} has two drivers "
                             f"({describe(self.driver[net])}, {describe(driver)})")
        self.driver[net] = driver

    def net_label(self, net):
        return self.label_of.get(net, self.net_names[net])

    def cell_of(self, name):
        return self.cells[self.instances[name][0]]


def describe(driver):
    if driver[0] == "pin":
        return f"{driver[1]}.{driver[2]}"
    return f"{driver[0]} {driver[1]}"


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


# Sources and simulation

class Analysis:
    """One netlist's registers and the functions of its nets over shared source names."""

    def __init__(self, design):
        self.design = design
        self.registers = {}
        for name, (cell_type, _pins) in design.instances.items():
            if design.cells[cell_type].kind == "flop":
                key = register_key(name)
                if key in self.registers:
                    raise PatchError(f"{shown(design.path)}: registers {self.registers[key]} and {name} share the name {key}")
                self.registers[key] = name
        self.vectors = Vectors(SIMULATION_BITS)
        self.values = {}

    def source(self, net):
        """The source name and polarity of a net that no combinational cell drives, else None."""
        design = self.design
        driver = design.driver.get(net)
        if driver is None:
            return ("undriven", design.net_label(net)), False
        if driver[0] == "const":
            return ("const", driver[1]), False
        if driver[0] == "port":
            return ("port", driver[1]), False
        _kind, name, pin = driver
        cell = design.cell_of(name)
        if cell.kind == "comb":
            return None
        if cell.kind == "flop":
            first, second = cell.state
            state = {first: 0b10 if not cell.inverted else 0b01, second: 0b01 if not cell.inverted else 0b10}
            value = evaluate(cell.trees[pin], state, Vectors(2))
            if value not in (0b10, 0b01):
                raise PatchError(f"{shown(design.path)}: output {pin} of {name} is not a state bit")
            return ("register", register_key(name)), value == 0b01
        if cell.kind == "macro":
            return ("macro", f"{name}/{pin}"), False
        if cell.kind == "clock_gate":
            return ("clock_gate", name), False
        return (cell.kind, f"{name}/{pin}"), False

    def pattern(self, key):
        if key[0] == "const":
            return self.vectors.const(key[1])
        seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "big")
        return random.Random(seed).getrandbits(SIMULATION_BITS)

    def order(self, net, known=()):
        """Nets of a cone, each after the nets that it reads, leaving out nets already known."""
        design = self.design
        state = {}
        ordered = []
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if done:
                state[current] = 2
                ordered.append(current)
                continue
            if current in known or state.get(current) == 2:
                continue
            if state.get(current) == 1:
                raise PatchError(f"{shown(design.path)}: combinational loop through {design.net_label(current)}")
            state[current] = 1
            stack.append((current, True))
            if self.source(current) is None:
                inputs, _cell = self.cell_inputs(design.driver[current][1])
                for input_net in inputs.values():
                    if input_net in known or state.get(input_net) == 2:
                        continue
                    if state.get(input_net) == 1:
                        raise PatchError(f"{shown(design.path)}: combinational loop through {design.net_label(input_net)}")
                    stack.append((input_net, False))
        return ordered

    def cell_inputs(self, name):
        design = self.design
        cell_type, pins = design.instances[name]
        cell = design.cells[cell_type]
        return {pin: pins[pin] for pin in cell.input_pins() if pin in pins}, cell

    def value(self, net, values=None, assignment=None):
        """A net's vector on the shared random patterns, or its bit under one assignment of sources."""
        values = self.values if values is None else values
        vectors = self.vectors if assignment is None else Vectors(1)
        if net in values:
            return values[net]
        for current in self.order(net, values):
            source = self.source(current)
            if source is not None:
                key, inverted = source
                if assignment is None:
                    vector = self.pattern(key)
                else:
                    vector = key[1] if key[0] == "const" else assignment.get(key, 0)
                values[current] = vectors.negate(vector) if inverted else vector
                continue
            _kind, name, pin = self.design.driver[current]
            inputs, cell = self.cell_inputs(name)
            missing = [input_pin for input_pin in function_inputs(cell.trees[pin]) if input_pin not in inputs]
            if missing:
                raise PatchError(f"{shown(self.design.path)}: {name} leaves {', '.join(missing)} open")
            values[current] = evaluate(cell.trees[pin], {input_pin: values[input_net] for input_pin, input_net in inputs.items()}, vectors)
        return values[net]

    def live_registers(self):
        """Registers from which some output port or macro input can be reached."""
        design = self.design
        live = set()
        nets = [net for direction, net in design.ports.values() if direction == "output"]
        for name, (cell_type, pins) in design.instances.items():
            if design.cells[cell_type].kind == "macro":
                live.add(name)
                nets += [net for pin, net in pins.items() if design.cells[cell_type].directions[pin] == "input"]
        seen = set(nets)
        while nets:
            driver = design.driver.get(nets.pop())
            if driver is None or driver[0] != "pin" or driver[1] in live:
                continue
            live.add(driver[1])
            cell_type, pins = design.instances[driver[1]]
            for pin, net in pins.items():
                if design.cells[cell_type].directions[pin] == "input" and net not in seen:
                    seen.add(net)
                    nets.append(net)
        return {key for key, name in self.registers.items() if name in live}

    def data_net(self, key):
        name = self.registers[key]
        cell = self.design.cell_of(name)
        net = self.design.instances[name][1].get(cell.data_pin)
        if net is None:
            raise PatchError(f"{shown(self.design.path)}: {name} has no {cell.data_pin} connection")
        return net

    def cone(self, net):
        """Cells, driven nets and source nets of the cone behind a net."""
        design = self.design
        cells = []
        nets = []
        sources = []
        for current in self.order(net):
            if self.source(current) is not None:
                sources.append(current)
            else:
                nets.append(current)
                cells.append(design.driver[current][1])
        return list(dict.fromkeys(cells)), nets, sources

    def clock_root(self, name):
        """Follow a register's clock back through buffers and inverters to the first other driver."""
        design = self.design
        cell = design.cell_of(name)
        clock_pin = cell.clocked_on.strip("!() ") if cell.clocked_on else "CLK"
        net = design.instances[name][1].get(clock_pin)
        if net is None:
            raise PatchError(f"{shown(design.path)}: {name} has no clock")
        leaf = net
        inversions = 0
        for _step in range(200):
            driver = design.driver.get(net)
            if driver is None or driver[0] != "pin":
                return {"root": describe(driver) if driver else "undriven", "leaf_net": design.net_label(leaf),
                        "leaf_driver": describe(design.driver[leaf]) if leaf in design.driver else None, "inversions": inversions}
            driver_cell = design.cell_of(driver[1])
            if driver_cell.kind != "comb" or driver_cell.single_input is None:
                return {"root": driver[1], "root_type": driver_cell.name, "leaf_net": design.net_label(leaf),
                        "leaf_driver": describe(design.driver[leaf]), "inversions": inversions}
            if driver_cell.single_input == "inverter":
                inversions += 1
            net = design.instances[driver[1]][1][driver_cell.input_pins()[0]]
        raise PatchError(f"{shown(design.path)}: clock of {name} runs through 200 buffers")


# Comparison

TRUTH_ROWS = {}


def truth_rows(cell, pin, inputs):
    """Onset rows of a gate's function, for a BLIF cover."""
    key = (cell.name, pin, tuple(inputs))
    if key not in TRUTH_ROWS:
        rows = []
        for row in range(1 << len(inputs)):
            values = {name: (row >> (len(inputs) - 1 - position)) & 1 for position, name in enumerate(inputs)}
            if evaluate(cell.trees[pin], values, Vectors(1)):
                rows.append(format(row, f"0{len(inputs)}b") if inputs else "")
        TRUTH_ROWS[key] = rows
    return TRUTH_ROWS[key]


def write_blif(analysis, keys, names, path):
    """The data functions of the given registers as a BLIF model over named sources."""
    design = analysis.design
    lines = [".model cones"]
    body = []
    inputs = set()
    visited = set()
    for key in keys:
        for net in analysis.order(analysis.data_net(key), visited):
            visited.add(net)
            source = analysis.source(net)
            if source is not None:
                source_key, inverted = source
                if source_key[0] == "const":
                    body.append(f".names n{net}" + ("\n1" if source_key[1] else ""))
                    continue
                name = names.setdefault(source_key, f"i{len(names)}")
                inputs.add(name)
                body.append(f".names {name} n{net}\n{'0' if inverted else '1'} 1")
                continue
            _kind, instance, pin = design.driver[net]
            connected, cell = analysis.cell_inputs(instance)
            used = sorted(function_inputs(cell.trees[pin]))
            missing = [name for name in used if name not in connected]
            if missing:
                raise PatchError(f"{shown(design.path)}: {instance} leaves {', '.join(missing)} open")
            rows = truth_rows(cell, pin, used)
            header = " ".join(f"n{connected[name]}" for name in used)
            body.append(f".names {header} n{net}".replace("  ", " ") + "".join(f"\n{row} 1" if used else "\n1" for row in rows))
        body.append(f".names n{analysis.data_net(key)} {names.setdefault(('register output', key), f'o{len(names)}')}\n1 1")
    outputs = [names[("register output", key)] for key in keys]
    lines.append(".inputs " + " ".join(sorted(inputs)))
    lines.append(".outputs " + " ".join(outputs))
    lines += body
    lines.append(".end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return inputs


def prove_equal(first, second, keys, work, label):
    """Prove with ABC's cec that two netlists give the listed registers the same data functions.
    Returns the registers whose functions differ."""
    abc = shutil.which("yosys-abc")
    if abc is None:
        raise PatchError("yosys-abc is not installed, so equal cones cannot be proven")
    remaining = list(keys)
    different = []
    for _round in range(64):
        if not remaining:
            return different
        names = {}
        first_path = os.path.join(work, f"{label}_{first.design.label}.blif")
        second_path = os.path.join(work, f"{label}_{second.design.label}.blif")
        first_inputs = write_blif(first, remaining, names, first_path)
        second_inputs = write_blif(second, remaining, names, second_path)
        if first_inputs != second_inputs:
            # Both models need the same inputs, so rewrite them over the union.
            union = sorted(first_inputs | second_inputs)
            for path in (first_path, second_path):
                lines = open(path).read().split("\n")
                lines[1] = ".inputs " + " ".join(union)
                open(path, "w").write("\n".join(lines))
        try:
            result = subprocess.run([abc, "-c", f"cec {first_path} {second_path}"], capture_output=True, text=True, timeout=1800)
        except subprocess.TimeoutExpired:
            raise PatchError(f"ABC cec on {label} did not end within 30 minutes")
        output = result.stdout + result.stderr
        if "Networks are equivalent" in output:
            return different
        failed = re.search(r"^Output (\S+): Value in Network1", output, re.MULTILINE)
        if "NOT EQUIVALENT" not in output or failed is None:
            raise PatchError(f"ABC cec gave no verdict on {label}: {output.strip()[-300:]}")
        by_name = {names[("register output", key)]: key for key in remaining}
        key = by_name.get(failed.group(1))
        if key is None:
            raise PatchError(f"ABC cec named an unknown output {failed.group(1)}")
        # Replay the counterexample on every remaining register, so that one round settles
        # all registers that it tells apart.
        sources = {name: source_key for source_key, name in names.items() if source_key[0] != "register output"}
        assignment = {sources[name]: int(bit) for name, bit in re.findall(r"\b(i\d+) = 1'h([01])", output) if name in sources}
        first_values = {}
        second_values = {}
        told_apart = [other for other in remaining
                      if first.value(first.data_net(other), first_values, assignment) != second.value(second.data_net(other), second_values, assignment)]
        if key not in told_apart:
            told_apart.append(key)
        different += told_apart
        remaining = [other for other in remaining if other not in told_apart]
        report(f"ABC cec counterexample on {label}: {len(told_apart)} more registers differ")
    raise PatchError(f"ABC cec found more than 64 rare differences on {label}")


def compare_registers(patched, release, work):
    """Sort the patched netlist's registers into new, changed and kept, against the release."""
    added = sorted(set(patched.registers) - set(release.registers))
    removed = sorted(set(release.registers) - set(patched.registers))
    changed = {}
    candidates = []
    for key in sorted(set(patched.registers) & set(release.registers)):
        if patched.value(patched.data_net(key)) != release.value(release.data_net(key)):
            changed[key] = "random patterns"
        else:
            candidates.append(key)
    report(f"{len(changed)} cones differ on {SIMULATION_BITS} random patterns; proving the other {len(candidates)} equal")
    for key in prove_equal(patched, release, candidates, work, "release"):
        changed[key] = "ABC cec"
    kept = len(candidates) - sum(1 for method in changed.values() if method == "ABC cec")
    return added, removed, changed, kept


def start_source_net(start, key):
    """The start database's net for a patched cone's source."""
    design = start.design
    kind = key[0]
    if kind == "register":
        name = start.registers.get(key[1])
        if name is None:
            return None
        cell = design.cell_of(name)
        outputs = [pin for pin in cell.output_pins() if pin in design.instances[name][1]]
        if not outputs:
            return None
        return design.instances[name][1][outputs[0]]
    if kind == "port":
        entry = design.ports.get(key[1])
        if entry is None or entry[0] != "input":
            return None
        return entry[1]
    if kind == "macro":
        instance, pin = key[1].rsplit("/", 1)
        if instance not in design.instances or pin not in design.instances[instance][1]:
            return None
        return design.instances[instance][1][pin]
    return None


def dead_cells(start, cone_cells, changed_pins):
    """Cells of the old cones whose every load is a changed data pin or another dead cell."""
    design = start.design
    dead = set()

    def drives_live_load(name):
        cell_type, pins = design.instances[name]
        for pin in design.cells[cell_type].output_pins():
            for load in design.loads.get(pins.get(pin), []):
                if load[0] == "port" or ((load[1], load[2]) not in changed_pins and load[1] not in dead):
                    return True
        return False

    while True:
        fresh = {name for name in set(cone_cells) - dead if not drives_live_load(name)}
        if not fresh:
            return dead
        dead |= fresh


def read_chains(path, start):
    """Lengths and last flops of the start database's chains, from its chain definitions."""
    if not os.path.isfile(path):
        raise PatchError(f"missing file {shown(path)}")
    chains = {}
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if line.startswith("chain,"):
                section = line
                continue
            fields = line.split(",")
            if section == "chain,scan_in,scan_out,length,parity" and len(fields) == 5:
                chains[int(fields[0])] = {"scan_in": fields[1], "scan_out": fields[2], "length": int(fields[3]),
                                          "parity": int(fields[4]), "flops": [], "top": True}
            elif section == "chain,bit,instance,kind,inversion" and len(fields) == 5 and int(fields[0]) in chains:
                chain = chains[int(fields[0])]
                if fields[3] == "flop":
                    chain["flops"].append(fields[2])
                if fields[2].startswith("u_slice_"):
                    chain["top"] = False
            else:
                raise PatchError(f"{shown(path)}:{number}: unparsed chain line: {line[:120]}")
    top_chains = {number: chain for number, chain in chains.items() if chain["top"]}
    if not top_chains:
        raise PatchError(f"{shown(path)}: no top chain")
    for number, chain in top_chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise PatchError(f"{shown(path)}: chain {number} lists {len(chain['flops'])} flops against its length {chain['length']}")
        missing = [name for name in chain["flops"] if name not in start.design.instances]
        if missing:
            raise PatchError(f"{shown(path)}: chain {number} names {missing[0]}, which the start netlist does not hold")
    return top_chains


# Patch

def load_designs(args):
    """Read and flatten the three netlists with the Liberty views of their cells."""
    designs = {}
    for label, path in (("patched", args.patched), ("release", args.release), ("start", args.start)):
        report(f"reading {label} netlist {shown(path)}")
        designs[label] = Design(label, path)
    if designs["patched"].header != designs["release"].header:
        raise PatchError(f"the patched netlist was written by another Yosys ({designs['patched'].header.strip()})")

    wanted = set()
    for design in designs.values():
        for module in design.modules.values():
            wanted |= {cell_type for cell_type, *_ in module.instances if cell_type not in design.modules}
    report(f"reading {len(args.liberty)} Liberty files for {len(wanted)} cell types")
    cells = read_liberty(args.liberty, wanted)

    for label, design in designs.items():
        design.elaborate(cells)
        counts = collections.Counter(cells[cell_type].kind for cell_type, _pins in design.instances.values())
        report(f"{label}: {len(design.instances)} instances ({counts['flop']} flops, {counts['comb']} gates, "
               f"{counts['macro']} macros, {counts['clock_gate']} clock gates, {counts['latch']} latches)")
    return cells, [Analysis(designs[label]) for label in ("patched", "release", "start")]


def map_registers(patched, release, start, work):
    """Match registers by name, prove the start equal to the release, and sort the patched registers."""
    report(f"registers: {len(patched.registers)} patched, {len(release.registers)} release, {len(start.registers)} start")

    # The floorplan removes dead logic, so a release register that reaches no port or
    # macro may be missing from the start.
    release_dead = set(release.registers) - release.live_registers()
    patched_dead = set(patched.registers) - patched.live_registers()
    for key in sorted(release_dead):
        report(f"  dead in the release: {release.registers[key]}" + ("" if key in start.registers else ", not in the start"))
    if patched_dead != release_dead:
        raise PatchError(f"the patch changes which registers are dead: {', '.join(sorted(patched_dead ^ release_dead)[:4])}")
    for analysis in (patched, release):
        analysis.registers = {key: name for key, name in analysis.registers.items() if key not in release_dead or key in start.registers}

    unmapped = sorted(set(release.registers) - set(start.registers))
    for key in unmapped:
        report(f"  release register without a match in the start netlist: {release.registers[key]}")
    if unmapped:
        raise PatchError(f"unmapped register: {len(unmapped)} registers of the release have no match in the start netlist")
    extra = sorted(set(start.registers) - set(release.registers))
    if extra:
        raise PatchError(f"the start netlist holds {len(extra)} registers that the release does not ({', '.join(extra[:4])})")

    # Check the start against the release
    report("checking every register function of the start netlist against the release")
    mismatched = [key for key in sorted(release.registers) if release.value(release.data_net(key)) != start.value(start.data_net(key))]
    if not mismatched:
        mismatched = prove_equal(release, start, sorted(release.registers), work, "start")
    if mismatched:
        raise PatchError(f"{len(mismatched)} registers of the start netlist differ from the release in function "
                         f"({', '.join(mismatched[:4])})")
    report(f"the start netlist gives all {len(release.registers)} registers the release's functions")

    # Sort the patched registers
    added, removed, changed, kept = compare_registers(patched, release, work)
    report(f"registers: {len(added)} new, {len(changed)} with a changed cone, {kept} unchanged")
    if removed:
        raise PatchError(f"the patch removes {len(removed)} registers ({', '.join(removed[:4])}), which this script does not handle")
    clashing = sorted(key for key in added if key in start.registers)
    if clashing:
        raise PatchError(f"new registers already in the start netlist: {', '.join(clashing[:4])}")
    return added, changed


def map_source(patched, start, net, added, target):
    """Where a patched cone's input lies: a net of the start, a new register or a constant."""
    source_key, inverted = patched.source(net)
    info = {"kind": source_key[0], "name": str(source_key[1]), "patched_net": patched.design.net_label(net),
            "start_net": None, "new_register": None, "constant": None}
    if source_key[0] == "const":
        info["constant"] = source_key[1]
        return info
    if source_key[0] not in ("register", "port", "macro"):
        raise PatchError(f"the cone of {target} reads {source_key[0]} {source_key[1]}")
    if source_key[0] == "register" and source_key[1] in added:
        info["new_register"] = patched.registers[source_key[1]]
        return info
    start_net = start_source_net(start, source_key)
    if start_net is None:
        raise PatchError(f"cone input {source_key[0]} {source_key[1]} of {target} does not exist in the start netlist")
    start_key, start_inverted = start.source(start_net)
    if start_key != source_key or start_inverted != inverted:
        raise PatchError(f"cone input {source_key[1]} of {target} is not the same signal in the start netlist")
    info["start_net"] = start.design.net_label(start_net)
    return info


def patched_cones(patched, start, added, changed):
    """Fan-in cones of the new and changed registers in the patched netlist."""
    design = patched.design
    cone_cells = {}
    cone_nets = set()
    inputs = {}
    entries = []
    for key in sorted(changed) + added:
        name = patched.registers[key]
        data_net = patched.data_net(key)
        cells, nets, sources = patched.cone(data_net)
        for net in sources:
            if net not in inputs:
                inputs[net] = map_source(patched, start, net, added, key)
        cone_cells.update((cell, design.instances[cell]) for cell in cells)
        cone_nets |= set(nets)
        entry = {"register": key, "patched_instance": name, "patched_type": design.instances[name][0],
                 "data_net": design.net_label(data_net), "cone_cells": cells,
                 "cone_nets": [design.net_label(net) for net in nets],
                 "cone_inputs": [design.net_label(net) for net in sources]}
        if key in changed:
            entry["found_by"] = changed[key]
        entries.append(entry)
    report(f"patched cones: {len(cone_cells)} cells, {len(cone_nets)} nets, {len(inputs)} inputs")
    return entries, cone_cells, cone_nets, inputs


def start_sweep(start, entries, changed):
    """Old cones of the changed registers in the start netlist, and the cells that go dead."""
    design = start.design
    changed_pins = set()
    old_cells = set()
    old_data_nets = []
    for entry in entries:
        if entry["register"] not in changed:
            continue
        name = start.registers[entry["register"]]
        pin = design.cell_of(name).data_pin
        net = start.data_net(entry["register"])
        cells, _nets, _sources = start.cone(net)
        changed_pins.add((name, pin))
        old_data_nets.append(net)
        old_cells |= set(cells)
        entry.update({"start_instance": name, "start_type": design.instances[name][0], "start_data_pin": pin,
                      "start_data_net": design.net_label(net), "old_cone_cells": cells})
    dead = dead_cells(start, old_cells, changed_pins)
    for entry in entries:
        if "old_cone_cells" in entry:
            entry["dead_cells"] = [name for name in entry["old_cone_cells"] if name in dead]
    report(f"start cones: {len(old_cells)} cells, of which {len(dead)} go dead")
    return dead, old_data_nets


def net_changes(patched, start, entries, cone_cells, cone_nets, inputs, dead, old_data_nets):
    """Existing nets whose pins change, nets that go with the dead cells, and new nets."""
    design = start.design
    dead_outputs = set()
    for name in dead:
        cell_type, pins = design.instances[name]
        dead_outputs |= {pins[pin] for pin in design.cells[cell_type].output_pins() if pin in pins}

    removed_loads = collections.Counter()
    for name in dead:
        cell_type, pins = design.instances[name]
        for pin in design.cells[cell_type].input_pins():
            if pin in pins and pins[pin] not in dead_outputs:
                removed_loads[design.net_label(pins[pin])] += 1
    for net in old_data_nets:
        if net not in dead_outputs:
            removed_loads[design.net_label(net)] += 1

    # Each new cell pin and new register data pin on a cone input adds a load there.
    added_loads = collections.Counter()
    for _name, (_cell_type, pins) in cone_cells.items():
        for net in pins.values():
            if net in inputs and inputs[net]["start_net"] is not None:
                added_loads[inputs[net]["start_net"]] += 1
    for entry in entries:
        if not entry["cone_cells"]:
            info = inputs[patched.data_net(entry["register"])]
            if info["start_net"] is not None:
                added_loads[info["start_net"]] += 1

    changed_nets = [{"net": net, "loads_added": added_loads[net], "loads_removed": removed_loads[net]}
                    for net in sorted(set(added_loads) | set(removed_loads))]
    new_nets = {patched.design.net_label(net) for net in cone_nets}
    for entry in entries:
        if "found_by" in entry:
            continue
        cell_type, pins = patched.design.instances[entry["patched_instance"]]
        for pin in patched.design.cells[cell_type].output_pins():
            if pin in pins and patched.design.loads.get(pins[pin]):
                new_nets.add(patched.design.net_label(pins[pin]))
    removed_nets = sorted(design.net_label(net) for net in dead_outputs)
    return changed_nets, sorted(new_nets), removed_nets


def clock_trees(patched, start, entries, changed):
    """The clock root of each new register and the leaf nets that its root drives in the start."""
    roots = collections.defaultdict(collections.Counter)
    for name in start.registers.values():
        root = start.clock_root(name)
        roots[root["root"]][root["leaf_net"]] += 1
    for entry in entries:
        root = patched.clock_root(entry["patched_instance"])["root"]
        if entry["register"] in changed:
            start_root = start.clock_root(start.registers[entry["register"]])["root"]
            if root != start_root:
                raise PatchError(f"register {entry['register']} moves from clock root {start_root} to {root}")
        elif root not in roots:
            raise PatchError(f"clock root {root} of {entry['register']} does not exist in the start netlist")
        else:
            entry["start_leaf_nets"] = [{"net": net, "registers": count} for net, count in sorted(roots[root].items())]
        entry["clock_root"] = root


def connection(patched, net, inputs):
    info = inputs.get(net)
    return {"patched_net": patched.design.net_label(net),
            "start_net": info["start_net"] if info else None,
            "new_register": info["new_register"] if info else None,
            "constant": info["constant"] if info else None}


def build_patch(args):
    for path in [args.patched, args.release, args.start] + args.liberty + ([args.chains] if args.chains else []):
        if not os.path.isfile(path):
            raise PatchError(f"missing file {shown(path)}")
    cells, (patched, release, start) = load_designs(args)
    work = os.path.join(args.output, "cec")
    os.makedirs(work, exist_ok=True)

    added, changed = map_registers(patched, release, start, work)
    entries, cone_cells, cone_nets, inputs = patched_cones(patched, start, added, changed)
    dead, old_data_nets = start_sweep(start, entries, changed)
    changed_nets, new_nets, removed_nets = net_changes(patched, start, entries, cone_cells, cone_nets, inputs, dead, old_data_nets)
    clock_trees(patched, start, entries, changed)

    # Scan chains with room for the new flops
    chains = {}
    if args.chains:
        for number, chain in sorted(read_chains(args.chains, start).items()):
            chains[str(number)] = {"scan_in": chain["scan_in"], "scan_out": chain["scan_out"], "length": chain["length"],
                                   "room": CHAIN_LIMIT - chain["length"], "last_flop": chain["flops"][-1],
                                   "takes_all_new_flops": chain["length"] + len(added) <= CHAIN_LIMIT}

    # Cells to add and dead cells
    cells_to_add = [{"patched_instance": name, "type": cell_type,
                     "connections": {pin: connection(patched, net, inputs) for pin, net in sorted(pins.items())}}
                    for name, (cell_type, pins) in sorted(cone_cells.items())]
    registers_to_add = []
    for entry in entries:
        if "found_by" not in entry:
            cell_type, pins = patched.design.instances[entry["patched_instance"]]
            registers_to_add.append({"instance": entry["patched_instance"], "type": cell_type, "clock_root": entry["clock_root"],
                                     "connections": {pin: connection(patched, net, inputs) for pin, net in sorted(pins.items())}})
    dead_list = [{"instance": name, "type": start.design.instances[name][0]} for name in sorted(dead)]
    added_types = collections.Counter(item["type"] for item in cells_to_add + registers_to_add)
    dead_types = collections.Counter(item["type"] for item in dead_list)

    figures = {
        "registers_added": len(added),
        "registers_changed": len(changed),
        "gates_added": len(cells_to_add),
        "cells_added": len(cells_to_add) + len(registers_to_add),
        "cells_dead": len(dead_list),
        "nets_changed_pins": len(changed_nets),
        "nets_new": len(new_nets),
        "nets_removed": len(removed_nets),
        "scan_flops_added": len(registers_to_add),
    }
    return {
        "design": start.design.top_name,
        "netlists": {"patched": shown(args.patched), "release": shown(args.release), "start": shown(args.start),
                     "yosys": release.design.header.strip("/* \n")},
        "method": {"start": "every register's data function in the start netlist proven equal to the release's by ABC cec",
                   "changed": f"data functions that differ from the release's on {SIMULATION_BITS} random patterns, "
                              "or on a counterexample of ABC cec",
                   "unchanged": "data functions proven equal to the release's by ABC cec"},
        "figures": figures,
        "registers_added": [entry for entry in entries if "found_by" not in entry],
        "registers_changed": [entry for entry in entries if "found_by" in entry],
        "cone_inputs": sorted(inputs.values(), key=lambda info: info["patched_net"]),
        "cells_to_add": cells_to_add,
        "registers_to_add": registers_to_add,
        "cells_dead": dead_list,
        "nets": {"changed_pins": changed_nets, "new": new_nets, "removed": removed_nets},
        "cells_added_by_type": dict(sorted(added_types.items())),
        "cells_dead_by_type": dict(sorted(dead_types.items())),
        "scan_chains": {"limit": CHAIN_LIMIT, "top": chains},
    }


# Summary

def group_registers(keys):
    """Fold bit-indexed register names into ranges for the summary."""
    groups = collections.OrderedDict()
    for key in keys:
        match = re.fullmatch(r"(.*)\[(\d+)\]", key)
        base, bit = (match.group(1), int(match.group(2))) if match else (key, None)
        groups.setdefault(base, []).append(bit)
    lines = []
    for base, bits in groups.items():
        if bits == [None]:
            lines.append((base, 1))
            continue
        numbers = sorted(bit for bit in bits if bit is not None)
        spans = []
        first = previous = numbers[0]
        for bit in numbers[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            spans.append(f"{previous}:{first}" if previous != first else f"{first}")
            if bit is not None:
                first = previous = bit
        lines.append((f"{base}[{','.join(reversed(spans))}]", len(numbers)))
    return lines


def write_summary(patch, path):
    figures = patch["figures"]
    lines = [f"Functional patch of {patch['design']}", ""]
    lines.append(f"Patched netlist: {patch['netlists']['patched']}")
    lines.append(f"Release netlist: {patch['netlists']['release']}")
    lines.append(f"Start netlist:   {patch['netlists']['start']}")
    lines.append("")

    lines.append(f"Registers added: {figures['registers_added']}")
    for name, count in group_registers([entry["register"] for entry in patch["registers_added"]]):
        clock = next(entry["clock_root"] for entry in patch["registers_added"] if entry["register"].startswith(name.split("[")[0]))
        lines.append(f"  {name:44s} {count:4d}  clock {clock}")
    lines.append("")
    lines.append(f"Registers whose cone changed: {figures['registers_changed']}")
    for name, count in group_registers([entry["register"] for entry in patch["registers_changed"]]):
        lines.append(f"  {name:44s} {count:4d}")
    lines.append("")

    lines.append(f"Cells to add: {figures['cells_added']} ({figures['gates_added']} gates, {figures['registers_added']} flops)")
    for cell_type, count in patch["cells_added_by_type"].items():
        lines.append(f"  {cell_type:44s} {count:4d}")
    lines.append("")
    lines.append(f"Cells of the start netlist that go dead: {figures['cells_dead']}")
    for cell_type, count in patch["cells_dead_by_type"].items():
        lines.append(f"  {cell_type:44s} {count:4d}")
    lines.append("")

    changed_nets = patch["nets"]["changed_pins"]
    gaining = sum(1 for net in changed_nets if net["loads_added"] and not net["loads_removed"])
    losing = sum(1 for net in changed_nets if net["loads_removed"] and not net["loads_added"])
    both = len(changed_nets) - gaining - losing
    lines.append("Nets")
    lines.append(f"  {'existing nets whose pins change':44s} {figures['nets_changed_pins']:4d}")
    lines.append(f"  {'  gaining loads only':44s} {gaining:4d}")
    lines.append(f"  {'  losing loads only':44s} {losing:4d}")
    lines.append(f"  {'  gaining and losing loads':44s} {both:4d}")
    lines.append(f"  {'new nets':44s} {figures['nets_new']:4d}")
    lines.append(f"  {'nets removed with the dead cells':44s} {figures['nets_removed']:4d}")
    lines.append("  most loads added to one existing net:")
    for net in sorted(changed_nets, key=lambda item: (-item["loads_added"], item["net"]))[:5]:
        lines.append(f"    {net['net']:42s} +{net['loads_added']:<3d} -{net['loads_removed']}")
    lines.append("")

    chains = patch["scan_chains"]["top"]
    if chains:
        lines.append(f"Top scan chains (at most {patch['scan_chains']['limit']} flops, {figures['scan_flops_added']} flops to add)")
        for number, chain in chains.items():
            verdict = "takes them all" if chain["takes_all_new_flops"] else "too full"
            lines.append(f"  chain {number:>3s} {chain['length']:4d} flops, room {chain['room']:3d}, {verdict}")
        lines.append("")
    text = "\n".join(lines)
    with open(path, "w") as handle:
        handle.write(text)
    return text


def main():
    parser = argparse.ArgumentParser(description="Functional patch of an ECO from synthesized netlists")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--release", required=True, help="synthesized netlist of the release")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", help="scan chain definitions of the start database")
    parser.add_argument("--output", required=True, help="folder for the patch")
    args = parser.parse_args()

    # Remove an earlier patch first, so that a failed run leaves none behind.
    patch_path = os.path.join(args.output, "patch.json")
    summary_path = os.path.join(args.output, "summary.txt")
    for path in (patch_path, summary_path):
        if os.path.exists(path):
            os.remove(path)

    try:
        patch = build_patch(args)
    except PatchError as problem:
        report(f"error: {problem}")
        report("FAIL")
        return 1
    with open(patch_path, "w") as handle:
        json.dump(patch, handle, indent=1)
    summary = write_summary(patch, summary_path)
    print(summary)
    report(f"patch written to {shown(patch_path)}")
    report("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
