#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py    Placed design against the floorplan targets
# =============================================================================

import argparse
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


def make_variables(path):
    variables = {}
    with open(path) as config:
        text = config.read().replace("\\\n", " ")
    for match in re.finditer(r"^(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", text, re.M):
        variables[match.group(1)] = match.group(2).strip()
    return variables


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
        if not name:
            continue
        pins.append({
            "name": name.group(1).replace("\\", ""),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / design["units"] if place else None,
            "y": int(place.group(3)) / design["units"] if place else None,
            "use": use.group(1) if use else "SIGNAL",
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


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate\w*|inv|antennanp)_")
OUTPUT_PINS = ("Q", "X", "Y")
FIRST_STAGE = re.compile(r"_sync\.stage_q")


def scan_chains(design, scan_flops):
    """Chains from the scan_in ports, through buffers and delay cells, or
    None when no scan input is fed by another flip-flop or a port yet."""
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
            if inst == "PIN" or inst in scan_flops:
                return inst if inst != "PIN" else pin
            if not PASS_THROUGH.match(masters.get(inst, "")):
                return None
            net = pin_net.get((inst, "A"))
            seen += 1
        return None

    previous = {flop: source(pin_net.get((flop, "SCD"))) for flop in scan_flops}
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
        while node is not None and len(members) <= len(scan_flops):
            members.append(node)
            node = following.get(node)
        out_net = next((net for net, connections in design["nets"].items()
                        if ("PIN", f"scan_out[{index}]") in connections), None)
        chains[index] = {"members": members, "end": source(out_net) if out_net else None}
    return {"chains": chains, "forks": forks,
            "unlinked": sorted(flop for flop, value in previous.items() if value in (None, flop))}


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
# Checks
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lanes", default="4")
    arguments = parser.parse_args()

    failures = []

    def check(condition, text):
        print(("ok    " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    sizes = lef_sizes([os.path.join(platform, "sg13g2_stdcell.lef")]
                      + [os.path.join(sram, macro + ".lef") for macro in MACROS])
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
    macro_area = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in macros)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area) / core_area
    check(UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1],
          f"utilization {100 * utilization:.1f}% (cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2) "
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
    plain = [item["name"] for item in flops if not item["master"].startswith("sg13g2_sd")]
    check(not plain, f"every flip-flop is a scan flip-flop ({len(plain)} plain)")
    scan_flops = {item["name"] for item in flops if item["master"].startswith("sg13g2_sd")}
    chains = scan_chains(design, scan_flops)
    if chains is None:
        print(f"note  scan chains not stitched yet ({len(scan_flops)} scan flip-flops)")
    else:
        check_chains(check, chains, scan_flops)

    print(f"{len(failures)} of the checks failed" if failures else "floorplan targets met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
