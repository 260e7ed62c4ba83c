import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: close_tm2_lines.py LAYOUT.gds OUT.gds")

layout = db.Layout()
layout.read(sys.argv[1])
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"{len(tops)} top cells in {sys.argv[1]}")
top = tops[0]

# two 6 um TopMetal2 lines (134/0 in the kit's layer table), 100 um long and 3 um apart,
# east of everything else so that they touch nothing
gap = 3.0
width = 6.0
length = 100.0
layer = layout.layer(134, 0)
x = top.dbbox().right + 50.0
y = top.dbbox().bottom
for offset in (0.0, width + gap):
    top.shapes(layer).insert(db.DBox(x, y + offset, x + length, y + offset + width))
layout.write(sys.argv[2])
print(f"{gap:.2f}")
