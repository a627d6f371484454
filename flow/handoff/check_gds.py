# Read-back of one level's GDS

import sys

import pya

names = dict(globals())
gds_file = names["gds"]
top_name = names["top"]
report_file = names["report"]
blocks = dict(item.split(":") for item in names.get("blocks", "").split())
black_boxes = names.get("black_boxes", "").split()
outline = [float(value) for value in names.get("outline", "").split()]

faults = []
lines = []
layout = pya.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    print(f"handoff: FAIL {top_name} {gds_file} not read: {error}")
    sys.exit(1)

# One top cell, of the level's name
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    faults.append(f"top cells {', '.join(tops)}, expected {top_name} alone")
top = layout.cell(top_name)
if top is not None:
    box = top.dbbox()
    lines.append(f"top cell {top_name}: {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}), "
                 f"{layout.cells()} cells, {len(list(layout.layer_indexes()))} layers")

    # Every shape within the abstract's outline
    if len(outline) != 2:
        faults.append("no outline given to hold the layout to")
    elif box.left < -1e-6 or box.bottom < -1e-6 or box.right > outline[0] + 1e-6 or box.top > outline[1] + 1e-6:
        faults.append(f"layout reaches ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
                      f"past the outline of {outline[0]:.3f} x {outline[1]:.3f} um")
    else:
        lines.append(f"layout within the outline of {outline[0]:.3f} x {outline[1]:.3f} um")

    # Blocks placed the expected number of times, each with its own layout
    for name, expected in blocks.items():
        index = layout.cell_by_name(name) if layout.has_cell(name) else None
        if index is None:
            faults.append(f"no cell {name}")
            continue
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == index for _ in range(instance.size()))
        cell = layout.cell(index)
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        lines.append(f"cell {name}: placed {placed} times, {shapes} shapes of its own, {len(list(cell.each_child_cell()))} child cells")
        if placed != int(expected):
            faults.append(f"{name} placed {placed} times, expected {expected}")
        if not shapes and not cell.child_cells():
            faults.append(f"{name} is empty")

# Cells without any shape stand for layout that is not in the file
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() or cell.bbox().empty())
lines.append(f"cells without layout: {len(empty)} ({', '.join(empty)})")
for name in empty:
    if name not in black_boxes:
        faults.append(f"{name} has no layout and is not a black box")

with open(report_file, "w") as stream:
    for line in lines:
        stream.write(line + "\n")
        print(f"handoff: {top_name} {line}")
    for fault in faults:
        stream.write(f"FAIL {fault}\n")
        print(f"handoff: FAIL {top_name} {fault}")
if faults:
    sys.exit(1)
print(f"handoff: {top_name} GDS read back")
