# Cells of a level's GDS
#
# Run by the GDS viewer's batch mode: klayout -b -r scripts/check_gds.py
# -rd gds=FILE -rd top=CELL -rd blocks=NAME:COUNT,... -rd abstract=NAME,...
# Every cell under the top must hold shapes of its own or of its children,
# and each block named must be placed that many times with its layout
# merged in. The kit gives its SRAM as an abstract with no layout, so the
# cells named as abstract may be empty, and the check lists them.

import sys

import pya

faults = []


def check(ok, message):
    print(("  pass  " if ok else "  FAIL  ") + message)
    if not ok:
        faults.append(message)


print(f"Reading {gds}")
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
check(tops == [top], f"the only top cell is {top} ({', '.join(tops)})")
root = layout.cell(top)
if root is not None:
    # Count the shapes under each cell
    below = [root.cell_index()] + list(root.called_cells())
    empty = []
    allowed = [name for name in abstract.split(",") if name]
    for index in below:
        cell = layout.cell(index)
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        if shapes == 0 and cell.child_cells() == 0:
            if cell.name in allowed:
                print(f"  note  {cell.name} is empty: the kit gives it as an abstract only")
            else:
                empty.append(cell.name)
    check(not empty, f"every one of the {len(below)} cells under {top} holds shapes"
          + (f" ({len(empty)} are empty, such as {', '.join(sorted(empty)[:5])})" if empty else ""))

    # Count the placements and shapes of each block
    for entry in [item for item in blocks.split(",") if item]:
        name, count = entry.split(":")
        block = layout.cell(name)
        if block is None:
            check(False, f"{name} is in the GDS")
            continue
        placed = sum(1 for instance in root.each_inst() if instance.cell.name == name
                     for _ in range(instance.size()))
        check(placed == int(count), f"{name} is placed {placed} times, as {count}")
        children = len(list(block.called_cells()))
        shapes = sum(block.shapes(layer).size() for layer in layout.layer_indexes())
        check(children > 0 and shapes > 0, f"{name} holds {shapes} shapes and {children} cells below it")

if faults:
    print(f"GDS check of {gds} failed: {len(faults)} fault(s)")
    sys.exit(1)
print(f"GDS check of {gds} passed")
