#!/usr/bin/env python3
# =============================================================================
# check_route.py    Route result check for continuous integration
# =============================================================================

import argparse
import re
import sys

# Keys of signoff/pending that this check answers to
KEYS = {
    "route_unconstrained": "unconstrained endpoints",
    "route_unmatched": "constraints that match nothing",
    "route_macros": "illegal macros",
    "route_supply": "unconnected supplies",
    "route_unrouted": "unrouted nets",
    "route_drc": "router DRC violations",
    "route_setup": "negative setup slack",
    "route_hold": "negative hold slack",
}

FACT_MARKS = ["constraints_begin", "constraints_end", "macros", "supply_pins",
              "routed_nets", "unconstrained_end", "end"]


def read_pending(path):
    pending = {}
    try:
        with open(path) as rows:
            for line in rows:
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                key, _, reason = line.partition(" ")
                pending[key] = reason.strip()
    except FileNotFoundError:
        pass
    return pending


def read_facts(path, faults):
    with open(path) as log:
        lines = log.read().splitlines()

    marks = {}
    for number, line in enumerate(lines):
        match = re.match(r"FACT (\w+)", line)
        if match:
            marks.setdefault(match.group(1), number)
    missing = [mark for mark in FACT_MARKS if mark not in marks]
    if missing:
        sys.exit("error: %s is incomplete, no %s; the session did not finish" % (path, ", ".join(missing)))

    # Constraints that warn while they are read
    for line in lines[marks["constraints_begin"] + 1:marks["constraints_end"]]:
        if re.search(r"\b(WARNING|ERROR)\b|^Warning|^Error", line):
            faults["route_unmatched"].append(line.strip())

    for line in lines:
        match = re.match(r"FAULT (macro|supply|unrouted) (.*)", line)
        if match:
            key = {"macro": "route_macros", "supply": "route_supply", "unrouted": "route_unrouted"}[match.group(1)]
            faults[key].append(match.group(2))

    # Unconstrained endpoints, which the timer reports only when there are some
    for line in lines[marks["routed_nets"] + 1:marks["unconstrained_end"]]:
        match = re.search(r"There (?:are|is) (\d+) unconstrained endpoint", line)
        if match:
            faults["route_unconstrained"].append("%s unconstrained endpoints" % match.group(1))
        elif re.search(r"\b(WARNING|ERROR)\b|^Warning|^Error", line):
            faults["route_unconstrained"].append(line.strip())

    # Worst slack of each corner
    slacks = {}
    corner = None
    for line in lines[marks["unconstrained_end"] + 1:marks["end"]]:
        match = re.match(r"FACT slack_corner (\w+)", line)
        if match:
            corner = match.group(1)
            continue
        match = re.match(r"worst slack (max|min) (\S+)", line.strip())
        if match and corner:
            try:
                value = float(match.group(2))
            except ValueError:
                sys.exit("error: unreadable slack line: %s" % line)
            slacks[(corner, match.group(1))] = value
    corners = sorted({corner for corner, _ in slacks})
    if not corners or any((corner, kind) not in slacks for corner in corners for kind in ("max", "min")):
        sys.exit("error: %s holds no setup and hold slack for each corner" % path)
    for (corner, kind), value in sorted(slacks.items()):
        print("%-13s %-5s worst slack %8.3f ns" % (corner, "setup" if kind == "max" else "hold", value))
        if value < 0:
            key = "route_setup" if kind == "max" else "route_hold"
            faults[key].append("%s corner %.3f ns" % (corner, value))

    print("macros %s, supply pins %s, routed nets %s" % tuple(
        lines[marks[mark]].split()[2] for mark in ("macros", "supply_pins", "routed_nets")))


def read_drc(path, faults):
    try:
        with open(path) as report:
            text = report.read()
    except FileNotFoundError:
        sys.exit("error: no router DRC report %s" % path)
    markers = re.findall(r"^violation type: (.*)$", text, re.MULTILINE)
    if text.strip() and not markers:
        sys.exit("error: %s has text but no violation lines" % path)
    if markers:
        kinds = {}
        for marker in markers:
            kinds[marker] = kinds.get(marker, 0) + 1
        faults["route_drc"].append("%d violations (%s)" % (
            len(markers), ", ".join("%s %d" % item for item in sorted(kinds.items()))))
    print("router DRC violations %d" % len(markers))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--facts", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    faults = {key: [] for key in KEYS}
    read_facts(args.facts, faults)
    read_drc(args.drc, faults)
    pending = read_pending(args.pending)

    # Verdict
    failed = False
    for key, text in KEYS.items():
        items = faults[key]
        if not items:
            if key in pending:
                print("FAIL %s: listed in %s, but nothing fails; remove the row" % (key, args.pending))
                failed = True
            continue
        state = "PENDING" if key in pending else "FAIL"
        failed |= state == "FAIL"
        print("%s %s: %s" % (state, key, text))
        for item in items[:10]:
            print("    %s" % item)
        if len(items) > 10:
            print("    and %d more" % (len(items) - 10))

    print("ROUTE CHECK %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
