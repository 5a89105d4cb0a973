#!/usr/bin/env python3
# =============================================================================
# ir_map.py    IR drop map of one supply net as a picture
# =============================================================================
"""Draws the static drop at every supply pin that sign-off's IR check wrote
(ir/NET.voltage.csv) as a map of the die, with the supply taps and the worst
point marked and a colour scale in mV underneath, and prints the worst point."""

import argparse
import csv
import struct
import sys
import zlib

PIXEL_UM = 5.0
MARK = (255, 255, 255)
TAP = (0, 0, 0)
TEXT = (255, 255, 255)

# Digits of the colour scale, 5 x 7 dots
GLYPHS = {
    "0": (" ### ", "#   #", "#  ##", "# # #", "##  #", "#   #", " ### "),
    "1": ("  #  ", " ##  ", "  #  ", "  #  ", "  #  ", "  #  ", " ### "),
    "2": (" ### ", "#   #", "    #", "   # ", "  #  ", " #   ", "#####"),
    "3": ("#####", "   # ", "  #  ", "   # ", "    #", "#   #", " ### "),
    "4": ("   # ", "  ## ", " # # ", "#  # ", "#####", "   # ", "   # "),
    "5": ("#####", "#    ", "#### ", "    #", "    #", "#   #", " ### "),
    "6": ("  ## ", " #   ", "#    ", "#### ", "#   #", "#   #", " ### "),
    "7": ("#####", "    #", "   # ", "  #  ", " #   ", " #   ", " #   "),
    "8": (" ### ", "#   #", "#   #", " ### ", "#   #", "#   #", " ### "),
    "9": (" ### ", "#   #", "#   #", " ####", "    #", "   # ", " ##  "),
    ".": ("     ", "     ", "     ", "     ", "     ", " ##  ", " ##  "),
    "m": ("     ", "     ", "## # ", "# # #", "# # #", "#   #", "#   #"),
    "V": ("#   #", "#   #", "#   #", "#   #", "#   #", " # # ", "  #  "),
}
FONT_SCALE = 2
ADVANCE = 6 * FONT_SCALE
TEXT_HEIGHT = 7 * FONT_SCALE

# Colour scale under the map
BAR_LEFT = 20
BAR_RIGHT = 70
BAR_GAP = 10
BAR_HEIGHT = 14
TICK_LENGTH = 4
BAND_HEIGHT = BAR_GAP + BAR_HEIGHT + TICK_LENGTH + 2 + TEXT_HEIGHT + 8


def colour(fraction):
    """Blue through green and yellow to red."""
    stops = [(0.0, (20, 40, 160)), (0.35, (20, 170, 120)), (0.65, (230, 210, 40)), (1.0, (200, 20, 20))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def draw_text(pixels, width, left, top, text):
    for index, char in enumerate(text):
        for row, line in enumerate(GLYPHS[char]):
            for column, dot in enumerate(line):
                if dot != "#":
                    continue
                for dy in range(FONT_SCALE):
                    for dx in range(FONT_SCALE):
                        x = left + index * ADVANCE + column * FONT_SCALE + dx
                        y = top + row * FONT_SCALE + dy
                        if 0 <= x < width and 0 <= y < len(pixels) // width:
                            pixels[y * width + x] = TEXT


def tick_step(top_mv):
    """Smallest round step that gives at most six ticks."""
    for step in (0.5, 1, 2, 5, 10, 20, 50, 100):
        if top_mv / step <= 6:
            return step
    return 200


def colour_scale(width, top_mv):
    """Band of pixels with the colour bar and its ticks in mV."""
    band = [(0, 0, 0)] * (width * BAND_HEIGHT)
    bar_width = width - BAR_LEFT - BAR_RIGHT
    for column in range(bar_width):
        rgb = colour(column / (bar_width - 1))
        for row in range(BAR_GAP, BAR_GAP + BAR_HEIGHT):
            band[row * width + BAR_LEFT + column] = rgb

    # Round ticks, then the top of the scale. A round tick too close to
    # the top is left out, so that the labels do not overlap.
    top_label = f"{top_mv:.1f}"
    step = tick_step(top_mv)
    ticks = []
    value = 0.0
    while value < top_mv:
        ticks.append((value, f"{value:g}"))
        value += step
    top_column = BAR_LEFT + bar_width - 1
    ticks = [(v, label) for v, label in ticks
             if top_column - (BAR_LEFT + v / top_mv * (bar_width - 1))
             > ADVANCE * (len(label) + len(top_label)) / 2 + ADVANCE]
    ticks.append((top_mv, top_label))

    tick_top = BAR_GAP + BAR_HEIGHT
    text_top = tick_top + TICK_LENGTH + 2
    for value, label in ticks:
        column = BAR_LEFT + round(value / top_mv * (bar_width - 1))
        for row in range(tick_top, tick_top + TICK_LENGTH):
            band[row * width + column] = TEXT
        draw_text(band, width, column - (len(label) * ADVANCE - FONT_SCALE) // 2, text_top, label)
    draw_text(band, width, top_column + ADVANCE, BAR_GAP, "mV")
    return band


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(v for rgb in pixels[y * width:(y + 1) * width] for v in rgb)
                    for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltage", required=True, help="ir/NET.voltage.csv of a sign-off run")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=1.2, help="supply in volts")
    parser.add_argument("--die", required=True, help="die width and height in um, as W,H")
    parser.add_argument("--tap", action="append", default=[], help="tap point in um, as X,Y")
    parser.add_argument("--scale-mv", type=float, help="drop at the top of the colour scale")
    parser.add_argument("--out", required=True, help="PNG file")
    args = parser.parse_args()

    die_width, die_height = (float(v) for v in args.die.split(","))
    width = int(die_width / PIXEL_UM) + 1
    height = int(die_height / PIXEL_UM) + 1

    # Worst drop in each pixel
    drops = {}
    worst = None
    with open(args.voltage, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop_mv = 1000.0 * (args.supply - volts if args.net == "VDD" else volts)
            x = float(row["X location"])
            y = float(row["Y location"])
            key = (int(x / PIXEL_UM), int(y / PIXEL_UM))
            drops[key] = max(drops.get(key, drop_mv), drop_mv)
            if worst is None or drop_mv > worst[0]:
                worst = (drop_mv, x, y, row["Instance"])
    if worst is None:
        sys.exit(f"no supply pin in {args.voltage}")

    top_mv = args.scale_mv or worst[0]
    pixels = [(0, 0, 0)] * (width * height)
    for (column, row), drop_mv in drops.items():
        if 0 <= column < width and 0 <= row < height:
            pixels[(height - 1 - row) * width + column] = colour(drop_mv / top_mv)

    # Taps as black squares and the worst point as a white cross
    def mark(x_um, y_um, rgb, reach, cross):
        column, row = int(x_um / PIXEL_UM), height - 1 - int(y_um / PIXEL_UM)
        for dx in range(-reach, reach + 1):
            for dy in range(-reach, reach + 1):
                if cross and dx != dy and dx != -dy:
                    continue
                if 0 <= column + dx < width and 0 <= row + dy < height:
                    pixels[(row + dy) * width + column + dx] = rgb

    for tap in args.tap:
        x_um, y_um = (float(v) for v in tap.split(","))
        mark(x_um, y_um, TAP, 3, False)
    mark(worst[1], worst[2], MARK, 6, True)

    pixels += colour_scale(width, top_mv)
    write_png(args.out, pixels, width, height + BAND_HEIGHT)
    print(f"{args.net}: worst {worst[0]:.1f} mV ({100 * worst[0] / 1000 / args.supply:.2f}%) "
          f"at {worst[3]} ({worst[1]:.1f}, {worst[2]:.1f}); colour scale 0 to {top_mv:.1f} mV")


if __name__ == "__main__":
    main()
