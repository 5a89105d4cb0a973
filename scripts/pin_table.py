#!/usr/bin/env python3
# =============================================================================
# pin_table.py    Signal pin table from a routed DEF
# =============================================================================
"""Writes the layer, centre and size of every signal pin of a DEF as the
table that flow/pins.tcl places the pins from."""

import argparse
import re
import sys


def pins(text):
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    found = []
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name or re.search(r"USE (POWER|GROUND)", entry):
            continue
        shapes = re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or not place or place.group(4) != "N":
            sys.exit(f"pin {name.group(1)}: one shape in orientation N expected")
        layer, left, bottom, right, top = shapes[0]
        x, y = int(place.group(2)), int(place.group(3))
        found.append((name.group(1).replace("\\", ""), layer,
                      (x + (int(left) + int(right)) / 2) / units, (y + (int(bottom) + int(top)) / 2) / units,
                      (int(right) - int(left)) / units, (int(top) - int(bottom)) / units))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--source", required=True, help="what the DEF is, for the table's header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        table = pins(handle.read())
    with open(args.out, "w") as out:
        out.write(f"# Signal pins of {args.source}, written by scripts/pin_table.py\n")
        out.write("# port layer x y width height (um, centre of the pin)\n")
        for row in sorted(table):
            out.write("{} {} {:.3f} {:.3f} {:.3f} {:.3f}\n".format(*row))
    print(f"{len(table)} signal pins written to {args.out}")


if __name__ == "__main__":
    main()
