import argparse
import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    print(f"TM2 SPACING FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top")
args = parser.parse_args()

# layer numbers from the kit's layer table, rule values from its DRC deck
kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech")
try:
    table = ElementTree.parse(os.path.join(kit, "sg13g2.lyp")).getroot()
    with open(os.path.join(kit, "drc", "rule_decks", "sg13g2_tech_default.json")) as deck:
        rules = json.load(deck)["drc_rules"]
except (OSError, ElementTree.ParseError, ValueError, KeyError) as error:
    fail(f"cannot read the kit's layer table or rule values under {kit}: {error}")
layers = {}
for entry in table.iter("properties"):
    found = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
    if entry.findtext("name") and found:
        layers[entry.findtext("name")] = (int(found.group(1)), int(found.group(2)))
for name in ("TopMetal1.drawing", "TopMetal2.drawing", "IND.drawing"):
    if name not in layers:
        fail(f"no {name} in the kit's layer table")

if not os.path.isfile(args.gds) or os.path.getsize(args.gds) == 0:
    fail(f"cannot read {args.gds}")
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")
if args.top:
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in {args.gds}, name one with --top")
    top = tops[0]
dbu = layout.dbu


def shapes(name):
    number, datatype = layers[name]
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


# TopMetal1 is measured only where the deck has a TM1_bR, and this kit's TopMetal1 rules are TM1.a and TM1.b alone
figures = []
failures = []
inductor = shapes("IND.drawing")
for metal, prefix in (("TopMetal1", "TM1"), ("TopMetal2", "TM2")):
    if f"{prefix}_bR" not in rules:
        figures.append(f"{metal} has no wide-line rule in the kit")
        continue
    space = rules[f"{prefix}_bR"]
    width = rules[f"{prefix}_bR_w"]
    run = rules[f"{prefix}_bR_cr"]
    lines = shapes(f"{metal}.drawing")
    if lines.is_empty():
        fail(f"no {metal} shape in {args.gds} on {layers[metal + '.drawing']}")

    # the parts of a line wider than the rule's width, outside inductors as in the deck
    half = round(width / 2 / dbu)
    wide = (lines - inductor).sized(-half).sized(half)
    longer = round((run + 0.001) / dbu)

    # the check runs unshielded, because the deck's shielded form misses a pair of two wide lines
    # whose edges shield each other
    found = lines.separation_check(wide, round(space / dbu), min_projection=longer, shielded=False)
    close = list({pair.bbox().to_s(): pair for pair in found.each()}.values())
    near = lines.separation_check(wide, round(4 * space / dbu), min_projection=longer, shielded=False)
    nearest = min((pair.distance() for pair in near.each()), default=None)

    summary = f"{metal} {lines.count()} shapes, {wide.count()} wider than {width:g} um"
    if nearest is None:
        summary += f", no wide pair within {4 * space:g} um over more than {run:g} um"
    else:
        summary += f", closest pair over more than {run:g} um is {nearest * dbu:.2f} um apart"
    figures.append(summary)
    if close:
        worst = min(close, key=lambda pair: pair.distance())
        box = worst.bbox()
        failures.append(f"{metal} pairs under {space:g} um: {len(close)}, the closest {worst.distance() * dbu:.2f} um apart "
                        f"near ({box.center().x * dbu:.1f}, {box.center().y * dbu:.1f})")

if failures:
    print(f"TM2 SPACING FAIL: {'; '.join(failures)} ({'; '.join(figures)})")
    sys.exit(1)
print(f"TM2 SPACING PASS: {'; '.join(figures)}")
