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
    where.add_argument("--requests", metavar="FILE",
                       help="lines of 'gate type x y [general|control]': each gate in turn takes the nearest "
                            "unused spare of its type, of that cluster kind where one is given, and the choices "
                            "are written as tab-separated lines")
    parser.add_argument("--count", type=int, default=3, metavar="N", help="cells of each type (default 3)")
    parser.add_argument("--type", metavar="TYPE", help="only this cell type, such as a21o_1")
    parser.add_argument("--exclude", metavar="FILE", help="spare cells to leave out, one name a line")
    arguments = parser.parse_args()

    files = library_files()
    sizes = lef_sizes(files)
    pins = lef_pins(files)
    design = read_def(arguments.def_file)

    if arguments.requests:
        excluded = set(open(arguments.exclude).read().split()) if arguments.exclude else set()
        cells = [cell for cell in spare_cells(design, sizes, pins)[0] if cell["name"] not in excluded]
        return assign(arguments.requests, cells)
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


def centre(cell):
    return (cell["box"][0] + cell["box"][2]) / 2, (cell["box"][1] + cell["box"][3]) / 2


def assign(path, cells):
    free = [cell for cell in cells if cell["unused"] and cell["box"] is not None]
    for line in open(path):
        if not line.strip():
            continue
        gate, cell_type, x, y = line.split()[:4]
        kind = line.split()[4] if len(line.split()) > 4 else None
        master = "sg13g2_" + cell_type.removeprefix("sg13g2_")
        choices = [cell for cell in free if cell["master"] == master and kind in (None, cell["kind"])]
        if not choices:
            print(f"spare_cells.py: no unused spare {master} left for {gate}", file=sys.stderr)
            return 1
        best = min(choices, key=lambda cell: (math.hypot(centre(cell)[0] - float(x), centre(cell)[1] - float(y)),
                                              cell["name"]))
        free.remove(best)
        centre_x, centre_y = centre(best)
        distance = math.hypot(centre_x - float(x), centre_y - float(y))
        print(f"{gate}\t{best['name']}\t{best['cluster']}\t{centre_x:.2f}\t{centre_y:.2f}\t{distance:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
