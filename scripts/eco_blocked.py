#!/usr/bin/env python3
# =============================================================================
# eco_blocked.py    Spares that the ECO's router could not close on
# =============================================================================
"""Prints the spare cells to leave out of the next round of the ECO stage:
those whose pins the router found no access to, and those whose pins or
output nets take part in a violation that the router left."""

import argparse
import csv
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--spares-used", required=True)
    arguments = parser.parse_args()

    blocked = set(re.findall(r"No access point for (spare_\w+)/", open(arguments.log).read()))

    drivers = {}
    with open(arguments.spares_used) as listing:
        for row in csv.DictReader(listing):
            if row["pin"] in ("X", "Y", "Q", "Q_N") and row["net"]:
                drivers[row["net"]] = row["instance"]
    try:
        report = open(arguments.drc).read()
    except OSError:
        report = ""
    for sources in re.findall(r"srcs:(.*)", report):
        blocked.update(re.findall(r"(?:inst|iterm):(spare_\w+)", sources))
        for net in re.findall(r"net:(\S+)", sources):
            if net in drivers:
                blocked.add(drivers[net])
    print("\n".join(sorted(blocked)))


if __name__ == "__main__":
    main()
