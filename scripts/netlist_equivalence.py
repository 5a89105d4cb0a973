#!/usr/bin/env python3
# =============================================================================
# netlist_equivalence.py    Netlist-to-netlist equivalence at register cuts
# =============================================================================
"""Proves a routed netlist equal to a synthesized one with Yosys and ABC.
Registers are matched by name, clock gates and macros by instance, and each
becomes a cut point: its outputs are free inputs, and its data, clock and
reset functions are compared outputs. The two cut netlists must then be
combinationally equal. Only a proof that ABC closes as equivalent passes.

A reference register that the implementation joined into an equal one, and
a flag held to its counter by an invariant, are compared in the same cut,
so that each pairing is proved inductive from reset."""

import argparse
import collections
import os
import re
import resource
import signal
import subprocess
import sys
import time

SUFFIX = re.compile(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$")
CUT_PREFIXES = ("state:", "next:", "clock:", "clear:", "preset:", "pin:", "out:", "invariant:")


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty(path):
    tokens = [token for token in LIBERTY_TOKEN.findall(open(path).read())
              if not token.startswith("/*") and token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            value = []
            position += 2
            while tokens[position] not in (";", "}") and not (
                    len(value) and position + 1 < len(tokens) and tokens[position + 1] in (":", "(")):
                value.append(tokens[position].strip('"'))
                position += 1
            stack[-1].attributes[token] = " ".join(value)
        elif following == "(":
            close = tokens.index(")", position)
            arguments = [item.strip('"') for item in tokens[position + 2:close] if item != ","]
            position = close + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, arguments)
                stack[-1].children.append(group)
                stack.append(group)
                position += 1
        else:
            raise Failure(f"liberty {path}: cannot read near '{token}'")
    return root


class Cell:
    """Pins of one library cell, each a list of bit names, and its state."""

    def __init__(self, name):
        self.name = name
        self.inputs = {}
        self.outputs = {}
        self.bidirectional = []
        self.functions = {}
        self.flop = None
        self.stateful = False
        self.macro = False


def bus_bits(library, bus):
    kind = bus.attributes.get("bus_type")
    for group in library.find("type"):
        if group.arguments and group.arguments[0] == kind:
            first = int(group.attributes["bit_from"])
            last = int(group.attributes["bit_to"])
            step = -1 if first > last else 1
            return list(range(first, last + step, step))
    raise Failure(f"bus {bus.arguments[0]} has no type {kind}")


def load_cells(paths, macro_paths):
    cells = {}
    for path in paths:
        root = read_liberty(path)
        for library in root.find("library"):
            for group in library.find("cell"):
                cell = Cell(group.arguments[0])
                cell.macro = path in macro_paths
                for pin in group.find("pin"):
                    add_pin(cell, pin.arguments[0], [pin.arguments[0]], pin.attributes)
                for bus in group.find("bus"):
                    name = bus.arguments[0]
                    bits = [f"{name}[{index}]" for index in bus_bits(library, bus)]
                    add_pin(cell, name, bits, bus.attributes)
                flops = group.find("ff")
                if flops:
                    flop = flops[0]
                    cell.flop = {"state": flop.arguments[0],
                                 "inverse": flop.arguments[1] if len(flop.arguments) > 1 else None}
                    cell.flop.update(flop.attributes)
                cell.stateful = bool(group.find("latch") or group.find("statetable")
                                     or group.find("ff_bank") or group.find("latch_bank"))
                cells[cell.name] = cell
    return cells


def add_pin(cell, name, bits, attributes):
    direction = attributes.get("direction")
    if direction == "input":
        cell.inputs[name] = bits
    elif direction == "output":
        cell.outputs[name] = bits
        if "function" in attributes:
            cell.functions[name] = attributes["function"]
    elif direction == "inout":
        cell.bidirectional.append(name)
    elif direction != "internal":
        raise Failure(f"cell {cell.name} pin {name}: direction '{direction}'")


# -----------------------------------------------------------------------------
# Liberty expressions
# -----------------------------------------------------------------------------

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def parse_expression(text):
    """Returns a tree of ('or'|'and'|'xor', a, b), ('not', a), ('pin', name), ('const', v)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise Failure(f"cannot read liberty function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    items = []
    for token in tokens:
        # Juxtaposition is an AND in Liberty functions
        if items and (token[0].isalnum() or token in "!(") and (
                items[-1][0].isalnum() or items[-1] in ")'"):
            items.append("*")
        items.append(token)
    tree, position = expression_or(items, 0)
    if position != len(items):
        raise Failure(f"cannot read liberty function '{text}'")
    return tree


def expression_or(items, position):
    left, position = expression_and(items, position)
    while position < len(items) and items[position] in "+|":
        right, position = expression_and(items, position + 1)
        left = ("or", left, right)
    return left, position


def expression_and(items, position):
    left, position = expression_xor(items, position)
    while position < len(items) and items[position] in "*&":
        right, position = expression_xor(items, position + 1)
        left = ("and", left, right)
    return left, position


def expression_xor(items, position):
    left, position = expression_unary(items, position)
    while position < len(items) and items[position] == "^":
        right, position = expression_unary(items, position + 1)
        left = ("xor", left, right)
    return left, position


def expression_unary(items, position):
    if position >= len(items):
        raise Failure("liberty function ends early")
    token = items[position]
    if token == "!":
        operand, position = expression_unary(items, position + 1)
        return ("not", operand), position
    if token == "(":
        tree, position = expression_or(items, position + 1)
        if position >= len(items) or items[position] != ")":
            raise Failure("liberty function without ')'")
        position += 1
    elif token in ("0", "1"):
        tree = ("const", token)
        position += 1
    elif token[0].isalpha() or token[0] == "_":
        tree = ("pin", token)
        position += 1
    else:
        raise Failure(f"liberty function: unexpected '{token}'")
    while position < len(items) and items[position] == "'":
        tree = ("not", tree)
        position += 1
    return tree, position


def verilog_expression(tree, value_of):
    kind = tree[0]
    if kind == "const":
        return "1'b" + tree[1]
    if kind == "pin":
        return value_of(tree[1])
    if kind == "not":
        return "~(" + verilog_expression(tree[1], value_of) + ")"
    operator = {"or": "|", "and": "&", "xor": "^"}[kind]
    return ("(" + verilog_expression(tree[1], value_of) + " " + operator + " "
            + verilog_expression(tree[2], value_of) + ")")


def expression_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(expression_pins(branch) for branch in tree[1:]))


# -----------------------------------------------------------------------------
# Verilog netlist
# -----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{};:,.=]|\S", re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.scalars = set()
        self.instances = {}
        self.assigns = []
        self.implicit = set()


def read_netlist(path):
    tokens = [token for token in VERILOG_TOKEN.findall(open(path).read())
              if not token.startswith(("//", "/*"))]
    netlist = Netlist(path)
    reader = TokenReader(tokens, path)
    reader.expect("module")
    netlist.name = reader.identifier()
    reader.expect("(")
    while not reader.accept(")"):
        netlist.port_order.append(reader.identifier())
        reader.accept(",")
    reader.expect(";")
    while True:
        token = reader.next()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            declare(netlist, reader, token)
        elif token == "assign":
            target = reference_bits(netlist, reader)
            reader.expect("=")
            source = reference_bits(netlist, reader)
            reader.expect(";")
            if len(target) != len(source):
                raise Failure(f"{path}: assign of {len(source)} bits to {len(target)}")
            netlist.assigns.extend(zip(target, source))
        elif is_identifier(token):
            instance = reader.identifier()
            reader.expect("(")
            connections = {}
            while not reader.accept(")"):
                reader.expect(".")
                pin = reader.identifier()
                reader.expect("(")
                connections[pin] = [] if reader.peek() == ")" else reference_bits(netlist, reader)
                reader.expect(")")
                reader.accept(",")
            reader.expect(";")
            if instance in netlist.instances:
                raise Failure(f"{path}: two instances named {instance}")
            netlist.instances[instance] = (token, connections)
        else:
            raise Failure(f"{path}: cannot read statement at '{token}' (token {reader.position})")
    if reader.position != len(tokens):
        raise Failure(f"{path}: text after endmodule")
    missing = [name for name in netlist.port_order if name not in netlist.ports]
    if missing:
        raise Failure(f"{path}: ports without direction: {missing[:5]}")
    return netlist


def is_identifier(token):
    return token[0] == "\\" or token[0].isalpha() or token[0] == "_"


class TokenReader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        if self.position >= len(self.tokens):
            raise Failure(f"{self.path}: ends early")
        return self.tokens[self.position]

    def next(self):
        token = self.peek()
        self.position += 1
        return token

    def accept(self, token):
        if self.peek() == token:
            self.position += 1
            return True
        return False

    def expect(self, token):
        found = self.next()
        if found != token:
            raise Failure(f"{self.path}: expected '{token}', found '{found}' (token {self.position})")

    def identifier(self):
        token = self.next()
        if not is_identifier(token):
            raise Failure(f"{self.path}: expected a name, found '{token}' (token {self.position})")
        return token[1:] if token[0] == "\\" else token

    def number(self):
        token = self.next()
        if not token.isdigit():
            raise Failure(f"{self.path}: expected a number, found '{token}'")
        return int(token)


def declare(netlist, reader, kind):
    direction = kind if kind != "wire" else None
    if direction:
        reader.accept("wire")
    bits = None
    if reader.accept("["):
        high = reader.number()
        reader.expect(":")
        low = reader.number()
        reader.expect("]")
        step = -1 if high > low else 1
        bits = list(range(high, low + step, step))
    while True:
        name = reader.identifier()
        if bits is not None:
            if name in netlist.scalars:
                raise Failure(f"{netlist.path}: {name} declared scalar and vector")
            netlist.vectors[name] = bits
        else:
            if name in netlist.vectors:
                raise Failure(f"{netlist.path}: {name} declared scalar and vector")
            netlist.scalars.add(name)
        if direction:
            netlist.ports[name] = direction
        if not reader.accept(","):
            break
    reader.expect(";")


def reference_bits(netlist, reader):
    """Bits of one expression, most significant first: net names or '0'/'1'."""
    if reader.accept("{"):
        bits = []
        while True:
            bits.extend(reference_bits(netlist, reader))
            if reader.accept("}"):
                return bits
            reader.expect(",")
    token = reader.peek()
    if token[0].isdigit():
        reader.next()
        match = re.fullmatch(r"(\d+)'[bB]([01_]+)", token)
        if not match:
            raise Failure(f"{netlist.path}: constant '{token}' is not binary")
        digits = match.group(2).replace("_", "")
        width = int(match.group(1))
        return list(digits.rjust(width, "0")[-width:])
    name = reader.identifier()
    if reader.accept("["):
        high = reader.number()
        low = high
        if reader.accept(":"):
            low = reader.number()
        reader.expect("]")
        if name not in netlist.vectors:
            raise Failure(f"{netlist.path}: bit select of scalar {name}")
        step = -1 if high > low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if name in netlist.vectors:
        return [f"{name}[{index}]" for index in netlist.vectors[name]]
    if name not in netlist.scalars:
        netlist.implicit.add(name)
        netlist.scalars.add(name)
    return [name]


def port_bits(netlist, name):
    if name in netlist.vectors:
        return [f"{name}[{index}]" for index in netlist.vectors[name]]
    return [name]


# -----------------------------------------------------------------------------
# Cut points
# -----------------------------------------------------------------------------

class Side:
    """One netlist cut at its registers, clock gates and macros."""

    def __init__(self, label, netlist):
        self.label = label
        self.netlist = netlist
        self.registers = {}
        self.state_of = {}
        self.mirrors = {}
        self.boxes = {}
        self.logic = []
        self.physical = []
        self.unloaded = set()
        self.lines = []
        self.inputs = set()
        self.outputs = set()
        self.drivers = {}
        self.fanin = {}


def classify(side, cells, names):
    loads = collections.Counter()
    for instance, (kind, connections) in side.netlist.instances.items():
        cell = cells.get(kind)
        if cell is None:
            raise Failure(f"{side.label}: cell {kind} of {instance} is in no Liberty file")
        unknown = set(connections) - set(cell.inputs) - set(cell.outputs)
        if unknown:
            raise Failure(f"{side.label}: {instance} ({kind}) has pins {sorted(unknown)} that the cell lacks")
        if cell.bidirectional:
            raise Failure(f"{side.label}: {instance} ({kind}) has bidirectional pins")
        for pin, bits in connections.items():
            if bits and len(bits) != len(cell.inputs.get(pin, cell.outputs.get(pin))):
                raise Failure(f"{side.label}: {instance}/{pin} has {len(bits)} bits")
            if pin in cell.inputs:
                loads.update(bits)
    loads.update(source for _, source in side.netlist.assigns)
    for port, direction in side.netlist.ports.items():
        if direction == "output":
            loads.update(port_bits(side.netlist, port))

    for instance, (kind, connections) in side.netlist.instances.items():
        cell = cells[kind]
        if cell.flop:
            name = names.get(instance, SUFFIX.sub("", instance))
            if name in side.registers:
                raise Failure(f"{side.label}: two registers named {name}")
            side.registers[name] = (instance, cell, connections)
            if not any(loads[bit] for pin in cell.outputs for bit in connections.get(pin, [])):
                side.unloaded.add(name)
        elif cell.macro or cell.stateful:
            side.boxes[instance] = (cell, connections)
        elif set(cell.outputs) - set(cell.functions):
            raise Failure(f"{side.label}: {kind} has an output without a function")
        elif not cell.outputs:
            side.physical.append(instance)
        else:
            side.logic.append((instance, cell, connections))


def flop_expression(side, cell, connections, text, state):
    tree = parse_expression(text)

    def value_of(pin):
        if pin == cell.flop["state"]:
            return escape("state:" + state)
        if pin == cell.flop["inverse"]:
            return "~" + escape("state:" + state)
        bits = connections.get(pin)
        if not bits:
            raise Failure(f"{side.label}: register {state} has pin {pin} open")
        return net(bits[0])
    return verilog_expression(tree, value_of)


def compare_register(side, register, state, cell, connections):
    flop = cell.flop
    if "clocked_on_also" in flop:
        raise Failure(f"{side.label}: {cell.name} is clocked on both edges")
    for kind, attribute in (("next", "next_state"), ("clock", "clocked_on"),
                            ("clear", "clear"), ("preset", "preset")):
        port = f"{kind}:{register}"
        side.outputs.add(port)
        text = flop.get(attribute, "0")
        value = flop_expression(side, cell, connections, text, state)
        side.lines.append(f"  assign {escape(port)} = {value};")
        pins = expression_pins(parse_expression(text)) - {flop["state"], flop["inverse"]}
        side.fanin[port] = [connections[pin][0] for pin in pins]


def escape(name):
    return "\\" + name + " "


def net(bit):
    return "1'b" + bit if bit in ("0", "1") else escape(bit)


def cut(side, ties, dropped, invariants, stepped):
    lines = side.lines
    netlist = side.netlist

    # Ports
    for port in netlist.port_order:
        bits = port_bits(netlist, port)
        direction = netlist.ports[port]
        if direction == "inout":
            raise Failure(f"{side.label}: inout port {port}")
        if port in ties:
            for bit in bits:
                lines.append(f"  assign {escape(bit)} = 1'b{ties[port]};")
                side.drivers[bit] = "tie"
        elif port in dropped:
            continue
        elif direction == "input":
            side.inputs.update(bits)
            for bit in bits:
                side.drivers[bit] = "port"
        else:
            side.outputs.update(bits)

    # Registers
    for register, (instance, cell, connections) in side.registers.items():
        state = side.state_of.get(register, register)
        if state not in invariants:
            side.inputs.add("state:" + state)
        for pin, function in cell.functions.items():
            for bit in connections.get(pin, []):
                if bit in ("0", "1"):
                    raise Failure(f"{side.label}: register output {instance}/{pin} tied to a constant")
                value = flop_expression(side, cell, connections, function, state)
                lines.append(f"  assign {escape(bit)} = {value};")
                add_driver(side, bit, instance, ["state:" + state])
        compare_register(side, register, state, cell, connections)

    # A joined register is compared with its partner's functions
    for register, partner in side.mirrors.items():
        _, cell, connections = side.registers[partner]
        compare_register(side, register, partner, cell, connections)

    # A flag that is 1 exactly while any bit of its vector is 1 takes that
    # value as its state. The stepped side compares the vector's functions
    # with the flag's on the other side, which proves the invariant inductive.
    for flag, bits in invariants.items():
        sources = ["state:" + bit for bit in bits]
        lines.append(f"  assign {escape('state:' + flag)} = |{{{', '.join(map(escape, sources))}}};")
        add_driver(side, "state:" + flag, "invariant", sources)
        checks = [(f"invariant:{flag}/next", ["next:" + bit for bit in bits] if stepped else ["next:" + flag])]
        for kind in ("clock", "clear", "preset"):
            for bit in bits:
                checks.append((f"invariant:{flag}/{kind}/{bit}", [f"{kind}:{bit}" if stepped else f"{kind}:{flag}"]))
        for port, compared in checks:
            side.outputs.add(port)
            lines.append(f"  assign {escape(port)} = |{{{', '.join(map(escape, compared))}}};")
            side.fanin[port] = [bit for name in compared for bit in side.fanin[name]]

    # Clock gates and macros
    for instance, (cell, connections) in side.boxes.items():
        for pin, bits in cell.outputs.items():
            for name, bit in zip(bits, connections.get(pin, [None] * len(bits))):
                port = f"out:{instance}/{name}"
                side.inputs.add(port)
                if bit is None:
                    continue
                if bit in ("0", "1"):
                    raise Failure(f"{side.label}: output {instance}/{name} tied to a constant")
                lines.append(f"  assign {escape(bit)} = {escape(port)};")
                add_driver(side, bit, instance, [port])
        for pin, bits in cell.inputs.items():
            for name, bit in zip(bits, connections.get(pin, [])):
                port = f"pin:{instance}/{name}"
                side.outputs.add(port)
                lines.append(f"  assign {escape(port)} = {net(bit)};")
                side.fanin[port] = [bit]

    # Logic cells and assigns
    for instance, cell, connections in side.logic:
        pins = []
        for pin, bits in connections.items():
            if bits:
                pins.append(f".{pin}({net(bits[0])})")
        lines.append(f"  {cell.name} {escape(instance)} ({', '.join(pins)});")
        sources = [bits[0] for pin, bits in connections.items() if pin in cell.inputs and bits]
        for pin in cell.outputs:
            for bit in connections.get(pin, []):
                if bit in ("0", "1"):
                    raise Failure(f"{side.label}: output {instance}/{pin} tied to a constant")
                add_driver(side, bit, instance, sources)
    for target, source in netlist.assigns:
        if target in ("0", "1"):
            raise Failure(f"{side.label}: assign to a constant")
        lines.append(f"  assign {escape(target)} = {net(source)};")
        add_driver(side, target, "assign", [source])


def add_driver(side, bit, driver, sources):
    if bit in side.drivers:
        raise Failure(f"{side.label}: net {bit} has two drivers ({side.drivers[bit]}, {driver})")
    side.drivers[bit] = driver
    side.fanin[bit] = sources


def check_cones(side):
    """Walks back from every compared output to free inputs and constants."""
    seen = set()
    undriven = []
    stack = []
    for port in side.outputs:
        if port.startswith(CUT_PREFIXES):
            stack.extend(side.fanin[port])
        else:
            stack.append(port)
    while stack:
        bit = stack.pop()
        if bit in seen or bit in ("0", "1"):
            continue
        seen.add(bit)
        if bit in side.inputs or side.drivers.get(bit) == "tie":
            continue
        if bit not in side.drivers:
            undriven.append(bit)
            continue
        stack.extend(side.fanin.get(bit, []))
    if undriven:
        raise Failure(f"{side.label}: {len(undriven)} undriven nets reach compared outputs, "
                      f"such as {sorted(undriven)[:3]}")
    return len(seen)


def write_cut(side, path):
    ports = sorted(side.inputs) + sorted(side.outputs)
    nets = set(side.drivers)
    for sources in side.fanin.values():
        nets.update(sources)
    for _, _, connections in side.logic:
        for bits in connections.values():
            nets.update(bits)
    nets -= {"0", "1"}
    clash = {name for name in side.netlist.scalars | set(side.netlist.vectors) if name.startswith(CUT_PREFIXES)}
    if clash:
        raise Failure(f"{side.label}: nets named like cut points: {sorted(clash)[:3]}")
    with open(path, "w") as file:
        file.write("module cut (\n  " + ",\n  ".join(escape(port) for port in ports) + "\n);\n")
        for port in sorted(side.inputs):
            file.write(f"  input {escape(port)};\n")
        for port in sorted(side.outputs):
            file.write(f"  output {escape(port)};\n")
        for name in sorted(nets - side.inputs - side.outputs):
            file.write(f"  wire {escape(name)};\n")
        file.write("\n".join(side.lines) + "\nendmodule\n")


# -----------------------------------------------------------------------------
# Register correspondence
# -----------------------------------------------------------------------------

def read_register_map(path, implementation):
    names = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2:
            raise Failure(f"register map line {number} has {len(fields)} fields")
        instance, register = fields
        if instance not in implementation.instances:
            raise Failure(f"register map line {number}: no instance {instance}")
        if instance in names:
            raise Failure(f"register map line {number}: {instance} mapped twice")
        names[instance] = SUFFIX.sub("", register)
    if len(set(names.values())) != len(names):
        raise Failure("register map gives one register to two instances")
    return names


def reset_kind(cell):
    flop = cell.flop
    if "clear" in flop and "preset" in flop:
        return f"clear {flop['clear']}, preset {flop['preset']}, both {flop.get('clear_preset_var1')}"
    if "clear" in flop:
        return f"0 on {flop['clear']}"
    if "preset" in flop:
        return f"1 on {flop['preset']}"
    return "none"


def join_equal_registers(reference, candidates, partners):
    """Partners for registers that the implementation joined into an equal one.

    A candidate joins a partner of the same cell function whose input pins
    see the same nets, with register outputs taken by the register that
    drives them. The cut proof then compares the candidate's functions with
    the partner's, which makes the pairing safe from reset on."""
    representative = {name: name for name in reference.registers}
    while True:
        canonical = {}
        for name, (_, cell, connections) in reference.registers.items():
            for pin, function in cell.functions.items():
                for bit in connections.get(pin, []):
                    canonical[bit] = f"{function}@{representative[name]}"

        def signature(name):
            _, cell, connections = reference.registers[name]
            pins = tuple(sorted((pin, tuple(canonical.get(bit, bit) for bit in bits))
                                for pin, bits in connections.items() if pin in cell.inputs))
            return tuple(sorted(cell.flop.items())), pins
        known = {}
        for name in sorted(partners):
            known.setdefault(signature(name), name)
        joined = {name: known[signature(name)] for name in candidates
                  if representative[name] == name and signature(name) in known}
        if not joined:
            break
        representative.update(joined)
    return {name: representative[name] for name in candidates if representative[name] != name}


def match_registers(reference, implementation, output):
    only_reference = sorted(set(reference.registers) - set(implementation.registers))
    only_implementation = sorted(set(implementation.registers) - set(reference.registers))
    common = set(reference.registers) & set(implementation.registers)
    joined = join_equal_registers(reference, only_reference, common)
    for name, partner in sorted(joined.items()):
        reference.state_of[name] = partner
        implementation.mirrors[name] = partner
        print(f"  reference register {name} joined to {partner}")
    only_reference = [name for name in only_reference if name not in joined]
    pairs = collections.Counter()
    mismatched = []
    with open(os.path.join(output, "registers.tsv"), "w") as file:
        file.write("register\treference cell\timplementation instance\timplementation cell\treset\n")
        for name in sorted(common | set(joined)):
            _, reference_cell, _ = reference.registers[name]
            instance, implementation_cell, _ = implementation.registers[joined.get(name, name)]
            reference_reset = reset_kind(reference_cell)
            implementation_reset = reset_kind(implementation_cell)
            if reference_reset != implementation_reset:
                mismatched.append(name)
            pairs[(reference_cell.name, implementation_cell.name, reference_reset)] += 1
            file.write(f"{name}\t{reference_cell.name}\t{instance}\t{implementation_cell.name}\t"
                       f"{implementation_reset}\n")
    for (reference_cell, implementation_cell, reset), count in sorted(pairs.items()):
        print(f"  {count:6d}  {reference_cell:18s} -> {implementation_cell:18s} reset {reset}")
    # Spare flip-flops that drive nothing have no partner and are left out
    spares = [name for name in only_implementation if name in implementation.unloaded]
    for name in spares:
        del implementation.registers[name]
    only_implementation = [name for name in only_implementation if name not in spares]
    if spares:
        print(f"  {len(spares)} implementation flip-flops without a partner drive nothing and are "
              f"left out, such as {spares[0]}")
    for name in only_reference:
        print(f"  reference only: {name} ({reference.registers[name][0]})")
    for name in only_implementation:
        print(f"  implementation only: {name} ({implementation.registers[name][0]})")
    if mismatched:
        raise Failure(f"{len(mismatched)} matched registers reset differently, such as {mismatched[0]}")
    if only_reference or only_implementation:
        raise Failure(f"{len(only_reference)} reference and {len(only_implementation)} "
                      f"implementation registers without a partner")
    boxes_reference = set(reference.boxes)
    boxes_implementation = set(implementation.boxes)
    if boxes_reference != boxes_implementation:
        missing = sorted(boxes_reference ^ boxes_implementation)
        raise Failure(f"{len(missing)} clock gates or macros in one netlist only, such as {missing[0]}")
    for instance in boxes_reference:
        if reference.boxes[instance][0].name != implementation.boxes[instance][0].name:
            raise Failure(f"{instance} is a different cell in the two netlists")
    return sum(pairs.values()), len(joined)


# -----------------------------------------------------------------------------
# Tools
# -----------------------------------------------------------------------------

def launch(command, log, cwd):
    # ABC inside these tools hangs on a dumb terminal with a long TMPDIR.
    # Two Yosys runs go side by side, so each gets two threads.
    environment = dict(os.environ, TMPDIR="/tmp", TERM="xterm", YOSYS_MAX_THREADS="2")
    with open(log, "w") as file:
        return subprocess.Popen(command, stdout=file, stderr=subprocess.STDOUT, cwd=cwd,
                                env=environment, start_new_session=True)


def finish(runs, limit):
    """Waits for runs started together; a late or failed one stops the others."""
    deadline = time.time() + limit
    for name, log, process in runs:
        try:
            code = process.wait(timeout=max(1.0, deadline - time.time()))
        except subprocess.TimeoutExpired:
            code = None
        if code == 0:
            continue
        for _, _, other in runs:
            if other.poll() is None:
                os.killpg(other.pid, signal.SIGKILL)
                other.wait()
        if code is None:
            raise Failure(f"{name} ran past {limit} s (log {log})")
        errors = [line.strip() for line in open(log) if line.startswith("ERROR")]
        raise Failure(f"{name} exited {code} (log {log})" + (f": {errors[0]}" if errors else ""))


def yosys_commands(liberty, cut_path, blif_path):
    return "; ".join([
        f"read_liberty -ignore_miss_func {liberty}",
        f"read_verilog -noautowire {cut_path}",
        "hierarchy -check -top cut",
        "flatten -noscopeinfo",
        "hierarchy -top cut -purge_lib",
        "techmap",
        "opt_clean",
        "check -assert",
        "stat",
        f"write_blif -top cut {blif_path}",
    ])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="synthesized netlist")
    parser.add_argument("--implementation", required=True, help="routed netlist")
    parser.add_argument("--register-map", required=True,
                        help="lines of 'instance register': implementation cells that hold a reference register")
    parser.add_argument("--liberty", required=True, help="standard cells")
    parser.add_argument("--macro-liberty", action="append", default=[], help="macro views, compared at their pins")
    parser.add_argument("--output", required=True)
    parser.add_argument("--tie", action="append", metavar="PORT=VALUE",
                        help="input held constant (default scan_en=0 and scan_mode=0)")
    parser.add_argument("--drop-output", action="append", metavar="PORT",
                        help="output left out of the comparison (default scan_out)")
    parser.add_argument("--invariant", action="append", default=[], metavar="FLAG=VECTOR",
                        help="register FLAG is 1 exactly while a bit of register vector VECTOR is 1")
    parser.add_argument("--time-limit", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args()
    try:
        prove(args)
    except Failure as failure:
        print(f"NETLIST EQUIVALENCE FAIL: {failure}")
        return 1
    except Exception as error:
        print(f"NETLIST EQUIVALENCE FAIL: {type(error).__name__}: {error}")
        return 1
    print("NETLIST EQUIVALENCE PASS")
    return 0


def prove(args):
    start = time.time()
    os.makedirs(args.output, exist_ok=True)
    output = os.path.abspath(args.output)
    ties = {}
    dropped = args.drop_output or ["scan_out"]
    for item in args.tie or ["scan_en=0", "scan_mode=0"]:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise Failure(f"tie {item} is not NAME=0 or NAME=1")
        ties[port] = value

    # Cells and netlists
    cells = load_cells([args.liberty] + args.macro_liberty, set(args.macro_liberty))
    sides = []
    for label, path in (("reference", args.reference), ("implementation", args.implementation)):
        netlist = read_netlist(path)
        for port in list(ties) + dropped:
            if port not in netlist.ports:
                raise Failure(f"{label}: no port {port}")
        sides.append(Side(label, netlist))
    reference, implementation = sides
    names = read_register_map(args.register_map, implementation.netlist)
    classify(reference, cells, {})
    classify(implementation, cells, names)
    for instance in names:
        if not cells[implementation.netlist.instances[instance][0]].flop:
            raise Failure(f"register map names {instance}, which is not a flip-flop")
    print(f"read in {time.time() - start:.0f} s")
    for side in sides:
        print(f"{side.label}: {len(side.netlist.instances)} instances, {len(side.registers)} registers, "
              f"{len(side.boxes)} clock gates and macros, {len(side.logic)} logic cells, "
              f"{len(side.physical)} physical cells, {len(side.unloaded)} flip-flops without a load, "
              f"{len(side.netlist.implicit)} implicit nets")

    # Registers
    print("registers matched by name:")
    matched, joined = match_registers(reference, implementation, output)

    # Cut netlists
    invariants = {}
    for item in args.invariant:
        flag, _, vector = item.partition("=")
        pattern = re.compile(re.escape(vector) + r"\[\d+\]")
        bits = sorted(name for name in reference.registers if pattern.fullmatch(name))
        for name in [flag] + bits:
            if name not in implementation.registers or name in reference.state_of:
                raise Failure(f"invariant {item}: {name} is not a register of both netlists")
        if not bits:
            raise Failure(f"invariant {item}: no registers {vector}[N]")
        invariants[flag] = bits
        print(f"invariant: {flag} is 1 exactly while one of {len(bits)} bits of {vector} is 1")
    for side in sides:
        cut(side, ties, set(dropped), invariants, side is implementation)
        side.cone = check_cones(side)
    for kind in ("inputs", "outputs"):
        difference = getattr(reference, kind) ^ getattr(implementation, kind)
        if difference:
            raise Failure(f"{len(difference)} cut {kind} in one netlist only, such as {sorted(difference)[0]}")
    print(f"cut points: {matched} registers ({joined} joined), {len(reference.boxes)} clock gates and macros, "
          f"{len(reference.inputs)} free inputs, {len(reference.outputs)} compared outputs")
    for side in sides:
        print(f"{side.label}: {side.cone} nets in the compared cones")
        write_cut(side, os.path.join(output, f"{side.label}_cut.v"))

    # Gates
    runs = []
    for side in sides:
        commands = yosys_commands(args.liberty, f"{side.label}_cut.v", f"{side.label}.blif")
        log = os.path.join(output, f"{side.label}_yosys.log")
        runs.append((f"yosys on the {side.label}", log, launch(["yosys", "-p", commands], log, output)))
    finish(runs, args.time_limit)
    for side in sides:
        gates = re.findall(r"^\s+(\d+)\s+cells$", open(os.path.join(output, f"{side.label}_yosys.log")).read(), re.M)
        print(f"{side.label}: {gates[-1] if gates else '?'} gates after mapping")
    print(f"gates in {time.time() - start:.0f} s")

    # Proof
    script = "; ".join([
        "read_blif reference.blif", "strash", "print_stats",
        "read_blif implementation.blif", "strash", "print_stats",
        "miter reference.blif implementation.blif", "print_stats",
        f"cec -T {args.time_limit} -C 1000000 reference.blif implementation.blif",
    ])
    log = os.path.join(output, "abc.log")
    finish([("abc", log, launch(["yosys-abc", "-c", script], log, output))], args.time_limit + 60)
    text = open(log).read()
    for line in text.splitlines():
        if re.search(r"i/o =|equivalent|EQUIVALENT|UNDECIDED|Verification failed|Output .*Value", line):
            print("abc: " + re.sub(r"\x1b\[[0-9;]*m", "", line).strip())
    usage = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024
    own = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"run time {time.time() - start:.0f} s, peak memory {own:.0f} MB here, {usage:.0f} MB in one tool")

    # ABC must see every cut point that was written
    sizes = re.findall(r"i/o =\s*(\d+)/\s*(\d+)", text)
    expected = (str(len(reference.inputs)), str(len(reference.outputs)))
    if len(sizes) < 2 or sizes[0] != expected or sizes[1] != expected:
        raise Failure(f"ABC read {sizes[:2]} inputs and outputs, {expected} were written")
    if re.search(r"^Networks are equivalent", text, re.M) and not re.search(r"NOT EQUIVALENT|UNDECIDED", text):
        return
    if "NOT EQUIVALENT" in text:
        failed = re.search(r"Verification failed for at least \d+ outputs:\s*(.*)", text)
        raise Failure("not equivalent" + (f" at {failed.group(1).strip()}" if failed else ""))
    raise Failure(f"the proof did not close (log {log})")


if __name__ == "__main__":
    sys.exit(main())
