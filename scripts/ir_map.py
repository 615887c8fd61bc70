#!/usr/bin/env python3
"""Drop map and worst regions of one rail from the solver's voltage map"""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

# Digits and the few letters of the scale, five rows of three pixels
FONT = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "m": "000111111101101", "V": "101101101101010", "%": "101001010100101", "-": "000000111000000",
}
BACKGROUND = (40, 40, 40)
TEXT = (230, 230, 230)


def colour(fraction):
    """Blue through green and yellow to red"""
    stops = [(0.0, (30, 60, 200)), (0.35, (30, 190, 90)), (0.65, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\0" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_text(pixels, x, y, text, size):
    for char in text:
        glyph = FONT[char]
        for row in range(5):
            for column in range(3):
                if glyph[3 * row + column] == "1":
                    for dy in range(size):
                        for dx in range(size):
                            pixels[y + row * size + dy][x + column * size + dx] = TEXT
        x += 4 * size


def read_die(path):
    """Width and height of the die in um, from the head of a DEF file"""
    units = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"] and units:
                x0, y0, x1, y1 = (int(words[i]) for i in (2, 3, 6, 7))
                return (x1 - x0) / units, (y1 - y0) / units
            elif words[:1] in (["COMPONENTS"], ["PINS"]):
                break
    sys.exit(f"{path}: no units or die area")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="voltage map of the solver (CSV)")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, required=True, help="supply voltage")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the level, for its die")
    parser.add_argument("--region", type=float, required=True, help="side of a grid region in um")
    parser.add_argument("--worst", type=int, default=5, help="regions in the table")
    parser.add_argument("--png", required=True)
    parser.add_argument("--table", required=True, help="table of the worst regions, appended to")
    parser.add_argument("--title", required=True, help="name of the map in the table")
    args = parser.parse_args()

    # Read the drop at every node
    nodes = []
    with open(args.voltages, newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header is None or [name.strip() for name in header[:6]] != \
                ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"{args.voltages}: not a voltage map of the solver")
        for number, row in enumerate(reader, 2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                sys.exit(f"{args.voltages}: line {number} is not read")
            drop = volts if args.net == "VSS" else args.supply - volts
            nodes.append((x, y, drop, row[0]))
    if not nodes:
        sys.exit(f"{args.voltages}: no nodes")
    worst_drop = max(node[2] for node in nodes)
    if worst_drop <= 0:
        sys.exit(f"{args.voltages}: no drop on any node")
    print(f"{args.title}: {len(nodes)} nodes, worst drop {worst_drop * 1e3:.2f} mV")

    # Find the worst node of each grid region
    width, height = read_die(args.def_file)
    columns = max(1, int(-(-width // args.region)))
    rows = max(1, int(-(-height // args.region)))
    regions = {}
    for x, y, drop, inst in nodes:
        key = (min(int(x // args.region), columns - 1), min(int(y // args.region), rows - 1))
        count, worst, worst_inst = regions.get(key, (0, -1.0, ""))
        regions[key] = (count + 1, max(worst, drop), inst if drop > worst else worst_inst)
    ranked = sorted(regions.items(), key=lambda item: -item[1][1])[:args.worst]
    with open(args.table, "a") as table:
        table.write(f"\n{args.title}: worst drop {worst_drop * 1e3:.2f} mV, "
                    f"{100 * worst_drop / args.supply:.3f}% of {args.supply:.2f} V, "
                    f"{len(nodes)} nodes in {len(regions)} of {columns} x {rows} regions of {args.region:g} um\n")
        table.write(f"{'rank':>4}  {'x from':>8} {'x to':>8} {'y from':>8} {'y to':>8}  {'drop mV':>8} "
                    f"{'% supply':>8} {'nodes':>6}  worst node\n")
        for rank, ((column, row), (count, drop, inst)) in enumerate(ranked, 1):
            x0, y0 = column * args.region, row * args.region
            table.write(f"{rank:>4}  {x0:8.1f} {min(x0 + args.region, width):8.1f} {y0:8.1f} "
                        f"{min(y0 + args.region, height):8.1f}  {drop * 1e3:8.3f} {100 * drop / args.supply:8.3f} "
                        f"{count:>6}  {inst}\n")

    # Draw the worst drop in each tenth of a region, north up, with a scale below
    scale = max(1, round(900 / max(width, height)))
    cell = args.region / 10
    map_width = int(width * scale) + 1
    map_height = int(height * scale) + 1
    margin = 8
    text_size = 3
    bar = 16
    image_width = map_width + 2 * margin
    image_height = map_height + 3 * margin + bar + 5 * text_size + margin
    pixels = [[BACKGROUND] * image_width for _ in range(image_height)]
    worst_at = {}
    for x, y, drop, _ in nodes:
        key = (int(x // cell), int(y // cell))
        if drop > worst_at.get(key, -1.0):
            worst_at[key] = drop
    for (column, row), drop in worst_at.items():
        shade = colour(drop / worst_drop)
        for py in range(int(row * cell * scale), min(map_height, int((row + 1) * cell * scale))):
            line = pixels[margin + map_height - 1 - py]
            for px in range(int(column * cell * scale), min(map_width, int((column + 1) * cell * scale))):
                line[margin + px] = shade
    bar_top = margin + map_height + margin
    for px in range(map_width):
        shade = colour(px / max(1, map_width - 1))
        for py in range(bar_top, bar_top + bar):
            pixels[py][margin + px] = shade
    text_top = bar_top + bar + margin // 2
    draw_text(pixels, margin, text_top, "0 mV", text_size)
    label = f"{worst_drop * 1e3:.2f} mV {100 * worst_drop / args.supply:.3f}%"
    draw_text(pixels, margin + map_width - 4 * text_size * len(label), text_top, label, text_size)
    write_png(args.png, pixels)
    print(f"{args.title}: map in {args.png}, worst regions in {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
