#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py    Placed design against the floorplan targets
# =============================================================================

import argparse
import csv
import math
import os
import re
import sys

MACROS = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": 8,
    "RM_IHPSG13_1P_256x16_c2_bm_bist": 8,
    "RM_IHPSG13_2P_512x32_c2_bm_bist": 2,
}
SCAN_CHAINS = 16

# Limits
ASPECT_RATIO = 4.0
ASPECT_TOLERANCE = 0.02
UTILIZATION_RANGE = (0.55, 0.75)
MACRO_RING_UM = 5.0
HOLD_BAND_UM = 30.0
STREAM_GAP_UM = 200.0
CLOCK_PIN_TOLERANCE_UM = 5.0
ROUTING_LAYERS = ("Metal2", "TopMetal1")
CHIP_LAYERS = ("TopMetal2",)

# Spare cells
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"^(spare_([gc])\d+)_(\w+)_(\d+)$")
SPARE_CLUSTERS = {
    "general": {
        "sg13g2_dfrbp_1": 2,
        "sg13g2_mux2_1": 1,
        "sg13g2_a21oi_1": 1,
        "sg13g2_o21ai_1": 1,
        "sg13g2_nand3_1": 1,
        "sg13g2_nor3_1": 1,
        "sg13g2_nand2_1": 2,
        "sg13g2_nor2_1": 2,
        "sg13g2_buf_2": 2,
        "sg13g2_inv_2": 2,
    },
    "control": {
        "sg13g2_a21o_1": 8,
        "sg13g2_mux2_1": 2,
        "sg13g2_nand3b_1": 1,
        "sg13g2_nor4_1": 1,
        "sg13g2_nand2b_1": 1,
        "sg13g2_nor3_1": 1,
        "sg13g2_nor2_1": 1,
        "sg13g2_buf_2": 1,
    },
}
CONTROL_CLUSTERS = 12
TIE_CELL = "sg13g2_tielo"
TIE_PIN = "L_LO"
TIE_CELLS = re.compile(r"sg13g2_tie")
TREE_CELLS = re.compile(r"sg13g2_(buf|inv|s?lgcp)_")
CLOCK_PORT = "clk"
USED_COLUMNS = ["instance", "master", "cluster", "pin", "net"]
TIE_FANOUT = 8
SPARE_REACH_UM = 100.0
SPARE_CLEAR_UM = 45.0
SAMPLE_STEP_UM = 10.0
OUTPUT_REGISTER = "u_output.s_data"
OUTPUT_NEED_UM = 200.0
OUTPUT_NEED = {
    "sg13g2_a21o_1": 32,
    "sg13g2_buf_2": 4,
    "sg13g2_nor3_1": 1,
    "sg13g2_mux2_1": 2,
    "sg13g2_nand3b_1": 1,
    "sg13g2_nor4_1": 1,
    "sg13g2_nand2b_1": 1,
    "sg13g2_nor2_1": 1,
}
SMALL_NEED = {
    "sg13g2_dfrbp_1": 2,
    "sg13g2_nand2_1": 2,
    "sg13g2_nor2_1": 1,
    "sg13g2_inv_2": 1,
}


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def lef_pins(paths):
    """Signal pins of each cell and their direction."""
    pins = {}
    for path in paths:
        macro = pin = direction = use = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin, direction, use = words[1], None, "SIGNAL"
                elif pin and len(words) >= 2 and words[0] == "DIRECTION":
                    direction = words[1]
                elif pin and len(words) >= 2 and words[0] == "USE":
                    use = words[1]
                elif pin and words == ["END", pin]:
                    if use in ("SIGNAL", "CLOCK"):
                        pins[macro][pin] = direction
                    pin = None
    return pins


def library_files():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    return ([os.path.join(platform, "sg13g2_stdcell.lef")]
            + [os.path.join(sram, macro + ".lef") for macro in MACROS])


def make_variables(path):
    variables = {}
    with open(path) as config:
        text = config.read().replace("\\\n", " ")
    for match in re.finditer(r"^(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", text, re.M):
        variables[match.group(1)] = match.group(2).strip()
    return variables


def read_used(path):
    """Used spares of an ECO by instance, and the lines that could not be
    read."""
    used = {}
    unread = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != USED_COLUMNS:
            unread.append(f"line 1 not the header {','.join(USED_COLUMNS)}")
        for row in rows:
            fields = [field.strip().replace("\\", "") for field in row]
            if len(fields) != len(USED_COLUMNS) or not all(fields[:4]):
                unread.append(f"line {rows.line_num}")
                continue
            instance, master, cluster, pin, net = fields
            entry = used.setdefault(instance, {"masters": set(), "clusters": set(), "pins": {}, "twice": []})
            entry["masters"].add(master)
            entry["clusters"].add(cluster)
            if pin in entry["pins"]:
                entry["twice"].append(pin)
            entry["pins"][pin] = net or None
    return used, unread


def sections(text):
    found = {}
    for match in re.finditer(r"^(\w+)\s+(\d+)\s*;(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = match.group(3)
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) / design["units"] for value in die.groups()]
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design["rows"] = [[int(value) for value in row] for row in rows]
    parts = sections(text)

    components = []
    for entry in parts.get("COMPONENTS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", match.group(3))
        components.append({
            "name": match.group(1).replace("\\", ""),
            "master": match.group(2),
            "status": place.group(1) if place else None,
            "x": int(place.group(2)) / design["units"] if place else None,
            "y": int(place.group(3)) / design["units"] if place else None,
            "orient": place.group(4) if place else None,
        })
    design["components"] = components

    pins = []
    for entry in parts.get("PINS", "").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        if not name:
            continue
        pins.append({
            "name": name.group(1).replace("\\", ""),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / design["units"] if place else None,
            "y": int(place.group(3)) / design["units"] if place else None,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
        })
    design["pins"] = pins

    blockages = []
    for entry in parts.get("BLOCKAGES", "").split(";"):
        if "PLACEMENT" not in entry:
            continue
        partial = re.search(r"\+\s+PARTIAL\s+([\d.]+)", entry)
        for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            blockages.append({
                "box": [int(value) / design["units"] for value in rect],
                "partial": float(partial.group(1)) if partial else None,
            })
    design["blockages"] = blockages

    nets = {}
    for entry in parts.get("NETS", "").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        nets[name.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in connections]
    design["nets"] = nets
    design["wire_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", parts.get("NETS", "")))
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", parts.get("SPECIALNETS", "")))
    return design


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

def oriented_size(size, orient):
    width, height = size
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(inner, outer, slack=0.01):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def box_distance(x, y, box):
    return math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))


def cell_box(item, sizes):
    width, height = oriented_size(sizes[item["master"]], item["orient"])
    return [item["x"], item["y"], item["x"] + width, item["y"] + height]


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate\w*|inv|antennanp)_")
OUTPUT_PINS = ("Q", "X", "Y")
FIRST_STAGE = re.compile(r"_sync\.stage_q")


def scan_chains(design, scan_flops, plain_flops=()):
    """Chains from the scan_in ports, through buffers and delay cells, or
    None when no scan input is fed by another flip-flop or a port yet.
    A plain flip-flop that feeds a scan input or a scan_out port is followed
    from its D pin, so that one spliced into a chain shows up as a member and
    one that only takes a chain flip-flop's output does not."""
    flops = set(scan_flops) | set(plain_flops)
    masters = {item["name"]: item["master"] for item in design["components"]}
    driver = {}
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst == "PIN" and re.match(r"scan_in\[\d+\]$", pin):
                driver[net] = ("PIN", pin)
            elif pin in OUTPUT_PINS and inst in masters:
                driver[net] = (inst, pin)

    def source(net):
        seen = 0
        while net in driver and seen < 1000:
            inst, pin = driver[net]
            if inst == "PIN" or inst in flops:
                return inst if inst != "PIN" else pin
            if not PASS_THROUGH.match(masters.get(inst, "")):
                return None
            net = pin_net.get((inst, "A"))
            seen += 1
        return None

    previous = {flop: source(pin_net.get((flop, "SCD"))) for flop in scan_flops}
    ends = {}
    for (inst, pin), net in pin_net.items():
        if inst == "PIN" and (port := re.match(r"scan_out\[(\d+)\]$", pin)):
            ends[int(port.group(1))] = source(net)
    pending = list(set(previous.values()) | set(ends.values()))
    while pending:
        flop = pending.pop()
        if flop in plain_flops and flop not in previous:
            previous[flop] = source(pin_net.get((flop, "D")))
            pending.append(previous[flop])

    if not any(value not in (None, flop) for flop, value in previous.items()):
        return None
    following = {}
    forks = []
    for flop, value in previous.items():
        if value is None or value == flop:
            continue
        if value in following:
            forks.append(value)
        following[value] = flop
    chains = {}
    for port in sorted(value for value in previous.values() if value and value.startswith("scan_in[")):
        index = int(re.search(r"\d+", port).group())
        members = []
        node = following.get(port)
        while node is not None and len(members) <= len(flops):
            members.append(node)
            node = following.get(node)
        chains[index] = {"members": members, "end": ends.get(index)}
    return {"chains": chains, "forks": forks,
            "unlinked": sorted(flop for flop, value in previous.items()
                               if value in (None, flop) and flop in scan_flops)}


def check_chains(check, found, scan_flops):
    chains = found["chains"]
    check(sorted(chains) == list(range(SCAN_CHAINS)),
          f"{SCAN_CHAINS} scan chains from scan_in[0] to scan_in[{SCAN_CHAINS - 1}] ({len(chains)})")
    check(not found["forks"], f"no flip-flop feeds two scan inputs ({len(found['forks'])})")
    check(not found["unlinked"], f"every scan input is stitched ({len(found['unlinked'])} not)")
    for index, chain in sorted(chains.items()):
        members = chain["members"]
        check(bool(members) and chain["end"] == members[-1],
              f"chain {index} ends at scan_out[{index}] ({len(members)} flip-flops)")
    lengths = [len(chain["members"]) for chain in chains.values()]
    check(sum(lengths) == len(scan_flops) and len(set().union(*[chain["members"] for chain in chains.values()]))
          == len(scan_flops), f"every scan flip-flop in one chain ({sum(lengths)} of {len(scan_flops)})")
    check(bool(lengths) and max(lengths) - min(lengths) <= 1,
          f"chains balanced within one flip-flop ({min(lengths, default=0)} to {max(lengths, default=0)})")
    first_ends = [index for index, chain in chains.items()
                  if any(flop and FIRST_STAGE.search(flop) for flop in (chain["end"], (chain["members"] or [None])[-1]))]
    check(not first_ends, f"no chain ends on a synchronizer's first stage ({len(first_ends)})")
    strays = []
    for chain in chains.values():
        members = chain["members"]
        for position, flop in enumerate(members):
            if FIRST_STAGE.search(flop):
                partner = FIRST_STAGE.sub("_sync.sync_q", flop)
                if position + 1 >= len(members) or members[position + 1] != partner:
                    strays.append(flop)
    check(not strays, f"each synchronizer's first stage feeds its own second stage ({len(strays)} not)")


# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

def spare_cells(design, sizes, pins):
    """Every spare cell with its cluster, box and connections, and whether it
    is still unused: inputs on tie nets, outputs without load and, for a
    flip-flop, the clock on a driven net."""
    masters = {item["name"]: item["master"] for item in design["components"]}
    ports = {pin["name"]: pin["direction"] for pin in design["pins"]}
    pin_net = {}
    drivers = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            pin_net[(inst, pin)] = net
            if (ports.get(pin) == "INPUT" if inst == "PIN"
                    else pins.get(masters.get(inst), {}).get(pin) == "OUTPUT"):
                drivers.setdefault(net, []).append((inst, pin))

    ties = {}
    for net, members in drivers.items():
        for inst, pin in members:
            if pin == TIE_PIN and masters.get(inst) == TIE_CELL and inst.startswith(SPARE_PREFIX):
                match = SPARE_NAME.match(inst)
                loads = [member for member in design["nets"][net] if member != (inst, pin)]
                ties[net] = {"cluster": match.group(1) if match else inst, "cell": inst, "loads": loads}

    cells = []
    for item in design["components"]:
        if not item["name"].startswith(SPARE_PREFIX):
            continue
        name = item["name"]
        match = SPARE_NAME.match(name)
        cell = dict(item)
        cell["cluster"] = match.group(1) if match else None
        cell["kind"] = {"g": "general", "c": "control"}[match.group(2)] if match else None
        cell["named"] = bool(match) and item["master"] == "sg13g2_" + match.group(3)
        cell["box"] = cell_box(item, sizes) if item["x"] is not None and item["master"] in sizes else None
        directions = pins.get(item["master"], {})
        cell["nets"] = {pin: pin_net.get((name, pin)) for pin in directions}
        cell["sources"] = {pin: [f"port {source}" if inst == "PIN" else masters.get(inst, inst)
                                 for inst, source in drivers.get(net, [])] for pin, net in cell["nets"].items()}
        cell["inputs"] = [(pin, pin_net.get((name, pin))) for pin, direction in sorted(directions.items())
                          if direction == "INPUT" and pin != "CLK"]
        cell["outputs"] = []
        for pin, direction in sorted(directions.items()):
            if direction == "OUTPUT":
                net = pin_net.get((name, pin))
                loads = len(design["nets"][net]) - 1 if net else 0
                cell["outputs"].append((pin, net, loads))
        cell["clock"] = pin_net.get((name, "CLK")) if "CLK" in directions else None
        cell["clock_sources"] = cell["sources"].get("CLK", [])
        cell["tied"] = all(net in ties for _, net in cell["inputs"])
        cell["open"] = all(loads == 0 for _, _, loads in cell["outputs"])
        cell["clocked"] = ("CLK" not in directions
                           or (cell["clock"] is not None and cell["clock"] not in ties and bool(cell["clock_sources"])))
        cell["unused"] = item["master"] != TIE_CELL and cell["tied"] and cell["open"] and cell["clocked"]
        cells.append(cell)
    return cells, ties


def clock_tree(design, pins):
    """Nets reached from the clock port through buffers, inverters and clock
    gates other than spare cells."""
    masters = {item["name"]: item["master"] for item in design["components"]}
    pin_net = {member: net for net, members in design["nets"].items() for member in members}
    tree = {net for net, members in design["nets"].items() if ("PIN", CLOCK_PORT) in members}
    pending = list(tree)
    while pending:
        for inst, pin in design["nets"][pending.pop()]:
            master = masters.get(inst, "")
            if pin not in ("A", "CLK") or not TREE_CELLS.match(master) or inst.startswith(SPARE_PREFIX):
                continue
            for output, direction in pins.get(master, {}).items():
                net = pin_net.get((inst, output))
                if direction == "OUTPUT" and net and net not in tree:
                    tree.add(net)
                    pending.append(net)
    return tree


def planned_cells(kind, pins):
    planned = dict(SPARE_CLUSTERS[kind])
    inputs = sum(count * sum(1 for pin, direction in pins[master].items() if direction == "INPUT" and pin != "CLK")
                 for master, count in planned.items())
    planned[TIE_CELL] = -(-inputs // TIE_FANOUT)
    return planned


def row_samples(design):
    """Points every SAMPLE_STEP_UM along every third row."""
    units = design["units"]
    pieces = {}
    for x, y, count_x, count_y, step_x, step_y in design["rows"]:
        pieces.setdefault(y, []).append((x / units, (x + count_x * step_x) / units))
    samples = []
    for y in sorted(pieces)[1::3]:
        for left, right in sorted(pieces[y]):
            x = left + SAMPLE_STEP_UM / 2
            while x < right:
                samples.append((x, y / units))
                x += SAMPLE_STEP_UM
    return samples


def kept_out(x, y, keep_outs):
    return any(box[0] < x < box[2] and box[1] < y < box[3] for box in keep_outs)


def cluster_box(group):
    boxes = [cell["box"] for cell in group if cell["box"]]
    if not boxes:
        return None
    return [min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)]


class ClusterIndex:
    """Cluster boxes in buckets of 100 um by their centre."""

    def __init__(self, boxes):
        self.boxes = {name: box for name, box in boxes.items() if box}
        self.buckets = {}
        for name, box in self.boxes.items():
            key = (int((box[0] + box[2]) / 200), int((box[1] + box[3]) / 200))
            self.buckets.setdefault(key, []).append(name)

    def near(self, x, y, steps=3):
        bucket_x, bucket_y = int(x / 100), int(y / 100)
        for step_x in range(-steps, steps + 1):
            for step_y in range(-steps, steps + 1):
                yield from self.buckets.get((bucket_x + step_x, bucket_y + step_y), ())

    def distance(self, x, y):
        """Distance to the nearest box."""
        nearest = min((box_distance(x, y, self.boxes[name]) for name in self.near(x, y)), default=1e9)
        if nearest > 180:
            nearest = min((box_distance(x, y, box) for box in self.boxes.values()), default=1e9)
        return nearest


def spares_within(x, y, reach, index, members, whole_clusters=False):
    """Counted spare cells by type whose box, or whose cluster's box, lies
    within reach of a point."""
    counts = {}
    for cluster in index.near(x, y, int(reach // 100) + 1):
        box = index.boxes[cluster]
        if box_distance(x, y, box) > reach:
            continue
        whole = whole_clusters or math.hypot(max(abs(x - box[0]), abs(x - box[2])),
                                             max(abs(y - box[1]), abs(y - box[3]))) <= reach
        for cell in members[cluster]:
            if cell["counted"] and (whole or box_distance(x, y, cell["box"]) <= reach):
                counts[cell["master"]] = counts.get(cell["master"], 0) + 1
    return counts


def need_radius(x, y, need, index, members):
    """Smallest distance from a point within which counted spares hold a need."""
    distances = {master: [] for master in need}
    for cluster in index.boxes:
        for cell in members[cluster]:
            if cell["counted"] and cell["master"] in distances:
                distances[cell["master"]].append(box_distance(x, y, cell["box"]))
    radius = 0.0
    for master, count in need.items():
        found = sorted(distances[master])
        radius = max(radius, found[count - 1] if len(found) >= count else math.inf)
    return radius


def need_text(counts, need):
    return ", ".join(f"{master[7:]} {counts.get(master, 0)} of {count}" for master, count in need.items())


def first_of(names):
    return f", first {names[0]}" if names else ""


def check_used(check, design, cells, pins, used, unread):
    rows = sum(len(entry["pins"]) + len(entry["twice"]) for entry in used.values())
    check(not unread, f"every line of the used-spare list read ({rows} rows, {len(unread)} not{first_of(unread)})")

    # Instances
    spares = {cell["name"]: cell for cell in cells}
    components = {item["name"] for item in design["components"]}
    strangers = [f"{name} {'not a spare' if name in components else 'not in the DEF'}"
                 for name in sorted(used) if name not in spares]
    check(not strangers, f"every used spare a spare cell of the DEF ({len(used)} used, "
                         f"{len(strangers)} not{first_of(strangers)})")
    found = [(spares[name], entry) for name, entry in sorted(used.items()) if name in spares]
    wrong = [f"{cell['name']} {cell['master']} in {cell['cluster']}, listed "
             f"{' '.join(sorted(entry['masters']))} in {' '.join(sorted(entry['clusters']))}"
             for cell, entry in found if entry["masters"] != {cell["master"]} or entry["clusters"] != {cell["cluster"]}]
    check(not wrong, f"every used spare of its listed master and cluster ({len(wrong)} not{first_of(wrong)})")

    # Pins and nets
    listing = []
    for cell, entry in found:
        listing += [f"{cell['name']}/{pin} missing" for pin in sorted(set(cell["nets"]) - set(entry["pins"]))]
        listing += [f"{cell['name']}/{pin} not a pin of {cell['master']}"
                    for pin in sorted(set(entry["pins"]) - set(cell["nets"]))]
        listing += [f"{cell['name']}/{pin} twice" for pin in entry["twice"]]
    check(not listing, f"every pin of every used spare listed once ({len(listing)} not{first_of(listing)})")
    moved = [f"{cell['name']}/{pin} on {cell['nets'][pin]}, listed {net}" for cell, entry in found
             for pin, net in sorted(entry["pins"].items()) if pin in cell["nets"] and cell["nets"][pin] != net]
    check(not moved, f"every listed pin on exactly its listed net ({len(moved)} not{first_of(moved)})")
    idle = [f"{cell['name']}/{pin} on {net}" for cell, entry in found
            for pin, net, loads in cell["outputs"] if net and entry["pins"].get(pin) == net and not loads]
    check(not idle, f"every connected output of a used spare drives a load ({len(idle)} not{first_of(idle)})")

    # Flip-flops
    tree = clock_tree(design, pins)
    flops = [cell for cell, _ in found if "CLK" in cell["nets"]]
    unclocked = [f"{cell['name']}/CLK on {cell['clock']}" for cell in flops if cell["clock"] not in tree]
    check(not unclocked, f"every used spare flip-flop clocked from the clock tree ({len(flops)} used, "
                         f"{len(unclocked)} not{first_of(unclocked)})")
    held = [f"{cell['name']}/RESET_B on {cell['nets'].get('RESET_B')}" for cell in flops
            if not cell["sources"].get("RESET_B")
            or any(TIE_CELLS.match(source) for source in cell["sources"]["RESET_B"])]
    check(not held, f"every used spare flip-flop reset from a driven net that is not a tie net "
                    f"({len(flops)} used, {len(held)} not{first_of(held)})")

    total = {}
    for cell, _ in found:
        total[cell["master"]] = total.get(cell["master"], 0) + 1
    print("note  used spares " + (", ".join(f"{count} {master[7:]}" for master, count in sorted(total.items()))
                                  or "none"))


def check_spares(check, design, sizes, pins, keep_outs, used=None, unread=()):
    cells, ties = spare_cells(design, sizes, pins)
    check(bool(cells), f"spare cells present ({len(cells)})")
    if not cells:
        return

    # Names and content
    misnamed = [cell["name"] for cell in cells if not cell["named"]]
    check(not misnamed,
          f"every spare cell named after its cluster and cell type ({len(misnamed)} not{first_of(misnamed)})")
    members = {}
    for cell in cells:
        if cell["cluster"]:
            members.setdefault(cell["cluster"], []).append(cell)
    kinds = {name: group[0]["kind"] for name, group in members.items()}
    general = sorted(name for name, kind in kinds.items() if kind == "general")
    control = sorted(name for name, kind in kinds.items() if kind == "control")
    check(len(control) == CONTROL_CLUSTERS and bool(general),
          f"{CONTROL_CLUSTERS} control clusters and at least one general cluster ({len(control)} and {len(general)})")
    wrong = []
    for name, group in sorted(members.items()):
        planned = planned_cells(kinds[name], pins)
        found = {}
        for cell in group:
            found[cell["master"]] = found.get(cell["master"], 0) + 1
        if found != planned:
            difference = ", ".join(f"{master[7:]} {found.get(master, 0)} of {planned.get(master, 0)}"
                                   for master in sorted(set(found) | set(planned))
                                   if found.get(master, 0) != planned.get(master, 0))
            wrong.append(f"{name} ({difference})")
    for kind, names in (("general", general), ("control", control)):
        planned = planned_cells(kind, pins)
        content = ", ".join(f"{count} {master[7:]}" for master, count in planned.items())
        bad = [text for text in wrong if text.split()[0] in names]
        check(not bad, f"every {kind} cluster holds {content} ({len(bad)} not{first_of(bad)})")
    total = {}
    for cell in cells:
        total[cell["master"]] = total.get(cell["master"], 0) + 1
    print("note  spare cells " + ", ".join(f"{count} {master[7:]}" for master, count in sorted(total.items())))

    # Placement status
    loose = [f"{cell['name']} {cell['status']}" for cell in cells if cell["status"] != "FIXED"]
    check(not loose, f"every spare cell fixed ({len(loose)} not{first_of(loose)})")

    # Used spares
    spare = "spare"
    unlisted = cells
    if used is not None:
        check_used(check, design, cells, pins, used, unread)
        spare = "unlisted spare"
        unlisted = [cell for cell in cells if cell["name"] not in used]
        available = {}
        for cell in unlisted:
            if cell["unused"]:
                available[cell["master"]] = available.get(cell["master"], 0) + 1
        print("note  free spares " + ", ".join(f"{count} {master[7:]}"
                                               for master, count in sorted(available.items())))

    # Connections
    inputs = [(cell["name"], pin, net) for cell in unlisted for pin, net in cell["inputs"]]
    untied = [f"{cell['name']}/{pin} on {net}" for cell in unlisted for pin, net in cell["inputs"]
              if net not in ties or ties[net]["cluster"] != cell["cluster"]]
    check(not untied, f"every {spare} input on a tie net of its own cluster ({len(inputs)} inputs, "
                      f"{len(untied)} not{first_of(untied)})")
    crowded = [f"{net} with {len(tie['loads'])}" for net, tie in sorted(ties.items()) if len(tie["loads"]) > TIE_FANOUT]
    check(not crowded, f"every tie net loads at most {TIE_FANOUT} inputs ({len(ties)} nets, "
                       f"{len(crowded)} more{first_of(crowded)})")
    strangers = [f"{inst}/{pin} on {net}" for net, tie in sorted(ties.items()) for inst, pin in tie["loads"]
                 if tie["cell"] not in (used or {})
                 and not (SPARE_NAME.match(inst) and SPARE_NAME.match(inst).group(1) == tie["cluster"])]
    check(not strangers,
          f"every tie net loads only its own cluster's spare cells ({len(strangers)} not{first_of(strangers)})")
    outputs = [(cell["name"], pin) for cell in unlisted if cell["master"] != TIE_CELL
               for pin, _, _ in cell["outputs"]]
    loaded = [f"{cell['name']}/{pin} on {net}" for cell in unlisted if cell["master"] != TIE_CELL
              for pin, net, loads in cell["outputs"] if loads]
    check(not loaded, f"every {spare} output open ({len(outputs)} outputs, {len(loaded)} loaded{first_of(loaded)})")
    flops = [cell for cell in unlisted if "CLK" in pins.get(cell["master"], {})]
    unclocked = [f"{cell['name']}/CLK on {cell['clock']}" for cell in flops if not cell["clocked"]]
    clock_nets = {cell["clock"] for cell in flops if cell["clocked"]}
    sources = {}
    for cell in flops:
        if cell["clocked"]:
            for source in cell["clock_sources"]:
                sources.setdefault(source, set()).add(cell["clock"])
    driven_by = ", ".join(source if source.startswith("port") else f"{len(nets)} {source}"
                          for source, nets in sorted(sources.items()))
    nets = f"{len(clock_nets)} net{'' if len(clock_nets) == 1 else 's'}"
    check(bool(flops) and not unclocked,
          f"every {spare} flip-flop clocked from a driven net that is not a tie net ({len(flops)} clock pins on {nets} "
          f"driven by {driven_by or 'nothing'}, {len(unclocked)} not{first_of(unclocked)})")

    # Reach of the general clusters
    general_boxes = {name: cluster_box(members[name]) for name in general}
    general_index = ClusterIndex(general_boxes)
    samples = row_samples(design)
    farthest_free = (0.0, None)
    farthest_all = (0.0, None)
    beyond = []
    for x, y in samples:
        distance = general_index.distance(x, y)
        if distance > farthest_all[0]:
            farthest_all = (distance, (x, y))
        if kept_out(x, y, keep_outs):
            continue
        if distance > farthest_free[0]:
            farthest_free = (distance, (x, y))
        if distance > SPARE_REACH_UM:
            beyond.append((x, y))
    free = [sample for sample in samples if not kept_out(*sample, keep_outs)]
    where = "at {:.1f} {:.1f} um".format(*farthest_free[1]) if farthest_free[1] else ""
    check(bool(free) and not beyond,
          f"every row sample outside the keep-outs within {SPARE_REACH_UM:g} um of a general cluster "
          f"({len(free)} samples, {len(beyond)} not, farthest {farthest_free[0]:.1f} um {where})")
    if farthest_all[1]:
        print("note  farthest row sample from a general cluster over all row area "
              "{:.1f} um at {:.1f} {:.1f} um".format(farthest_all[0], *farthest_all[1]))

    # Once an ECO lists its spares, the reach below counts every spare, used
    # ones included, because the clusters keep every cell of the plan.
    counted = "unused spares" if used is None else "spares"
    for cell in cells:
        cell["counted"] = cell["unused"] if used is None else cell["master"] != TIE_CELL

    # Changes the spares must hold
    registers = [item for item in design["components"] if item["name"].startswith(OUTPUT_REGISTER)
                 and "CLK" in pins.get(item["master"], {}) and item["x"] is not None]
    all_boxes = {name: cluster_box(group) for name, group in members.items()}
    all_index = ClusterIndex(all_boxes)
    if registers:
        centre_x = sum(item["x"] for item in registers) / len(registers)
        centre_y = sum(item["y"] for item in registers) / len(registers)
        counts = spares_within(centre_x, centre_y, OUTPUT_NEED_UM, all_index, members)
        met = all(counts.get(master, 0) >= count for master, count in OUTPUT_NEED.items())
        check(met, f"{counted} within {OUTPUT_NEED_UM:g} um of the output register's centre "
                   f"({centre_x:.1f} {centre_y:.1f} um) hold release 1.2's change ({need_text(counts, OUTPUT_NEED)})")
    else:
        check(False, f"output register {OUTPUT_REGISTER}* found")
    # Reach counts to a cluster's box, as the plan does; a cell at the far end
    # of its cluster may lie up to a cluster's width further.
    short = []
    loose = []
    for x, y in free:
        counts = spares_within(x, y, SPARE_REACH_UM, all_index, members, whole_clusters=True)
        if any(counts.get(master, 0) < count for master, count in SMALL_NEED.items()):
            short.append((x, y))
        counts = spares_within(x, y, SPARE_REACH_UM, all_index, members)
        if any(counts.get(master, 0) < count for master, count in SMALL_NEED.items()):
            loose.append((need_radius(x, y, SMALL_NEED, all_index, members), x, y))
    small = ", ".join(f"{count} {master[7:]}" for master, count in SMALL_NEED.items())
    check(bool(free) and not short,
          f"clusters within {SPARE_REACH_UM:g} um of every row sample outside the keep-outs "
          f"hold {small} ({len(short)} not{first_point(short)})")
    if loose:
        print("note  {0} samples reach those cells themselves within {2:.1f} um, not {1:g} um, "
              "worst at {3:.1f} {4:.1f} um".format(len(loose), SPARE_REACH_UM, *max(loose)))


def first_point(points):
    return ", first at {:.1f} {:.1f} um".format(*points[0]) if points else ""


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lanes", default="4")
    parser.add_argument("--spares-used", metavar="FILE", help="CSV of the spare pins an ECO connects")
    arguments = parser.parse_args()

    failures = []

    def check(condition, text):
        print(("ok    " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    sizes = lef_sizes(library_files())
    pins = lef_pins(library_files())
    variables = make_variables(arguments.config)
    design = read_def(arguments.def_file)

    # Outline
    core_size = variables.get("CORE_SIZE_" + arguments.lanes, "").split()
    rows = design["rows"]
    units = design["units"]
    core = [min(row[0] for row in rows) / units, min(row[1] for row in rows) / units,
            max(row[0] + row[2] * row[4] for row in rows) / units,
            max(row[1] + row[3] * row[5] for row in rows) / units + 3.78]
    width = design["die"][2] - design["die"][0]
    height = design["die"][3] - design["die"][1]
    check(abs(width / height / ASPECT_RATIO - 1) <= ASPECT_TOLERANCE,
          f"outline {width:.1f} x {height:.1f} um is 4:1 within 2% ({width / height:.3f})")
    if core_size:
        check(abs(float(core_size[0]) - (core[2] - core[0])) < 25 and abs(float(core_size[1]) - (core[3] - core[1])) < 25,
              f"core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um matches CORE_SIZE_{arguments.lanes}")
    else:
        check(False, f"flow settings give CORE_SIZE_{arguments.lanes}")

    # Utilization
    components = design["components"]
    macros = [item for item in components if item["master"] in MACROS]
    cells = [item for item in components if item["master"] not in MACROS]
    fill = re.compile(r"sg13g2_(fill|decap)")
    cell_area = sum(sizes[item["master"]][0] * sizes[item["master"]][1]
                    for item in cells if item["master"] in sizes and not fill.match(item["master"]))
    spare_area = sum(sizes[item["master"]][0] * sizes[item["master"]][1]
                     for item in cells if item["master"] in sizes and item["name"].startswith(SPARE_PREFIX))
    macro_area = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in macros)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area) / core_area
    without_spares = (cell_area - spare_area + macro_area) / core_area
    check(all(UTILIZATION_RANGE[0] <= value <= UTILIZATION_RANGE[1] for value in (utilization, without_spares)),
          f"utilization {100 * utilization:.1f}% with spare cells, {100 * without_spares:.1f}% without "
          f"(cells {cell_area / 1e6:.3f} mm2, of which spare {spare_area / 1e6:.3f} mm2, "
          f"macros {macro_area / 1e6:.3f} mm2) "
          f"within {100 * UTILIZATION_RANGE[0]:.0f} to {100 * UTILIZATION_RANGE[1]:.0f}%")
    unplaced = [item["name"] for item in components if item["status"] is None]
    check(not unplaced, f"every instance placed ({len(unplaced)} not)")

    # Macros
    for master, count in MACROS.items():
        found = sum(1 for item in macros if item["master"] == master)
        check(found == count, f"{count} instances of {master} ({found})")
    middle = (core[1] + core[3]) / 2
    boxes = []
    for item in macros:
        macro_width, macro_height = oriented_size(sizes[item["master"]], item["orient"])
        box = [item["x"], item["y"], item["x"] + macro_width, item["y"] + macro_height]
        boxes.append((item, box))
        north = box[1] > middle
        wanted = "N" if north else "FS"
        check(item["orient"] == wanted,
              f"{item['name']} on the {'north' if north else 'south'} strip is {wanted}, pins to the core ({item['orient']})")
        check(item["status"] == "FIXED", f"{item['name']} is fixed ({item['status']})")
        check(inside(box, core), f"{item['name']} lies inside the core")
    for index, (first, first_box) in enumerate(boxes):
        for second, second_box in boxes[index + 1:]:
            if overlap(first_box, second_box):
                check(False, f"{first['name']} overlaps {second['name']}")

    # Keep-outs
    hard = [blockage["box"] for blockage in design["blockages"] if blockage["partial"] is None]
    partial = [blockage["box"] for blockage in design["blockages"] if blockage["partial"] is not None]
    for item, box in boxes:
        ring = [box[0] - MACRO_RING_UM + 0.01, box[1] - MACRO_RING_UM + 0.01,
                box[2] + MACRO_RING_UM - 0.01, box[3] + MACRO_RING_UM - 0.01]
        ring = [max(ring[0], core[0]), max(ring[1], core[1]), min(ring[2], core[2]), min(ring[3], core[3])]
        check(any(inside(ring, blockage) for blockage in hard),
              f"{item['name']} has a {MACRO_RING_UM:g} um keep-out ring")
        if item["orient"] == "N":
            band = [box[0], box[1] - MACRO_RING_UM - HOLD_BAND_UM, box[2], box[1] - MACRO_RING_UM]
        else:
            band = [box[0], box[3] + MACRO_RING_UM, box[2], box[3] + MACRO_RING_UM + HOLD_BAND_UM]
        covered = any(inside(band, blockage) for blockage in partial + hard)
        check(covered, f"{item['name']} keeps a band of {HOLD_BAND_UM:g} um along its pins for hold cells")
    intruders = 0
    for item in cells:
        if item["x"] is None or item["master"] not in sizes:
            continue
        cell_width, cell_height = sizes[item["master"]]
        cell_box = [item["x"], item["y"], item["x"] + cell_width, item["y"] + cell_height]
        for _, box in boxes:
            grown = [box[0] - MACRO_RING_UM + 0.5, box[1] - MACRO_RING_UM + 0.5,
                     box[2] + MACRO_RING_UM - 0.5, box[3] + MACRO_RING_UM - 0.5]
            if overlap(cell_box, grown):
                intruders += 1
                break
    check(intruders == 0, f"no cell within a macro's keep-out ring ({intruders})")

    # Pins
    die = design["die"]
    centre = (die[0] + die[2]) / 2
    half_gap = float(variables.get("STREAM_PIN_GAP", STREAM_GAP_UM)) / 2
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        name = pin["name"]
        if name.startswith("n_"):
            good = abs(pin["y"] - die[3]) < 1 and abs(pin["x"] - centre) <= half_gap
            side = "north centre"
        elif name.startswith("s_"):
            good = abs(pin["y"] - die[1]) < 1 and abs(pin["x"] - centre) <= half_gap
            side = "south centre"
        else:
            good = abs(pin["x"] - die[0]) < 1
            side = "west edge"
        if not good:
            check(False, f"pin {name} on the {side} ({pin['x']:.1f}, {pin['y']:.1f})")
    unplaced_pins = [pin["name"] for pin in design["pins"] if pin["x"] is None and pin["use"] == "SIGNAL"]
    check(not unplaced_pins, f"every signal pin placed ({len(unplaced_pins)} not)")
    clock = [pin for pin in design["pins"] if pin["name"] == "clk"]
    check(bool(clock) and abs(clock[0]["y"] - (die[1] + die[3]) / 2) <= CLOCK_PIN_TOLERANCE_UM,
          "clk at the middle of the west edge")
    signal_pins = [pin for pin in design["pins"] if pin["use"] == "SIGNAL"]
    check(len([pin for pin in signal_pins if pin["x"] is not None]) > 0, f"{len(signal_pins)} signal pins read")

    # Routing layers
    check(variables.get("MIN_ROUTING_LAYER") == ROUTING_LAYERS[0]
          and variables.get("MAX_ROUTING_LAYER") == ROUTING_LAYERS[1],
          f"routing layers {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]} in the flow settings")
    used = design["wire_layers"] | design["special_layers"] | {pin["layer"] for pin in design["pins"]}
    check(not (used & set(CHIP_LAYERS)), f"nothing of the block on {', '.join(CHIP_LAYERS)}")

    # Scan
    flops = [item for item in cells if re.match(r"sg13g2_s?dfrbp", item["master"])]
    spare_flops = {item["name"] for item in flops if item["name"].startswith(SPARE_PREFIX)}
    plain = [item["name"] for item in flops
             if not item["master"].startswith("sg13g2_sd") and item["name"] not in spare_flops]
    check(not plain, f"every flip-flop but the spare ones is a scan flip-flop ({len(plain)} plain)")
    scan_flops = {item["name"] for item in flops if item["master"].startswith("sg13g2_sd")}
    chains = scan_chains(design, scan_flops, spare_flops)
    if chains is None:
        print(f"note  scan chains not stitched yet ({len(scan_flops)} scan flip-flops)")
    else:
        check_chains(check, chains, scan_flops)
        spliced = sorted(flop for chain in chains["chains"].values()
                         for flop in chain["members"] if flop in spare_flops)
        check(not spliced, f"no spare flip-flop in a scan chain ({len(spare_flops)} spare, "
                           f"{len(spliced)} in a chain{first_of(spliced)})")

    # Spare cells
    keep_outs = [[box[0] - SPARE_CLEAR_UM, box[1] - SPARE_CLEAR_UM, box[2] + SPARE_CLEAR_UM, box[3] + SPARE_CLEAR_UM]
                 for _, box in boxes]
    used, unread = None, []
    if arguments.spares_used:
        try:
            used, unread = read_used(arguments.spares_used)
        except (OSError, UnicodeError, csv.Error) as error:
            check(False, f"used-spare list {arguments.spares_used} read ({getattr(error, 'strerror', None) or error})")
            used = {}
    check_spares(check, design, sizes, pins, keep_outs, used, unread)

    print(f"{len(failures)} of the checks failed" if failures else "floorplan targets met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
