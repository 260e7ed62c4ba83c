#!/usr/bin/env python3
"""Copy of the top's GDS with a top wire laid over a shape that the ECO added to the partition."""
import sys

import klayout.db as kdb

before_path, after_path, top_path, out_path = sys.argv[1:5]
layer = 30

before = kdb.Layout()
before.read(before_path)
after = kdb.Layout()
after.read(after_path)
top = kdb.Layout()
top.read(top_path)


def shapes(layout):
    cell = layout.cell("dsc_part")
    return kdb.Region(cell.begin_shapes_rec(layout.find_layer(layer, 0))).merged()


added = shapes(after) - shapes(before)
if added.is_empty():
    sys.exit("no shape added on Metal3")
top_cell = top.cell("dsc_top")
part_index = top.cell_by_name("dsc_part")
trans = next(instance.cplx_trans for instance in top_cell.each_inst() if instance.cell_index == part_index)
box = next(added.transformed(trans).each()).bbox()
top_cell.shapes(top.layer(layer, 0)).insert(box)
top.write(out_path)
center = box.center()
print(f"({center.x * top.dbu:.2f} {center.y * top.dbu:.2f})")
