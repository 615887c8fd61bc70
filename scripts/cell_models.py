#!/usr/bin/env python3
"""Functional Verilog models of standard cells, from their Liberty files"""

import argparse
import gzip
import itertools
import re
import sys

# Flop and latch outputs change 1 ps after their clock, so that registers
# behind clock trees of unequal depth all sample before any of them changes
DELAY = "0.001"
LOW = "1'b0"
HIGH = "1'b1"


class LibertyError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def statements(path):
    """Statements of a Liberty file as (depth, kind, name, arguments or value)

    kind is "group", "end" or "attr". Comments are dropped and continued lines
    joined. Only the parts that describe function are kept in detail.
    """
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    # A simple attribute may end at the line's end without its semicolon,
    # as some of the kit's cells have it
    token = re.compile(r'\s*(?:([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*\{|(\})'
                       r'|([A-Za-z_][\w.]*)[ \t]*:[ \t]*("[^"]*"|[^;\n]*?)[ \t]*(?:;|(?=\n))'
                       r'|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*;)')
    depth = 0
    position = 0
    end = len(text)
    while position < end:
        match = token.match(text, position)
        if match is None:
            rest = text[position:position + 60].strip()
            if not rest:
                break
            raise LibertyError(f"{path}: cannot read near '{rest}'")
        position = match.end()
        if match.group(1):
            yield depth, "group", match.group(1), match.group(2).strip()
            depth += 1
        elif match.group(3):
            depth -= 1
            yield depth, "end", None, None
        elif match.group(4):
            yield depth, "attr", match.group(4), match.group(5).strip().strip('"')
        else:
            yield depth, "attr", match.group(6), match.group(7).strip()
    if depth != 0:
        raise LibertyError(f"{path}: {depth} groups are left open")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.storage = []
        self.gating = None


def read_cells(path):
    """Cells of a Liberty file with their pins and storage groups"""
    cells = {}
    cell = pin = storage = None
    for depth, kind, name, value in statements(path):
        if kind == "group" and depth == 1 and name == "cell":
            cell = Cell(value.strip('"'))
            cells[cell.name] = cell
        elif cell is None:
            continue
        elif kind == "end" and depth == 1:
            cell = None
        elif kind == "group" and depth == 2:
            if name == "pin":
                pin = {"name": value.strip('"')}
                cell.pins[pin["name"]] = pin
            elif name in ("ff", "latch", "statetable"):
                names = [part.strip().strip('"') for part in value.split(",")]
                storage = {"kind": name, "names": names}
                cell.storage.append(storage)
            elif name in ("bus", "bundle", "ff_bank", "latch_bank", "test_cell", "mode_definition"):
                raise LibertyError(f"{path}: cell {cell.name} has a {name} group, which no model is made for")
        elif kind == "end" and depth == 2:
            pin = storage = None
        elif kind == "attr" and depth == 2 and name == "clock_gating_integrated_cell":
            cell.gating = value
        elif kind == "attr" and depth == 3 and pin is not None:
            if name in ("direction", "function", "state_function", "internal_node", "three_state", "x_function"):
                pin[name] = value
        elif kind == "attr" and depth == 3 and storage is not None:
            storage[name] = value
    return cells


# Boolean functions
def tokens(expression):
    for match in re.finditer(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])", expression):
        yield match.group(1)
    if re.sub(r"[\sA-Za-z_\w\[\]01!'*&+|^()]", "", expression):
        raise LibertyError(f"unknown characters in '{expression}'")


def to_verilog(expression, names):
    """Verilog of a Liberty function; names maps Liberty names to signals"""
    items = list(tokens(expression))
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take()
        if item == "!":
            return f"~{primary()}"
        if item == "(":
            inner = either()
            if take() != ")":
                raise LibertyError(f"unbalanced '{expression}'")
            result = f"({inner})"
        elif item in ("0", "1"):
            result = f"1'b{item}"
        elif item is not None and re.match(r"[A-Za-z_]", item):
            if item not in names:
                raise LibertyError(f"'{expression}' names {item}, which is no pin or state")
            result = names[item]
        else:
            raise LibertyError(f"cannot read '{expression}'")
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def both():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        return " ^ ".join(terms)

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(terms)

    result = either()
    if position != len(items):
        raise LibertyError(f"cannot read '{expression}'")
    return result


def edge(expression, pins):
    """Sensitivity of a clock or enable: a pin or its inverse"""
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_]\w*)\s*('?)\s*", expression)
    if match is None or match.group(2) not in pins:
        raise LibertyError(f"clock '{expression}' is not a single pin")
    falling = bool(match.group(1)) ^ bool(match.group(3))
    return ("negedge " if falling else "posedge ") + match.group(2)


def state_value(letter, state):
    """Value of a state variable for a clear_preset_var letter"""
    return {"L": "1'b0", "H": "1'b1", "N": state, "T": f"~{state}", "X": "1'bx"}.get(letter.strip('"'), None)


def register_lines(cell, storage, names):
    """Always blocks of a flop or a latch"""
    state, inverse = storage["names"]
    lines = [f"    reg {state};"]
    inverse_used = any(re.search(rf"\b{inverse}\b", pin.get("function", "")) for pin in cell.pins.values())
    if inverse_used:
        lines.append(f"    reg {inverse};")
    clear = to_verilog(storage["clear"], names) if "clear" in storage else None
    preset = to_verilog(storage["preset"], names) if "preset" in storage else None
    events = []
    if clear:
        lines.append(f"    wire clear_active = {clear};")
        events.append("posedge clear_active")
    if preset:
        lines.append(f"    wire preset_active = {preset};")
        events.append("posedge preset_active")

    def assign(value, complement):
        out = [f"{state} <= #{DELAY} {value};"]
        if inverse_used:
            out.append(f"{inverse} <= #{DELAY} {complement};")
        return " ".join(out)

    body = []
    if clear and preset:
        first = state_value(storage.get("clear_preset_var1", "X"), state)
        second = state_value(storage.get("clear_preset_var2", "X"), inverse)
        if first is None or second is None:
            raise LibertyError(f"{cell.name}: unknown clear_preset_var")
        body.append(f"if (clear_active && preset_active) begin {assign(first, second)} end")
    if clear:
        body.append(("else " if body else "") + f"if (clear_active) begin {assign(LOW, HIGH)} end")
    if preset:
        body.append(("else " if body else "") + f"if (preset_active) begin {assign(HIGH, LOW)} end")

    if storage["kind"] == "ff":
        next_state = to_verilog(storage["next_state"], names)
        clock = edge(storage["clocked_on"], cell.pins)
        if "clocked_on_also" in storage:
            raise LibertyError(f"{cell.name}: clocked_on_also is not modelled")
        body.append(("else " if body else "") + f"begin {assign(next_state, '~(' + next_state + ')')} end")
        lines.append(f"    always @({' or '.join([clock] + events)}) begin")
    else:
        enable = to_verilog(storage["enable"], names)
        data = to_verilog(storage["data_in"], names)
        body.append(("else " if body else "") + f"if ({enable}) begin {assign(data, '~(' + data + ')')} end")
        lines.append("    always @* begin")
    lines += [f"        {line}" for line in body]
    lines.append("    end")
    return lines


def table_lines(cell, storage, names):
    """A statetable whose rows each give a state from the inputs alone, or hold it"""
    inputs = storage["names"][0].split()
    if len(storage["names"]) != 2 or len(storage["names"][1].split()) != 1:
        raise LibertyError(f"{cell.name}: statetable with more than one state")
    state = storage["names"][1].strip()
    for name in inputs:
        if name not in cell.pins:
            raise LibertyError(f"{cell.name}: statetable input {name} is no pin")
    rows = []
    for row in storage["table"].split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or fields[1] != ["-"] or len(fields[2]) != 1:
            raise LibertyError(f"{cell.name}: statetable row '{row.strip()}' is not modelled")
        rows.append((fields[0], fields[2][0]))

    # Check that every input value meets exactly one row
    for values in itertools.product("LH", repeat=len(inputs)):
        hits = [result for pattern, result in rows if all(p in ("-", v) for p, v in zip(pattern, values))]
        if len(hits) != 1 or hits[0] not in ("L", "H", "N"):
            raise LibertyError(f"{cell.name}: statetable rows for {' '.join(values)} give {hits}")

    def product(pattern):
        terms = [names[name] if p == "H" else f"~{names[name]}" for name, p in zip(inputs, pattern) if p != "-"]
        if len(terms) == 1:
            return terms[0]
        return "(" + " & ".join(terms) + ")" if terms else "1'b1"

    hold = " | ".join(product(pattern) for pattern, result in rows if result == "N") or "1'b0"
    high = " | ".join(product(pattern) for pattern, result in rows if result == "H") or "1'b0"
    return [f"    reg {state};",
            "    always @* begin",
            f"        if (!({hold})) {state} <= #{DELAY} {high};",
            "    end"]


def model(cell):
    """Verilog module of one cell"""
    pins = {name: pin for name, pin in cell.pins.items() if pin.get("direction") in ("input", "output", "inout")}
    for name, pin in pins.items():
        if "three_state" in pin:
            raise LibertyError(f"{cell.name}: pin {name} is three-state")
    names = {name: name for name in pins}
    for storage in cell.storage:
        for name in storage["names"]:
            for part in name.split() if storage["kind"] == "statetable" else [name]:
                names.setdefault(part, part)
    for name, pin in cell.pins.items():
        if pin.get("direction") == "internal":
            names.setdefault(pin.get("internal_node", name), pin.get("internal_node", name))

    ports = sorted(pins)
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    for name in ports:
        lines.append(f"    {pins[name]['direction']} {name};")
    for storage in cell.storage:
        if storage["kind"] == "statetable":
            lines += table_lines(cell, storage, names)
        else:
            lines += register_lines(cell, storage, names)
    for name in ports:
        pin = pins[name]
        if pin["direction"] == "input":
            continue
        function = pin.get("function") or pin.get("state_function")
        if function is None:
            raise LibertyError(f"{cell.name}: output {name} has no function")
        lines.append(f"    assign {name} = {to_verilog(function, names)};")
    lines.append("endmodule")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="Verilog file to write")
    parser.add_argument("libs", nargs="+", help="Liberty files, gzipped or not")
    args = parser.parse_args()

    cells = {}
    try:
        for path in args.libs:
            print(f"Reading {path}")
            for name, cell in read_cells(path).items():
                cells.setdefault(name, cell)
        modules = []
        skipped = []
        for name in sorted(cells):
            cell = cells[name]
            outputs = [pin for pin in cell.pins.values() if pin.get("direction") == "output"]
            if not outputs:
                skipped.append(name)
                continue
            modules.append(model(cell))
    except (LibertyError, OSError) as error:
        print(f"FAIL  {error}")
        return 1
    if not modules:
        print("FAIL  no cell was read")
        return 1

    with open(args.output, "w") as handle:
        handle.write(f"// Functional models of {len(modules)} standard cells, written by scripts/cell_models.py\n")
        handle.write("// from " + " ".join(args.libs) + "\n\n")
        handle.write("`timescale 1ns/1ps\n\n")
        for lines in modules:
            handle.write("\n".join(lines) + "\n\n")
    registers = sum(1 for cell in cells.values() if cell.storage)
    print(f"Wrote {args.output}: {len(modules)} cells, {registers} with state"
          + (f", {len(skipped)} without outputs left out" if skipped else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
