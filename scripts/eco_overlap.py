#!/usr/bin/env python3
"""Shapes that an ECO adds to the partition's layout, against the top's own wires over each partition copy."""
import argparse
import sys

import klayout.db as kdb

# metal layers (GDS layer) and the spacing kept to a neighbouring wire, in um
LAYERS = {
    "Metal1": (8, 0.18),
    "Metal2": (10, 0.21),
    "Metal3": (30, 0.21),
    "Metal4": (50, 0.21),
    "Metal5": (67, 0.21),
    "TopMetal1": (126, 1.64),
}
DRAWN_DATATYPES = (0, 2)


def fail(message):
    print(f"ECO OVERLAP FAIL: {message}")
    sys.exit(1)


def load(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    return layout


def region(layout, cell, layer, flat):
    shapes = kdb.Region()
    for datatype in DRAWN_DATATYPES:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        if flat:
            shapes += kdb.Region(cell.begin_shapes_rec(index))
        else:
            shapes += kdb.Region(cell.shapes(index))
    return shapes.merged()


def pin_region(layout, cell, layer):
    index = layout.find_layer(layer, 2)
    return kdb.Region() if index is None else kdb.Region(cell.shapes(index)).merged()


parser = argparse.ArgumentParser()
parser.add_argument("before", help="the partition's GDS before the ECO")
parser.add_argument("after", help="the partition's GDS after the ECO")
parser.add_argument("top", help="the top's GDS")
parser.add_argument("--part", default="dsc_part")
parser.add_argument("--top-cell", default="dsc_top")
arguments = parser.parse_args()

before = load(arguments.before)
after = load(arguments.after)
top = load(arguments.top)
top_cell = top.cell(arguments.top_cell)
if top_cell is None:
    fail(f"no cell {arguments.top_cell} in {arguments.top}")
part_index = top.cell_by_name(arguments.part)
placements = [instance.cplx_trans for instance in top_cell.each_inst() if instance.cell_index == part_index]
if not placements:
    fail(f"no instance of {arguments.part} in {arguments.top_cell}")

dbu = top.dbu
added_total = 0
findings = []
for name, (layer, spacing) in LAYERS.items():
    old = region(before, before.cell(arguments.part), layer, True)
    new = region(after, after.cell(arguments.part), layer, True)
    added = new - old
    added_total += added.count()
    if added.is_empty():
        continue
    wires = region(top, top_cell, layer, False)
    pins = pin_region(after, after.cell(arguments.part), layer)
    for trans in placements:
        moved = added.transformed(trans)
        moved_pins = pins.transformed(trans)
        for shape in moved.each():
            shape = kdb.Region(shape)
            near = wires.interacting(shape.sized(round(spacing / dbu)))
            if near.is_empty():
                continue

            # a top wire on the pin that the added shape also reaches is the same net
            pin = moved_pins.interacting(shape)
            if not pin.is_empty() and (near - near.interacting(pin)).is_empty():
                continue
            center = shape.bbox().center()
            findings.append(f"{name} shape of the partition at {trans} near a top wire at "
                            f"({center.x * dbu:.2f} {center.y * dbu:.2f})")

print(f"{added_total} shapes added to {arguments.part}, checked at {len(placements)} places in {arguments.top_cell}")
for line in findings[:20]:
    print(line)
if findings:
    print(f"ECO OVERLAP FAIL: {len(findings)} added shapes of the partition lie within spacing of a top wire")
    sys.exit(1)
print("ECO OVERLAP PASS: no added shape of the partition lies within spacing of a top wire")
