#!/usr/bin/env python3
"""Views of one level's hand-off folder"""

import argparse
import re
import struct
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
RAILS = ("VDD", "VSS")


def read_ports(path):
    """Port names of the level's pin file"""
    ports = []
    header = None
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        if header is None:
            header = line.split("\t")
            continue
        ports.append(line.split("\t")[0])
    return ports


def bits(names):
    """Each bus as its name, with the set of its bits"""
    buses = {}
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, set()).add(bit)
    return buses


def lib_pins(text):
    """Pins of a Liberty file, buses expanded by their bus types"""
    widths = {}
    for match in re.finditer(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        start = re.search(r"bit_from\s*:\s*(\d+)", body)
        end = re.search(r"bit_to\s*:\s*(\d+)", body)
        if start and end:
            low, high = sorted((int(start.group(1)), int(end.group(1))))
            widths[match.group(1)] = range(low, high + 1)
    names = set()
    for match in re.finditer(r"\bbus\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{\s*bus_type\s*:\s*\"?(\w+)\"?", text):
        for bit in widths.get(match.group(2), []):
            names.add(f"{match.group(1)}[{bit}]")
    for match in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text):
        if "[" in match.group(1) or match.group(1) not in {re.sub(r"\[.*", "", n) for n in names}:
            names.add(match.group(1))
    return names


def mean_delay(text):
    """Mean of every cell_rise and cell_fall table value"""
    values = []
    for match in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", text, re.S):
        table = re.search(r"values\s*\((.*?)\)\s*;", match.group(1), re.S)
        if table:
            values += [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", table.group(1))]
    return sum(values) / len(values) if values else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="hand-off folder of the level")
    parser.add_argument("level", help="name of the level")
    args = parser.parse_args()
    folder = Path(args.folder)
    level = args.level

    faults = []

    def check(ok, message):
        print(("  pass  " if ok else "  FAIL  ") + message)
        if not ok:
            faults.append(message)

    def read(name):
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            check(False, f"{name} is there and not empty")
            return None
        return path.read_text(errors="replace")

    print(f"Checking {folder}")
    pins = read("pins.tsv")
    if pins is None:
        return report(folder, faults)
    ports = read_ports(folder / "pins.tsv")
    check(len(ports) > 0 and len(set(ports)) == len(ports), f"pins.tsv names {len(ports)} ports, each once")

    print("GDS")
    path = folder / f"{level}.gds"
    head = path.read_bytes()[:4] if path.is_file() else b""
    check(head == b"\x00\x06\x00\x02", f"{level}.gds begins with a GDS header record")

    print("Abstract")
    lef = read(f"{level}.lef")
    if lef is not None:
        macro = re.search(rf"^MACRO {re.escape(level)}\s*$(.*?)^END {re.escape(level)}\s*$", lef, re.M | re.S)
        check(macro is not None, f"{level}.lef holds the macro {level}")
        if macro:
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", macro.group(1))
            check(size is not None and float(size.group(1)) > 0 and float(size.group(2)) > 0,
                  f"the macro has a size ({size.group(1) + ' x ' + size.group(2) if size else 'none'})")
            lef_pins = set(re.findall(r"^\s+PIN (\S+)\s*$", macro.group(1), re.M))
            missing = [port for port in ports if port not in lef_pins]
            check(not missing, f"the macro has a pin for each of the {len(ports)} ports"
                  + (f" ({len(missing)} missing, such as {missing[:3]})" if missing else ""))
            check({"VDD", "VSS"} <= lef_pins, "the macro has VDD and VSS pins")
            check("OBS" in macro.group(1), "the macro has blockages")

    print("Timing models")
    delays = {}
    for corner in CORNERS:
        name = f"{level}_{corner}.lib"
        text = read(name)
        if text is None:
            continue
        check(re.search(rf"^library\s*\(\s*\"?{level}_{corner}\"?\s*\)", text, re.M) is not None,
              f"{name} is the library {level}_{corner}")
        check(re.search(rf"\bcell\s*\(\s*\"?{level}\"?\s*\)", text) is not None, f"{name} holds the cell {level}")
        names = lib_pins(text)
        missing = [port for port in ports if port not in names]
        check(not missing, f"{name} has a pin for each of the {len(ports)} ports"
              + (f" ({len(missing)} missing, such as {missing[:3]})" if missing else ""))
        setup = len(re.findall(r"timing_type\s*:\s*\"?setup_rising", text))
        hold = len(re.findall(r"timing_type\s*:\s*\"?hold_rising", text))
        edges = len(re.findall(r"timing_type\s*:\s*\"?rising_edge", text))
        check(setup > 0 and hold > 0 and edges > 0,
              f"{name} has setup ({setup}), hold ({hold}) and clock-to-output ({edges}) arcs")
        delays[corner] = mean_delay(text)
    if all(delays.get(corner) for corner in CORNERS):
        check(delays["fast"] < delays["typical"] < delays["slow"],
              "the mean output delay falls from slow to typical to fast ("
              + ", ".join(f"{delays[corner]:.1f}" for corner in CORNERS) + " ps)")

    print("Netlist")
    verilog = read(f"{level}.v")
    if verilog is not None:
        module = re.search(rf"^module {re.escape(level)}\s*\((.*?)\);", verilog, re.M | re.S)
        check(module is not None, f"{level}.v holds the module {level}")
        if module:
            declared = set()
            for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?(\S+?)\s*;",
                                     verilog, re.M):
                if match.group(2):
                    high, low = sorted((int(match.group(3)), int(match.group(4))), reverse=True)
                    declared |= {f"{match.group(5)}[{bit}]" for bit in range(low, high + 1)}
                else:
                    declared.add(match.group(5))
            missing = [port for port in ports if port not in declared]
            check(not missing, f"the module declares each of the {len(ports)} ports"
                  + (f" ({len(missing)} missing, such as {missing[:3]})" if missing else ""))

    print("Parasitics")
    path = folder / f"{level}.spef"
    if path.is_file() and path.stat().st_size > 0:
        with open(path, errors="replace") as file:
            head = "".join(file.readline() for _ in range(40))
        check(head.startswith("*SPEF") and re.search(rf'^\*DESIGN "?{level}"?', head, re.M) is not None,
              f"{level}.spef is a SPEF of {level}")
        nets = 0
        with open(path, errors="replace") as file:
            for line in file:
                if line.startswith("*D_NET"):
                    nets += 1
        check(nets > 0, f"{level}.spef holds {nets} nets")
    else:
        check(False, f"{level}.spef is there and not empty")

    print("Constraints")
    for mode in MODES:
        name = f"{level}_{mode}.sdc"
        text = read(name)
        if text is None:
            continue
        clocks = re.findall(r"^create_clock .*-name (\S+)", text, re.M)
        check(len(clocks) > 0, f"{name} creates clocks ({', '.join(clocks)})")
        check(re.search(r"^source\b", text, re.M) is None, f"{name} sources no other file")
        check(re.search(r"^set_input_delay\b", text, re.M) is not None, f"{name} gives input delays")

    print("Drop maps")
    for mode in MODES:
        for rail in RAILS:
            path = folder / "ir" / f"{mode}_{rail}.png"
            data = path.read_bytes()[:24] if path.is_file() else b""
            ok = data[:8] == b"\x89PNG\r\n\x1a\n" and data[12:16] == b"IHDR"
            size = struct.unpack(">II", data[16:24]) if ok else (0, 0)
            check(ok and min(size) > 0, f"ir/{mode}_{rail}.png is a picture ({size[0]} x {size[1]})")
        text = read(f"ir/{mode}_regions.txt")
        if text is not None:
            for rail in RAILS:
                table = re.search(rf"^{level} {mode} {rail}: worst drop (\S+) mV.*?\n.*?\n((?:\s+\d+ .*\n)+)", text, re.M)
                rows = len(table.group(2).splitlines()) if table else 0
                check(rows > 0, f"ir/{mode}_regions.txt ranks {rows} regions of {rail}"
                      + (f", worst {table.group(1)} mV" if table else ""))
    return report(folder, faults)


def report(folder, faults):
    if faults:
        print(f"Hand-off check of {folder} failed: {len(faults)} fault(s)")
        for fault in faults:
            print(f"  {fault}")
        return 1
    print(f"Hand-off check of {folder} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
