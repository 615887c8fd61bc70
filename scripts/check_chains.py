#!/usr/bin/env python3
"""Scan chains of the tile and the top, traced through both layouts"""

import argparse
import re
import sys

from def_reader import ReadError, Design, read_lef

CHAINS_PER_LEVEL = 4
TILES = 8
BALANCE = 0.05

# The synchronizer wrapper names its flops stage[0], stage[1] and so on
SYNC_FIRST = re.compile(r"\.stage\[0\]")


class TraceError(Exception):
    pass


class Netlist:
    """Drivers and cell roles of one layout"""

    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.drivers = {}
        for net, pins in design.nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    output = design.ports.get(pin) == "INPUT"
                else:
                    master = design.components[inst][0]
                    if master not in lef:
                        raise ReadError(f"{design.path}: master {master} of {inst} is in no LEF")
                    if pin not in lef[master]["pins"]:
                        raise ReadError(f"{design.path}: {master} has no pin {pin} ({inst})")
                    output = lef[master]["pins"][pin] == "OUTPUT"
                if output:
                    self.drivers.setdefault(net, []).append((inst, pin))
        self.roots = {}

    def master(self, inst):
        return self.design.components[inst][0]

    def role(self, inst):
        master = self.master(inst)
        pins = self.lef[master]["pins"]
        if self.lef[master]["class"].startswith("BLOCK"):
            return "block"
        if "SI" in pins and "SE" in pins:
            return "scan"
        for prefix, role in (("BUF", "buffer"), ("HB", "buffer"), ("INV", "inverter"), ("CKINV", "inverter"),
                             ("DHL", "latch"), ("DLL", "latch"), ("DFF", "flop"), ("ICG", "gate"), ("AO22", "mux")):
            if master.startswith(prefix):
                return role
        return "logic"

    def net(self, inst, pin):
        net = self.design.net_of.get((inst, pin))
        if net is None:
            raise TraceError(f"pin {pin} of {inst} is not connected")
        return net

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            raise TraceError(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def through_buffers(self, net):
        """Driver of a net behind buffers and inverters, and the inversions on the way"""
        parity = 0
        for _ in range(1000):
            inst, pin = self.driver(net)
            if inst == "PIN" or self.role(inst) not in ("buffer", "inverter"):
                return inst, pin, parity
            parity ^= self.role(inst) == "inverter"
            net = self.net(inst, "A")
        raise TraceError(f"net {net} lies behind a thousand buffers")

    def enabled_input(self, inst):
        """Data input of a gate that passes a chain while scan_en is high

        An AND2 takes scan_en on one input. The top's AO22 gates take it on
        A2, with their other pair tied low.
        """
        master = self.master(inst)

        def source(pin):
            driver, port, inversions = self.through_buffers(self.net(inst, pin))
            if driver == "PIN":
                return port if port == "scan_en" and not inversions else "port"
            return "low" if self.master(driver).startswith("TIELO") and not inversions else "logic"

        if master.startswith("AND2"):
            data = [pin for pin in ("A", "B") if source(pin) != "scan_en"]
            if len(data) == 1:
                return data[0]
        elif master.startswith("AO22"):
            if source("A2") == "scan_en" and source("B1") == "low" and source("B2") == "low":
                return "A1"
        raise TraceError(f"{inst} ({master}) is not a gate opened by scan_en")

    def clock_root(self, net, mode):
        """Port or register output at the root of a clock net in a mode, and its inversions

        A clock mux is followed on the side whose select is high in the mode:
        the select driven by test_mode in shift, its inverse in functional mode.
        """
        key = (net, mode)
        if key in self.roots:
            return self.roots[key]
        parity = 0
        start = net
        for _ in range(1000):
            inst, pin, inversions = self.through_buffers(net)
            parity ^= inversions
            if inst == "PIN":
                root = ("port", pin, parity)
                break
            role = self.role(inst)
            if role == "gate":
                net = self.net(inst, "CLK")
            elif role == "mux":
                active = []
                for data, select in (("A1", "A2"), ("B1", "B2")):
                    source, port, inverted = self.through_buffers(self.net(inst, select))
                    if source == "PIN" and port == "test_mode" and inverted == (mode == "func"):
                        active.append(data)
                if len(active) != 1:
                    raise TraceError(f"clock mux {inst} has no select from test_mode for {mode} mode")
                net = self.net(inst, active[0])
            elif role in ("flop", "scan", "latch"):
                root = ("register", f"{inst}/{pin}", parity)
                break
            else:
                raise TraceError(f"clock net {start} passes through {inst} ({self.master(inst)})")
        else:
            raise TraceError(f"clock net {start} has no root")
        self.roots[key] = root
        return root

    def scan_flops(self):
        return {inst for inst in self.design.components if self.master(inst) in self.lef and self.role(inst) == "scan"}

    def trace(self, scan_out, scan_in):
        """Elements of a chain in shift order, from its input port to its output port"""
        elements = []
        seen = set()
        net = self.design.net_of.get(("PIN", scan_out))
        if net is None:
            raise TraceError(f"port {scan_out} is not connected")
        while True:
            if net in seen:
                raise TraceError(f"the chain loops at net {net}")
            seen.add(net)
            inst, pin, _ = self.through_buffers(net)
            if inst == "PIN":
                if pin != scan_in:
                    raise TraceError(f"the chain starts at port {pin}, not {scan_in}")
                return list(reversed(elements))
            role = self.role(inst)
            if role == "scan":
                elements.append(("flop", inst, pin))
                net = self.net(inst, "SI")
            elif role == "latch":
                elements.append(("latch", inst, pin))
                net = self.net(inst, "D")
            elif role == "block" and pin.startswith("scan_out["):
                elements.append(("block", inst, pin))
                net = self.net(inst, pin.replace("scan_out", "scan_in"))
            elif role in ("logic", "mux"):
                net = self.net(inst, self.enabled_input(inst))
            else:
                raise TraceError(f"the chain passes through pin {pin} of {inst} ({self.master(inst)})")


def walk(elements, groups_of):
    """Clock groups of a chain in shift order, and the elements that change group without a lockup latch"""
    groups = []
    mixed = []
    previous = None
    latch = False
    for kind, name, pin in elements:
        if kind == "latch":
            latch = True
            continue
        for group in sorted(groups_of(kind, name, pin)):
            if previous is not None and group != previous and not latch:
                mixed.append(name)
            previous = group
            latch = False
            if group not in groups:
                groups.append(group)
    return groups, mixed


def describe(root):
    kind, name, parity = root
    return f"{'inverted ' if parity else ''}{kind} {name}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tile_def", help="placed tile DEF")
    parser.add_argument("top_def", help="placed top DEF")
    parser.add_argument("lefs", nargs="+", help="technology, cell and macro LEF files, and the tile's abstract")
    parser.add_argument("--tile-master", default="scu_tile")
    args = parser.parse_args()

    faults = []

    def check(ok, message):
        print(("  PASS  " if ok else "  FAIL  ") + message)
        if not ok:
            faults.append(message)

    def finish():
        if faults:
            print(f"Chain check failed: {len(faults)} fault(s)")
            return 1
        print("Chain check passed")
        return 0

    # Read both layouts
    try:
        lef, _ = read_lef(args.lefs)
        print(f"Reading {args.tile_def}")
        tile = Netlist(Design(args.tile_def), lef)
        print(f"Reading {args.top_def}")
        top = Netlist(Design(args.top_def), lef)
    except ReadError as error:
        check(False, f"inputs can be read: {error}")
        return finish()

    lengths = {}
    tile_chains = {}

    # Trace the tile's chains
    # In shift mode both of the tile's clock ports carry the shift clock, so
    # every flop clocked from a port, core or ring, is in the one group.
    print(f"Tile chains ({tile.design.name})")
    tile_flops = tile.scan_flops()
    on_chains = set()
    doubled = set()
    for k in range(CHAINS_PER_LEVEL):
        try:
            elements = tile.trace(f"scan_out[{k}]", f"scan_in[{k}]")
        except TraceError as error:
            check(False, f"tile chain {k} is whole: {error}")
            continue
        flops = [name for kind, name, _ in elements if kind == "flop"]
        try:
            roots = {name: tile.clock_root(tile.net(name, "CLK"), "shift") for name in flops}
        except TraceError as error:
            check(False, f"tile chain {k} clocks can be traced: {error}")
            continue
        ports = {(root[1], root[2]) for root in roots.values() if root[0] == "port"}
        _, mixed = walk(elements, lambda kind, name, pin: {("level", roots[name][2]) if roots[name][0] == "port"
                                                          else roots[name]})
        check(bool(flops), f"tile chain {k} runs from scan_in[{k}] to scan_out[{k}] through {len(flops)} scan flops")
        check(not mixed, f"tile chain {k} changes clock group only at a lockup latch"
              + (f" ({len(mixed)} changes without one, first at {mixed[0]})" if mixed else ""))
        if flops:
            check_end(check, tile, f"tile chain {k}", flops[-1])
        doubled |= on_chains & set(flops)
        on_chains |= set(flops)
        tile_chains[k] = (len(flops), ports)
    check_cover(check, "tile", tile_flops, on_chains, doubled)

    # Find each tile's clock group in the top
    print(f"Clock groups in the top ({top.design.name})")
    tile_groups = {}
    for t in range(TILES):
        name = f"u_tile_{t}"
        if top.design.components.get(name, ("",))[0] != args.tile_master:
            check(False, f"{name} is an instance of {args.tile_master}")
            continue
        try:
            tile_groups[name] = {port: top.clock_root(top.net(name, port), "shift") for port in ("clk", "ring_clk")}
        except TraceError as error:
            check(False, f"clocks of {name} can be traced: {error}")
            continue
        roots = tile_groups[name]
        print(f"  {name}: clk from {describe(roots['clk'])}, ring_clk from {describe(roots['ring_clk'])}")

    def group_name(root):
        members = [name for name, roots in tile_groups.items() if roots["clk"] == root]
        return "group of " + ", ".join(members) if members else describe(root)

    # Trace the top's own chains and the tiles' chains through it
    print("Top chains")
    top_flops = top.scan_flops()
    on_chains = set()
    doubled = set()
    for c in range(CHAINS_PER_LEVEL * (TILES + 1)):
        expected = None if c < CHAINS_PER_LEVEL else (f"u_tile_{(c - CHAINS_PER_LEVEL) // CHAINS_PER_LEVEL}",
                                                    f"scan_out[{c % CHAINS_PER_LEVEL}]")
        try:
            elements = top.trace(f"scan_out[{c}]", f"scan_in[{c}]")
        except TraceError as error:
            check(False, f"chain {c} is whole: {error}")
            continue
        blocks = [(name, pin) for kind, name, pin in elements if kind == "block"]
        flops = [name for kind, name, _ in elements if kind == "flop"]
        if blocks != ([expected] if expected else []):
            check(False, f"chain {c} passes through {blocks or 'no tile'}, not {expected or 'no tile'}")
            continue

        # Walk the chain in shift order, one clock group after another
        def groups_of(kind, name, pin):
            if kind == "flop":
                return {top.clock_root(top.net(name, "CLK"), "shift")}
            k = int(pin[len("scan_out["):-1])
            if k not in tile_chains or name not in tile_groups:
                raise TraceError(f"tile chain {k} or the clocks of {name} could not be traced")
            return {tile_groups[name][port][:2] + (tile_groups[name][port][2] ^ parity,)
                    for port, parity in tile_chains[k][1]}

        try:
            groups, mixed = walk(elements, groups_of)
        except TraceError as error:
            check(False, f"chain {c} clocks can be traced: {error}")
            continue
        length = len(flops) + sum(tile_chains[int(pin[len("scan_out["):-1])][0] for _, pin in blocks)

        where = f"through {expected[0]} {expected[1]}" if expected else "in the top"
        check(length > 0, f"chain {c} runs from scan_in[{c}] to scan_out[{c}] {where}: {length} scan flops, "
              + "; ".join(group_name(root) for root in groups))
        check(not mixed, f"chain {c} changes clock group only at a lockup latch"
              + (f" ({len(mixed)} changes without one, first at {mixed[0]})" if mixed else ""))
        if elements and elements[-1][0] == "flop":
            check_end(check, top, f"chain {c}", elements[-1][1])
        doubled |= on_chains & set(flops)
        on_chains |= set(flops)
        lengths[c] = length
    check_cover(check, "top", top_flops, on_chains, doubled)

    # Compare the lengths
    print("Balance")
    check(len(lengths) == CHAINS_PER_LEVEL * (TILES + 1), f"{len(lengths)} chains traced")
    if lengths and min(lengths.values()) > 0:
        shortest, longest = min(lengths.values()), max(lengths.values())
        spread = longest / shortest - 1
        check(spread <= BALANCE, f"lengths {shortest} to {longest}, {spread:.1%} apart (at most {BALANCE:.0%})")
    return finish()


def check_cover(check, level, flops, on_chains, doubled):
    left_out = flops - on_chains
    check(not left_out, f"the {level}'s chains hold all {len(flops)} of its scan flops"
          + (f" ({len(left_out)} are on none, such as {sorted(left_out)[:2]})" if left_out else ""))
    check(not doubled, f"no {level} flop is on two chains"
          + (f" ({len(doubled)} are, such as {sorted(doubled)[:2]})" if doubled else ""))


def check_end(check, netlist, chain, inst):
    """Fail a chain that ends on a synchronizer's first stage

    A first stage is known by its wrapper's name, or by a D input that comes
    straight from a register of another functional clock.
    """
    try:
        first = SYNC_FIRST.search(inst) is not None
        source, _, _ = netlist.through_buffers(netlist.net(inst, "D"))
        if not first and source != "PIN" and netlist.role(source) in ("flop", "scan", "latch"):
            own = netlist.clock_root(netlist.net(inst, "CLK"), "func")
            other = netlist.clock_root(netlist.net(source, "CLK"), "func")
            first = own[:2] != other[:2]
    except TraceError as error:
        check(False, f"{chain} ends on {inst}, which cannot be traced: {error}")
        return
    check(not first, f"{chain} ends on {inst}, " + ("a synchronizer's first stage" if first else "no synchronizer's first stage"))


if __name__ == "__main__":
    sys.exit(main())
