#!/usr/bin/env python3
# =============================================================================
# virus_toggles.py   Bit toggles of the virus run's power window
# =============================================================================

import argparse
import re
import sys
from fnmatch import fnmatchcase
from pathlib import Path

PERIOD_NS = 7.692

# Group name and the patterns of its signals' full names
GROUPS = [
    ("slope products in x (a1 xc, b1 xc)",   ["*.u_lane.product_ax", "*.u_lane.product_bx"]),
    ("slope products in y (a2 yc, b2 yc)",   ["*.u_lane.product_ay", "*.u_lane.product_by"]),
    ("prediction sums (total_x, total_y)",   ["*.u_lane.g_layer*.total_x", "*.u_lane.g_layer*.total_y"]),
    ("prediction differences (registers)",   ["*.u_lane.difference_x", "*.u_lane.difference_y"]),
    ("lane column input (block_xc)",         ["*.u_lane.block_xc"]),
    ("lane vector input (block_vx, vy, err)", ["*.u_lane.block_vx", "*.u_lane.block_vy", "*.u_lane.block_err"]),
    ("relabel penalty operands",             ["*.u_relabel.g_cost*.g_layer*.penalty_same",
                                              "*.u_relabel.g_cost*.g_layer*.penalty_other"]),
    ("relabel cost sums (adder outputs)",    ["*.u_relabel.cost_same_next", "*.u_relabel.cost_other_next"]),
    ("relabel cost registers",               ["*.u_relabel.cost_same", "*.u_relabel.cost_other"]),
    ("field capture registers (rdata)",      ["*.u_field.rdata"]),
]


def window(log):
    figures = {}
    for line in Path(log).read_text().splitlines():
        match = re.match(r"FIGURE (fit_start_ns|fit_end_ns) (\d+)", line.strip())
        if match:
            figures[match.group(1)] = int(match.group(2))
    if len(figures) != 2:
        sys.exit(f"{log}: no fit_start_ns and fit_end_ns")
    return figures["fit_start_ns"], figures["fit_end_ns"]


def timescale_ps(text):
    match = re.match(r"\s*(\d+)\s*(s|ms|us|ns|ps|fs)", text)
    scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
    return int(match.group(1)) * scale[match.group(2)]


def group_of(name):
    # Packed arrays may be dumped with their range in the name
    base = re.sub(r"\s*\[[^\]]*\]$", "", name)
    for index, (_, patterns) in enumerate(GROUPS):
        if any(fnmatchcase(base, pattern) for pattern in patterns):
            return index
    return None


def toggles(text, other):
    count = 0
    for a, b in zip(text.rjust(len(other), "0"), other.rjust(len(text), "0")):
        if a != b and a in "01" and b in "01":
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description="Count bit toggles of signal groups in a window of a VCD.")
    parser.add_argument("--log", required=True, help="bench log with the fit_start_ns and fit_end_ns figures")
    parser.add_argument("--signals", action="store_true", help="also list every signal")
    parser.add_argument("vcd", type=Path)
    arguments = parser.parse_args()
    start_ns, end_ns = window(arguments.log)

    # Header
    scale   = 1.0
    scopes  = []
    watched = {}
    names   = {}
    widths  = {}
    with arguments.vcd.open() as vcd:
        header = []
        for line in vcd:
            header.append(line)
            if "$enddefinitions" in line:
                break
        tokens = " ".join(header).split()
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "$timescale":
                end = tokens.index("$end", position)
                scale = timescale_ps(" ".join(tokens[position + 1:end]))
                position = end
            elif token == "$scope":
                scopes.append(tokens[position + 2])
                position += 3
            elif token == "$upscope":
                scopes.pop()
                position += 1
            elif token == "$var":
                end = tokens.index("$end", position)
                width, code, name = int(tokens[position + 2]), tokens[position + 3], "".join(tokens[position + 4:end])
                full  = ".".join(scopes + [name])
                group = group_of(full)
                if group is not None:
                    watched.setdefault(code, set()).add(group)
                    names.setdefault(code, []).append(full)
                    widths[code] = width
                position = end
            position += 1

        # Value changes
        start = start_ns * 1000 / scale
        end   = end_ns * 1000 / scale
        now   = 0
        value = {}
        count = dict.fromkeys(watched, 0)
        for line in vcd:
            head = line[:1]
            if head == "#":
                now = int(line[1:])
                if now >= end:
                    break
                continue
            if head in "bB":
                text, code = line[1:].split()
            elif head in "01xXzZ":
                text, code = head, line[1:].strip()
            else:
                continue
            if code not in watched:
                continue
            text = text.lower()
            if start <= now and code in value:
                count[code] += toggles(value[code], text)
            value[code] = text

    cycles = (end_ns - start_ns) / PERIOD_NS
    print(f"window {start_ns} to {end_ns} ns, {cycles:.0f} cycles")
    print(f"{'group':40s} {'bits':>6s} {'toggles':>10s} {'per bit and cycle':>18s}")
    for index, (label, _) in enumerate(GROUPS):
        codes = [code for code in watched if index in watched[code]]
        bits  = sum(widths[code] * len(names[code]) for code in codes)
        total = sum(count[code] * len(names[code]) for code in codes)
        rate  = total / bits / cycles if bits else 0.0
        print(f"{label:40s} {bits:6d} {total:10d} {rate:18.4f}")
        if not codes:
            print(f"  no signal found for {label}")
    if arguments.signals:
        for code in sorted(watched, key=lambda code: names[code][0]):
            for name in names[code]:
                print(f"  {name:70s} {widths[code]:4d} {count[code]:9d}")
    return 0 if all(any(index in groups for groups in watched.values()) for index in range(len(GROUPS))) else 1


if __name__ == "__main__":
    sys.exit(main())
