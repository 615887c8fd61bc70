#!/usr/bin/env python3
"""Floorplan and scan check of a placed tile"""

import argparse
import re
import sys
from pathlib import Path

SRAM = "fakeram_256x128"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TOP_LAYER = "M6"
UTILIZATION_TOLERANCE = 3.0
CHAIN_BALANCE = 0.05
MACRO_ROW_GRID = 2.16
SIDES = ("south", "north", "west", "east")


def read_settings(folder):
    settings = {}
    for path in sorted(Path(folder).glob("*.mk")):
        for line in path.read_text().splitlines():
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef(paths):
    """Size and pin directions of every LEF macro"""
    macros = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "outputs": set(), "block": False}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                macros[name]["block"] = True
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                macros[name]["outputs"].add(pin)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_def(path):
    """Die, rows, components, pins and nets of a DEF file"""
    text = Path(path).read_text()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "inputs": set()}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in row.groups())
        design["rows"].append((x, y, x + count * step))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name] = (master, int(x), int(y), orient)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                design["components"][match.group(1)] = (match.group(2), None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        if "+ DIRECTION INPUT" in entry:
            design["inputs"].add(name.group(1))
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if layer and place:
            x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
            px, py = int(place.group(1)), int(place.group(2))
            design["pins"][name.group(1)] = (layer.group(1), px + min(x0, x1), py + min(y0, y1), px + max(x0, x1), py + max(y0, y1))
        else:
            design["pins"][name.group(1)] = None

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            design["nets"][name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
    return design


def read_pin_file(path):
    """Side, layer, order and offset of every pin of a level's pin file"""
    pins = {}
    header = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header != ["pin", "side", "layer", "order", "offset"]:
                raise SystemExit(f"{path}: the header row is not pin, side, layer, order, offset")
            continue
        if len(fields) != 5 or fields[1] not in SIDES or not fields[3].isdigit() or fields[0] in pins:
            raise SystemExit(f"{path}: line {number} is not read: {line}")
        try:
            offset = float(fields[4])
        except ValueError:
            raise SystemExit(f"{path}: line {number} is not read: {line}")
        pins[fields[0]] = (fields[1], fields[2], int(fields[3]), offset)
    return pins


def pin_side(shape, die):
    """Edge that a pin's shape touches, and twice its centre along that edge"""
    _, x0, y0, x1, y1 = shape
    if y0 == die[1]:
        return "south", x0 + x1
    if y1 == die[3]:
        return "north", x0 + x1
    if x0 == die[0]:
        return "west", y0 + y1
    if x1 == die[2]:
        return "east", y0 + y1
    return None, None


def check_pin_file(check, design, pin_file):
    """The placed pins against the pin file, to the database unit"""
    unit = design["units"]
    listed = read_pin_file(pin_file)
    placed = {name: shape for name, shape in design["pins"].items() if shape}
    missing = sorted(set(listed) - set(placed))
    extra = sorted(set(placed) - set(listed))
    if missing or extra:
        check(False, f"{len(missing)} pins of {pin_file} are not placed (such as {missing[:3]}), "
                     f"and {len(extra)} placed pins are not listed (such as {extra[:3]})")
    else:
        check(True, f"the {len(placed)} placed pins are those of {pin_file}")
    moved = []
    for name in sorted(set(listed) & set(placed)):
        side, layer, _, offset = listed[name]
        shape = placed[name]
        placed_side, double = pin_side(shape, design["die"])
        if (placed_side, shape[0], double) != (side, layer, round(2 * offset * unit)):
            where = f"{placed_side} {shape[0]} {double / 2 / unit:.3f}" if placed_side else f"{shape[0]} off every edge"
            moved.append(f"{name} at {where}, listed {side} {layer} {offset:.3f}")
    check(not moved, f"every pin stands exactly where {pin_file} puts it" +
          (f" ({len(moved)} do not, such as {'; '.join(moved[:3])})" if moved else ""))
    for side in SIDES:
        along = sorted((pin for pin in listed.values() if pin[0] == side), key=lambda pin: pin[2])
        step = 1 if side in ("south", "north") else -1
        ordered = [pin[2] for pin in along] == list(range(1, len(along) + 1)) and \
            all(step * (b[3] - a[3]) > 0 for a, b in zip(along, along[1:]))
        if along:
            check(ordered, f"the {len(along)} pins of the {side} side are numbered in order along it")


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed tile DEF")
    parser.add_argument("settings", help="folder of the tile's flow settings (*.mk)")
    parser.add_argument("lefs", nargs="*", help="technology, cell and macro LEF files")
    parser.add_argument("--pins", help="pin file of the level (default: pins.tsv in the settings folder)")
    parser.add_argument("--pins-only", action="store_true", help="check the pins alone, as for the top")
    args = parser.parse_args()
    pin_file = args.pins or str(Path(args.settings) / "pins.tsv")

    faults = []

    def check(ok, message):
        print(("  pass  " if ok else "  FAIL  ") + message)
        if not ok:
            faults.append(message)

    print(f"Reading {args.def_file}")
    if args.pins_only:
        design = read_def(args.def_file)
        print("Pins")
        check_pin_file(check, design, pin_file)
        return report(faults)
    if not args.lefs:
        parser.error("the whole check needs the LEF files")
    settings = read_settings(args.settings)
    lef = read_lef(args.lefs)
    design = read_def(args.def_file)
    unit = design["units"]
    die = design["die"]
    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * unit)
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * unit)

    print("Routing layers")
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    check(low in LAYERS and high in LAYERS and LAYERS.index(low) <= LAYERS.index(high) <= LAYERS.index(TOP_LAYER),
          f"signal layers {low} to {high} lie within M1 to {TOP_LAYER}")

    print("Macros")
    macros = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master == SRAM:
            match = re.search(r"g_buffer\\?\[(\d)\\?\]\.g_macro\\?\[(\d)\\?\]", name)
            check(match is not None, f"{name} is a page buffer macro")
            if match:
                width, height = (round(v * unit) for v in lef[SRAM]["size"])
                macros[(int(match.group(1)), int(match.group(2)))] = (name, x, y, orient, (x, y, x + width, y + height))
    check(len(macros) == 8 and all((b, j) in macros for b in (0, 1) for j in range(4)),
          f"eight macros, two buffers of four ({len(macros)} found)")
    if len(macros) == 8:
        bottoms = {m[2] for m in macros.values()}
        check(len(bottoms) == 1, "all macros stand in one row")
        top = max(m[4][3] for m in macros.values())
        check(die[3] - top < MACRO_ROW_GRID * unit, f"the row lies along the north edge ({(die[3] - top) / unit:.2f} um below it)")
        check(all(m[3] == "FN" for (b, _), m in macros.items() if b == 0), "buffer 0 macros are mirrored, pins facing east")
        check(all(m[3] == "N" for (b, _), m in macros.items() if b == 1), "buffer 1 macros face west")
        lefts = [macros[(b, j)][1] for j in range(4) for b in (0, 1)]
        check(lefts == sorted(lefts), "pairs stand west to east, buffer 0 west of buffer 1 in each pair")
        channels = [(macros[(1, j)][4][0] - macros[(0, j)][4][2]) / unit for j in range(4)]
        check(all(c > 2 * halo_x / unit for c in channels), "each pair has a channel between its pins (" + ", ".join(f"{c:.1f}" for c in channels) + " um)")
        check(not any(overlap(a[4], b[4]) for a in macros.values() for b in macros.values() if a is not b), "macros do not overlap")
        rows = design["rows"]
        row_x = rows[0][0] if rows else 0
        site = 54 * unit // 1000
        check(all((m[1] - row_x) % site == 0 for m in macros.values()), "macros stand on the placement sites")
        check(all(m[2] % round(MACRO_ROW_GRID * unit) == 0 for m in macros.values()), "macro pins stand on M4 tracks and the row grid")

    print("Keep-outs")
    halos = [(m[4][0] - halo_x, m[4][1] - halo_y, m[4][2] + halo_x, m[4][3] + halo_y) for m in macros.values()]
    row_height = 270 * unit // 1000
    rows_in_halo = [r for r in design["rows"] if any(overlap((r[0], r[1], r[2], r[1] + row_height), h) for h in halos)]
    check(not rows_in_halo, f"no placement row enters a macro halo ({len(rows_in_halo)} do)")
    cells_in_halo = []
    for name, (master, x, y, _) in design["components"].items():
        if x is None or master not in lef or lef[master]["block"]:
            continue
        width, height = (round(v * unit) for v in lef[master]["size"])
        if any(overlap((x, y, x + width, y + height), h) for h in halos):
            cells_in_halo.append(name)
    check(not cells_in_halo, f"no cell stands in a macro halo ({len(cells_in_halo)} do)")

    print("Pins")
    unplaced = [name for name, shape in design["pins"].items() if shape is None]
    check(not unplaced, f"every pin is placed ({len(unplaced)} are not)")
    placed = {name: shape for name, shape in design["pins"].items() if shape}
    off_edge = [name for name, shape in placed.items() if shape[2] != die[1]]
    check(not off_edge, f"every pin lies on the south edge ({len(off_edge)} do not, such as {off_edge[:3]})")
    layers = {shape[0] for shape in placed.values()}
    check(all(layer in LAYERS[:LAYERS.index(TOP_LAYER) + 1] for layer in layers), f"pins use {sorted(layers)}")
    check_pin_file(check, design, pin_file)

    print("Utilization")
    core_bottom = min(r[1] for r in design["rows"])
    core_area = (die[2] - die[0]) * (die[3] - core_bottom) / unit ** 2
    used = 0.0
    missing = set()
    for name, (master, x, y, _) in design["components"].items():
        if master in lef:
            width, height = lef[master]["size"]
            used += width * height
        else:
            missing.add(master)
    check(not missing, f"every cell has a LEF size ({sorted(missing)[:3]} lack one)")
    utilization = 100 * used / core_area
    target = float(settings["TILE_UTILIZATION"])
    check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
          f"utilization {utilization:.1f}% is within {UTILIZATION_TOLERANCE} points of {target:.0f}%")

    print("Scan chains")
    drivers = {}
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if pin in design["inputs"]:
                    drivers[net] = (inst, pin)
            elif inst in design["components"]:
                master = design["components"][inst][0]
                if master in lef and pin in lef[master]["outputs"]:
                    drivers[net] = (inst, pin)
    chains = int(settings.get("SCAN_CHAINS", "0"))
    lengths = []
    for k in range(chains):
        length = 0
        net = net_of.get(("PIN", f"scan_out[{k}]"))
        reached = False
        for _ in range(100000):
            if net is None or net not in drivers:
                break
            inst, pin = drivers[net]
            if inst == "PIN":
                reached = pin == f"scan_in[{k}]"
                break
            master = design["components"][inst][0]
            if master.startswith("SDFH"):
                length += 1
                net = net_of.get((inst, "SI"))
            elif master.startswith("BUF"):
                net = net_of.get((inst, "A"))
            else:
                break
        check(reached, f"chain {k} runs from scan_in[{k}] to scan_out[{k}] through {length} scan flops")
        lengths.append(length)
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / min(lengths)
        check(spread <= CHAIN_BALANCE, f"chains balance within {CHAIN_BALANCE:.0%} ({spread:.1%})")
    scan_flops = sum(1 for master, *_ in design["components"].values() if master.startswith("SDFH"))
    check(sum(lengths) == scan_flops, f"the chains hold all {scan_flops} scan flops")

    return report(faults)


def report(faults):
    if faults:
        print(f"Floorplan check failed: {len(faults)} fault(s)")
        for fault in faults:
            print(f"  {fault}")
        return 1
    print("Floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
