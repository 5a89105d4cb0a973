#!/usr/bin/env python3
# =============================================================================
# eco_nets.py    Nets of the STATUS ECO, found by function
# =============================================================================
"""Finds the nets that the STATUS ECO taps in a routed netlist by their
logic function, not by name. Every register output is a free variable, and
each net is simulated over random register states with the cells' Liberty
functions. A net is a candidate for a signal when it equals the signal, or
its complement, in every state."""

import argparse
import random
import re
import sys
from collections import defaultdict

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
SUPPLY_PINS = {"VDD", "VSS"}

# Register bits of the input unit's head beat and of the reply queue
HEAD_BITS = 64
REPLY_BITS = 57
REPLY_ENTRIES = 4
READ_BITS = (0, 1, 5, 6, 7)
KNOWN_MAP = 0x0007_00FF_FFFF_1FFF
WRITABLE_MAP = 0x0001_00FF_FFFF_03FC
KIND_VECTORS, KIND_FIRST, KIND_CONFIG, KIND_RESERVED = 0, 1, 2, 3


# -----------------------------------------------------------------------------
# Netlist and cells
# -----------------------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()]*?)\s*\)", match.group(3)):
            pins[pin] = net.strip().lstrip("\\")
        instances[match.group(2).strip().replace("\\", "")] = (match.group(1), pins)
    if not instances:
        sys.exit(f"eco_nets.py: no cells read from {path}")
    return instances


def liberty_functions(path):
    text = open(path).read()
    functions = {}
    cells = list(re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
    for index, cell in enumerate(cells):
        end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
        body = text[cell.end():end]
        for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
            if function:
                expression = function.group(1).replace("!", " ~").replace("*", " & ").replace("+", " | ")
                expression = re.sub(r"\b([A-Z][A-Z0-9_]*)\b", r'v["\1"]', expression).strip()
                functions.setdefault(cell.group(1), {})[pin.group(1)] = compile(expression, function.group(1), "eval")
    return functions


def is_register(cell):
    return cell.startswith("RM_") or any(kind in cell for kind in ("_df", "_sdf", "_dll", "_dlh", "lgcp"))


class Simulation:
    def __init__(self, instances, functions, seed):
        self.instances = instances
        self.functions = functions
        self.random = random.Random(seed)
        self.values = {}
        self.sparse = set()
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin in SUPPLY_PINS or not net or net.startswith("{"):
                    continue
                if pin in OUTPUT_PINS or (cell.startswith("RM_") and "DOUT" in pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            cell, pins = self.instances[source[0]] if source else (None, None)
            if source is None or is_register(cell) or source[1] not in self.functions.get(cell, {}):
                self.values[current] = self.random.getrandbits(PATTERNS)
                if current in self.sparse:
                    self.values[current] &= self.random.getrandbits(PATTERNS) & self.random.getrandbits(PATTERNS)
                stack.pop()
                continue
            inputs = {pin: input_net for pin, input_net in pins.items()
                      if pin not in OUTPUT_PINS and pin not in SUPPLY_PINS}
            missing = [input_net for input_net in inputs.values() if input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            v = {pin: self.values[input_net] for pin, input_net in inputs.items()}
            self.values[current] = eval(self.functions[cell][source[1]]) & MASK
            stack.pop()
        return self.values[net]

    def on_single_chain(self, net, end):
        """Whether net reaches end through cells whose outputs each have
        a single load, so that a cut at net changes end alone."""
        current = net
        for _ in range(8):
            if current == end:
                return True
            loads = self.loads.get(current, [])
            if len(loads) != 1:
                return False
            cell, pins = self.instances[loads[0][0]]
            if is_register(cell):
                return False
            outputs = [output for pin, output in pins.items() if pin in OUTPUT_PINS]
            if len(outputs) != 1:
                return False
            current = outputs[0]
        return False

    def evaluate_with(self, net, overlay):
        overlay = dict(overlay)

        def evaluate(current):
            if current in overlay:
                return overlay[current]
            driver = self.driver.get(current)
            cell, pins = self.instances[driver[0]] if driver else (None, None)
            if driver is None or is_register(cell) or driver[1] not in self.functions.get(cell, {}):
                return self.value(current)
            v = {pin: evaluate(input_net) for pin, input_net in pins.items()
                 if pin not in OUTPUT_PINS and pin not in SUPPLY_PINS}
            overlay[current] = eval(self.functions[cell][driver[1]]) & MASK
            return overlay[current]

        return evaluate(net)

    def sense(self, net, source):
        """+ or - where net is positive or negative unate in source and
        depends on it, else None."""
        low, high = (self.evaluate_with(net, {source: forced}) for forced in (0, MASK))
        if low == high:
            return None
        if not low & ~high & MASK:
            return "+"
        if not high & ~low & MASK:
            return "-"
        return None

    def register(self, name, pin="Q"):
        if name not in self.instances:
            sys.exit(f"eco_nets.py: no register {name}")
        return self.instances[name][1][pin]

    def all_nets(self):
        for net in list(self.driver):
            self.value(net)


def register_name(instances, base):
    names = sorted(name for name in instances if re.fullmatch(re.escape(base) + r"\$_\w+", name))
    if not names:
        sys.exit(f"eco_nets.py: no register {base}")
    return names[0]


def cone(simulation, net, depth):
    """Nets feeding net through at most depth logic cells, with their depth."""
    found = {net: 0}
    frontier = [net]
    for level in range(1, depth + 1):
        following = []
        for current in frontier:
            source = simulation.driver.get(current)
            if source is None:
                continue
            cell, pins = simulation.instances[source[0]]
            if is_register(cell):
                continue
            for pin, input_net in pins.items():
                if pin in OUTPUT_PINS or pin in SUPPLY_PINS or input_net in found:
                    continue
                found[input_net] = level
                following.append(input_net)
        frontier = following
    return found


# -----------------------------------------------------------------------------
# Signals of the change
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist)
    simulation = Simulation(instances, liberty_functions(arguments.liberty), arguments.seed)

    def q(base):
        return simulation.value(simulation.register(register_name(instances, base)))

    # Address bits are one in an eighth of the states, so that the decodes
    # of addresses 0 and 1 are true often enough to be told apart.
    for bit in range(8):
        simulation.sparse.add(simulation.register(register_name(instances, f"u_tp.transfer_addr[{bit}]")))
        simulation.sparse.add(simulation.register(register_name(instances, f"u_input.data_q[{48 + bit}]")))

    # Head beat decode of the input unit
    held = q("u_input.held_q[0]")
    kind = (q("u_input.kind_q[0]"), q("u_input.kind_q[1]"))
    open_frame = q("u_input.open_q")
    write = q(f"u_input.data_q[{HEAD_BITS - 1}]")
    address = [q(f"u_input.data_q[{48 + bit}]") for bit in range(8)]

    def head_kind(value):
        low = kind[0] if value & 1 else ~kind[0]
        high = kind[1] if value & 2 else ~kind[1]
        return held & low & high & MASK

    writable = 0
    for pattern in range(PATTERNS):
        value = sum(((address[bit] >> pattern) & 1) << bit for bit in range(8))
        if value >> 6 == 0 and (WRITABLE_MAP >> (value & 63)) & 1:
            writable |= 1 << pattern

    signals = {
        "abandon":  head_kind(KIND_FIRST) & open_frame,
        "stray":    head_kind(KIND_RESERVED) | (head_kind(KIND_VECTORS) & ~open_frame & MASK),
        "cfg_drop": head_kind(KIND_CONFIG) & write & ~writable & MASK,
        "tp_acted": q("u_regs.tp_acted"),
        "tp_write": q("u_tp.transfer_write"),
        "core_reset": simulation.value(
            simulation.register(register_name(instances, "u_regs.abandoned_frames[0]"), "RESET_B")),
    }
    for bit in range(8):
        signals[f"tp_addr[{bit}]"] = q(f"u_tp.transfer_addr[{bit}]")
        signals[f"cfg_addr[{bit}]"] = address[bit]

    # Address decodes that the read muxes may hold already
    def equals(bits, value):
        result = MASK
        for bit, bit_value in enumerate(bits):
            result &= bit_value if (value >> bit) & 1 else ~bit_value
        return result & MASK

    tp_address = [signals[f"tp_addr[{bit}]"] for bit in range(8)]
    tp_known = 0
    for pattern in range(PATTERNS):
        value = sum(((tp_address[bit] >> pattern) & 1) << bit for bit in range(8))
        if value >> 6 == 0 and (KNOWN_MAP >> (value & 63)) & 1:
            tp_known |= 1 << pattern
    tp_read = tp_known & ~signals["tp_write"] & MASK
    decodes = {
        "tp_read_id":      equals(tp_address, 0) & ~signals["tp_write"] & MASK,
        "tp_read":         tp_read,
        "tp_high_zero":    equals(tp_address[6:], 0),
        "tp_middle_zero":  equals(tp_address[2:6], 0),
        "tp_bottom_one":   equals(tp_address[:2], 1),
        "cfg_is_id":       equals(address, 0),
        "cfg_is_status":   equals(address, 1),
        "cfg_high_zero":   equals(address[4:], 0),
        "cfg_low_zero":    equals(address[:4], 0),
        "cfg_low_one":     equals(address[:4], 1),
    }

    simulation.all_nets()
    by_value = defaultdict(list)
    for net, value in simulation.values.items():
        if net in simulation.driver:
            by_value[value].append(net)

    rows = []
    for signal, value in signals.items():
        nets = [(net, "+") for net in by_value.get(value, [])]
        nets += [(net, "-") for net in by_value.get(~value & MASK, [])]
        if not any(polarity == "+" for _, polarity in nets):
            sys.exit(f"eco_nets.py: no net carries {signal}")
        rows += [(signal, polarity, net) for net, polarity in nets]

    for signal, value in decodes.items():
        rows += [(signal, "+", net) for net in by_value.get(value, [])]
        rows += [(signal, "-", net) for net in by_value.get(~value & MASK, [])]

    # Read data into the reply queue: the net nearest the four entries' D
    # pins that feeds them all, with its sense at the D pins.
    for bit in READ_BITS:
        entries = [register_name(instances, f"u_output.reply_entry[{entry * REPLY_BITS + bit}]")
                   for entry in range(REPLY_ENTRIES)]
        cones = [cone(simulation, simulation.register(entry, "D"), 3) for entry in entries]
        common = set(cones[0]).intersection(*cones[1:])
        if not common:
            sys.exit(f"eco_nets.py: the reply entries of bit {bit} share no net")
        data = min(common, key=lambda net: (sum(found[net] for found in cones), net))
        polarity = None
        for entry in entries:
            sense = simulation.sense(simulation.register(entry, "D"), data)
            if sense is None or polarity not in (None, sense):
                sys.exit(f"eco_nets.py: {entry} is not unate in {data}")
            polarity = sense
        rows.append((f"reply_data[{bit}]", polarity, data))

        # Places to cut in front of the read-data net: nets on a chain of
        # single loads up to it, where C ? value : net (+) or C ? !value :
        # net (-) gives the patched read data for any value.
        condition = decodes["cfg_is_id"] if bit < 2 else decodes["cfg_is_status"]
        value = simulation.random.getrandbits(PATTERNS)
        old_data = simulation.values[data]
        wanted = value if polarity == "+" else ~value & MASK
        expected = (condition & wanted) | (~condition & old_data & MASK)
        for net, depth in sorted(cone(simulation, data, 4).items(), key=lambda item: (item[1], item[0])):
            if net not in simulation.driver or not simulation.on_single_chain(net, data):
                continue
            for sense, inserted in (("+", value), ("-", ~value & MASK)):
                patched = (condition & inserted) | (~condition & simulation.value(net) & MASK)
                if simulation.evaluate_with(data, {net: patched}) == expected:
                    rows.append((f"insert[{bit}]", sense, net))

    with open(arguments.out, "w") as out:
        for signal, polarity, net in rows:
            loads = len(simulation.loads.get(net, []))
            driver = simulation.driver[net][0]
            out.write(f"{signal}\t{polarity}\t{net}\t{loads}\t{driver}\n")
    print(f"eco_nets.py: {len(signals) + len(READ_BITS)} signals, {len(rows)} nets in {arguments.out}")


if __name__ == "__main__":
    main()
