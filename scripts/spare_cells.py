#!/usr/bin/env python3
# =============================================================================
# spare_cells.py    Nearest unused spare cells to a point
# =============================================================================

import argparse
import math
import sys

from check_floorplan import TIE_CELL, cell_box, lef_pins, lef_sizes, library_files, read_def, spare_cells


def main():
    parser = argparse.ArgumentParser(
        description="Lists the unused spare cells of each type nearest a point or an instance. "
                    "Distances are in um, to the centre of each cell.")
    parser.add_argument("--def", dest="def_file", required=True, metavar="DEF", help="placed or routed DEF")
    where = parser.add_mutually_exclusive_group(required=True)
    where.add_argument("--at", nargs=2, type=float, metavar=("X", "Y"), help="point in um")
    where.add_argument("--instance", metavar="NAME", help="centre of this instance")
    parser.add_argument("--count", type=int, default=3, metavar="N", help="cells of each type (default 3)")
    parser.add_argument("--type", metavar="TYPE", help="only this cell type, such as a21o_1")
    arguments = parser.parse_args()

    files = library_files()
    sizes = lef_sizes(files)
    pins = lef_pins(files)
    design = read_def(arguments.def_file)

    if arguments.at:
        x, y = arguments.at
    else:
        item = next((item for item in design["components"] if item["name"] == arguments.instance), None)
        if item is None or item["x"] is None or item["master"] not in sizes:
            print(f"spare_cells.py: no placed instance {arguments.instance}", file=sys.stderr)
            return 1
        box = cell_box(item, sizes)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    # Unused spares by type
    wanted = "sg13g2_" + arguments.type.removeprefix("sg13g2_") if arguments.type else None
    cells, _ = spare_cells(design, sizes, pins)
    candidates = {}
    for cell in cells:
        if not cell["unused"] or cell["box"] is None or (wanted and cell["master"] != wanted):
            continue
        centre_x = (cell["box"][0] + cell["box"][2]) / 2
        centre_y = (cell["box"][1] + cell["box"][3]) / 2
        distance = math.hypot(centre_x - x, centre_y - y)
        manhattan = abs(centre_x - x) + abs(centre_y - y)
        candidates.setdefault(cell["master"], []).append((distance, manhattan, cell["name"], cell["cluster"],
                                                          centre_x, centre_y))
    unused = sum(len(entries) for entries in candidates.values())
    if not candidates:
        print(f"spare_cells.py: no unused spare {wanted or 'cells'} in {arguments.def_file}", file=sys.stderr)
        return 1

    # Table
    total = sum(1 for cell in cells if cell["master"] != TIE_CELL and cell["master"] == (wanted or cell["master"]))
    print(f"Unused spare cells nearest {x:.2f} {y:.2f} um, {unused} of {total} unused")
    print()
    print(f"{'type':<10} {'cell':<26} {'cluster':<11} {'x':>9} {'y':>9} {'distance':>9} {'manhattan':>9}")
    for master in sorted(candidates):
        for distance, manhattan, name, cluster, centre_x, centre_y in sorted(candidates[master])[:arguments.count]:
            print(f"{master[7:]:<10} {name:<26} {cluster:<11} {centre_x:9.2f} {centre_y:9.2f} "
                  f"{distance:9.1f} {manhattan:9.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
