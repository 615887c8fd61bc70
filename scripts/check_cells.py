#!/usr/bin/env python3
"""Cell mix, hold buffers, utilization and channels of a level's layout"""

import argparse
import re
import sys

from def_reader import ReadError, Design, box, read_lef

SLVT_LIMIT = 32.0
HOLD_LIMIT = 7.0
CHANNEL_LIMIT = 10.0
TILES = 8
UTILIZATION = 62.0

# The outline is sized for 62% from the synthesized netlist, with every flop
# at its scan size. Placement repair, the clock tree and hold repair then add
# cells inside the fixed outline, and the outline is snapped to the site and
# row grid, so the share drifts by about a point by the final stage. Two
# points leave room for that drift and still catch an outline sized for
# another target.
UTILIZATION_TOLERANCE = 2.0

# Hold repair names each buffer it inserts holdN, and the top's ECO names
# the delay cells that it fits for hold eco_hold_N
HOLD_NAME = re.compile(r"(hold|eco_hold_)\d+$")


def kind_of(master, macro):
    cls = macro["class"]
    if cls.startswith("BLOCK"):
        return "macro"
    if cls.startswith("CORE WELLTAP") or cls.startswith("ENDCAP"):
        return "tap"
    if cls.startswith("CORE SPACER") or re.match(r"(FILLER|DECAP)", master):
        return "fill"
    if cls.startswith("CORE"):
        return "cell"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="layout of the level at any stage")
    parser.add_argument("lefs", nargs="+", help="technology, cell and macro LEF files")
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--tile-master", default="scu_tile", help="master of the top's tile instances")
    args = parser.parse_args()

    faults = []

    def check(ok, message):
        print(("  PASS  " if ok else "  FAIL  ") + message)
        if not ok:
            faults.append(message)

    # Read the layout
    print(f"Reading {args.def_file}")
    try:
        lef, sites = read_lef(args.lefs)
        design = Design(args.def_file)
    except ReadError as error:
        check(False, f"inputs can be read: {error}")
        print("Cell check failed")
        return 1
    print(f"Design {design.name}, {len(design.components)} components")

    # Sort the components
    print("Components")
    unknown = sorted({master for master, _ in design.components.values() if master not in lef})
    check(not unknown, "every master has a LEF abstract" + (f" ({len(unknown)} lack one, such as {unknown[:3]})" if unknown else ""))
    unplaced = [name for name, (_, location) in design.components.items() if location is None]
    check(not unplaced, "every component is placed" + (f" ({len(unplaced)} are not, such as {unplaced[:3]})" if unplaced else ""))
    groups = {"cell": [], "tap": [], "fill": [], "macro": [], "other": []}
    for name, (master, _) in design.components.items():
        if master in lef:
            groups[kind_of(master, lef[master])].append(name)
    other = groups["other"]
    check(not other, "every component is a cell, tap, fill or macro" + (f" ({len(other)} are not, such as {other[:3]})" if other else ""))

    def area(names):
        total = 0.0
        for name in names:
            width, height = lef[design.components[name][0]]["size"]
            total += width * height
        return total

    cells = groups["cell"]
    cell_area = area(cells)
    print(f"  {len(cells)} standard cells of {cell_area:.1f} um2, {len(groups['tap'])} taps, "
          f"{len(groups['fill'])} fill and decap, {len(groups['macro'])} macros")
    check(len(cells) > 0, "the level holds standard cells")
    if not cells:
        print("Cell check failed")
        return 1

    # Count the SLVT share
    print("Threshold flavours")
    slvt = [name for name in cells if design.components[name][0].endswith("_SL")]
    share = 100.0 * len(slvt) / len(cells)
    check(share <= SLVT_LIMIT, f"SLVT cells {len(slvt)} of {len(cells)}, {share:.1f}% (at most {SLVT_LIMIT:.0f}%)")

    # Add up the hold buffers
    print("Hold buffers")
    hold = [name for name in cells if HOLD_NAME.match(name)]
    delay = [name for name in hold if name.startswith("eco_hold_")]
    hold_area = area(hold)
    share = 100.0 * hold_area / cell_area
    check(share < HOLD_LIMIT, f"{len(hold)} hold buffers ({len(delay)} of them ECO delay cells) of {hold_area:.1f} um2, "
          f"{share:.2f}% of cell area (under {HOLD_LIMIT:.0f}%)")

    if args.level == "tile":
        # Fill the core
        print("Utilization")
        x0, y0, x1, y1 = design.core(sites)
        core_area = (x1 - x0) * (y1 - y0)
        used = cell_area + area(groups["tap"]) + area(groups["macro"])
        utilization = 100.0 * used / core_area
        print(f"  core {x1 - x0:.3f} x {y1 - y0:.3f} um, {core_area:.1f} um2; cells, taps and macros {used:.1f} um2")
        check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
              f"utilization {utilization:.1f}% (target {UTILIZATION:.0f}% within {UTILIZATION_TOLERANCE:.0f} points)")
    else:
        # Measure the channels between tiles
        print("Channels between tiles")
        tiles = sorted(name for name, (master, location) in design.components.items()
                       if master == args.tile_master and location is not None)
        check(len(tiles) == TILES, f"{len(tiles)} placed {args.tile_master} instances ({TILES} expected)")
        outlines = {name: box(design, lef, name) for name in tiles if design.components[name][0] in lef}

        # Tiles whose heights overlap stand in one row
        rows = []
        for name in sorted(outlines, key=lambda n: outlines[n][1]):
            for row in rows:
                if outlines[name][1] < max(outlines[other][3] for other in row):
                    row.append(name)
                    break
            else:
                rows.append([name])
        print(f"  {len(rows)} rows of tiles")

        for row in rows:
            row.sort(key=lambda n: outlines[n][0])
            for west, east in zip(row, row[1:]):
                gap = outlines[east][0] - outlines[west][2]
                check(0.0 <= gap <= CHANNEL_LIMIT,
                      f"channel {west} | {east}: {gap:.2f} um (at most {CHANNEL_LIMIT:.0f} um)")

        # A gap between rows that holds cells is the spine, not a plain channel
        for south, north in zip(rows, rows[1:]):
            low = max(outlines[n][3] for n in south)
            high = min(outlines[n][1] for n in north)
            west = min(outlines[n][0] for n in south + north)
            east = max(outlines[n][2] for n in south + north)
            inside = 0
            for name in cells:
                location = design.components[name][1]
                if location and west <= location[0] < east and low <= location[1] < high:
                    inside += 1
            if inside:
                print(f"  note  {high - low:.2f} um between rows holds {inside} cells, the spine")
            else:
                check(high - low <= CHANNEL_LIMIT,
                      f"plain channel between rows: {high - low:.2f} um (at most {CHANNEL_LIMIT:.0f} um)")

    if faults:
        print(f"Cell check failed: {len(faults)} fault(s)")
        return 1
    print("Cell check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
