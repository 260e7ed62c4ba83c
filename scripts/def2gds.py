"""Stream a routed DEF to GDS, with the layouts of the kit's cells and macros and of hardened partitions.

usage: python def2gds.py OUT.gds DEF TOP --lef L1 L2 ... --gds G1 G2 ...
"""
import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("def_file")
parser.add_argument("top")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--map", required=True)
args = parser.parse_args()

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.map_file = os.path.abspath(args.map)
config.read_lef_with_def = False
config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
# take every cell's layout from its GDS, never from its LEF abstract
config.macro_resolution_mode = 2
config.produce_lef_pins = True
config.lef_pins_datatype = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    raise SystemExit(f"no cell {args.top} in {args.def_file}")

# every placed cell must have drawn shapes
empty = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()]
empty = [name for name in empty if not name.startswith("RM_IHPSG13_") or "BITKIT" not in name]
if empty:
    raise SystemExit(f"cells without layout: {' '.join(sorted(empty)[:10])}")

for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)
# no time stamps, so that a rebuild writes the same file and a sign-off run on it stays valid
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"wrote {args.out}: {len(list(top.each_inst()))} instances")
