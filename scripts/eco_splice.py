#!/usr/bin/env python3
# =============================================================================
# eco_splice.py    Routed ECO nets spliced into the patched DEF
# =============================================================================
"""Copies the wiring of the ECO's nets from the router's scratch DEF into
the patched DEF, with any via definitions that the wiring uses and the
patched DEF lacks. Every other line of the patched DEF is kept as it is. A
net left with its driver alone, such as a tie net whose spares are all in
use, has no wiring."""

import argparse
import re
import sys


def section(lines, name):
    start = next((index for index, line in enumerate(lines) if re.match(rf"{name}\s+\d+\s*;", line)), None)
    if start is None:
        return None, None
    end = next(index for index in range(start, len(lines)) if lines[index].startswith(f"END {name}"))
    return start, end


def statements(lines, start, end):
    """Statements of a section by name: each starts with '- NAME' and ends
    with a line that closes with ';'."""
    found = {}
    order = []
    current = None
    for index in range(start + 1, end):
        stripped = lines[index].strip()
        if stripped.startswith("- "):
            current = stripped.split()[1]
            found[current] = []
            order.append(current)
        if current is not None:
            found[current].append(lines[index])
            if stripped.endswith(";"):
                current = None
    return found, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    patched = open(arguments.patched).read().split("\n")
    routed = open(arguments.routed).read().split("\n")
    names = [line.strip() for line in open(arguments.nets) if line.strip()]

    # Nets
    start, end = section(patched, "NETS")
    patched_nets, _ = statements(patched, start, end)
    routed_start, routed_end = section(routed, "NETS")
    routed_nets, _ = statements(routed, routed_start, routed_end)
    wiring = {}
    for name in names:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in routed_nets else escaped
        if key not in routed_nets or key not in patched_nets:
            sys.exit(f"eco_splice.py: net {name} is missing from a DEF")
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", " ".join(routed_nets[key]).split("+")[0]))
        if pins > 1 and not any("ROUTED" in line for line in routed_nets[key]):
            sys.exit(f"eco_splice.py: net {name} has no wiring in {arguments.routed}")
        if any("ROUTED" in line for line in patched_nets[key]):
            sys.exit(f"eco_splice.py: net {name} still has wiring in {arguments.patched}")
        wiring[key] = routed_nets[key]

    output = []
    current = None
    for index, line in enumerate(patched):
        if start < index < end:
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1]
                if current in wiring:
                    output.extend(wiring[current])
            if current in wiring:
                if stripped.endswith(";"):
                    current = None
                continue
            if stripped.endswith(";"):
                current = None
        output.append(line)

    # Via definitions that the new wiring uses
    used = set()
    for lines in wiring.values():
        for line in lines:
            used.update(re.findall(r"\)\s+(\S+)(?=\s|$)", line))
    via_start, via_end = section(output, "VIAS")
    routed_via_start, routed_via_end = section(routed, "VIAS")
    added = []
    if routed_via_start is not None:
        known, _ = statements(output, via_start, via_end) if via_start is not None else ({}, [])
        routed_vias, order = statements(routed, routed_via_start, routed_via_end)
        added = [name for name in order if name in used and name not in known]
        if added and via_start is None:
            sys.exit("eco_splice.py: the patched DEF has no VIAS section for the new vias")
        if added:
            count = int(re.match(r"VIAS\s+(\d+)", output[via_start]).group(1))
            output[via_start] = f"VIAS {count + len(added)} ;"
            for name in reversed(added):
                output[via_end:via_end] = routed_vias[name]

    with open(arguments.out, "w") as out:
        out.write("\n".join(output))
    print(f"eco_splice.py: {len(wiring)} nets spliced, {len(added)} via definitions added")


if __name__ == "__main__":
    main()
