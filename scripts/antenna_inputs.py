#!/usr/bin/env python3
"""Antenna ratios of the stricter deck at the partitions' input cells, from its marker database."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}


def fail(message):
    print(f"ANTENNA INPUTS FAIL: {message}")
    sys.exit(1)


def read_markers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    markers = []
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon: "):
                points = [tuple(float(number) for number in point.split(","))
                          for point in text[len("polygon: ("):-1].split(";")]
                polygon = points
            else:
                match = re.match(r"\[#(\w+)\] float: (\S+)", text)
                if match:
                    values[match.group(1)] = float(match.group(2))
                elif text.startswith("box: ") or text.startswith("edge"):
                    polygon = polygon or []
        if polygon is None:
            fail(f"a marker of {category} has no polygon")
        markers.append((category, polygon, values))
    return markers


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components):
        places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    pins = text[text.index("\nPINS"):text.index("END PINS")]
    ports = set(re.findall(r"- (\S+) \+ NET \S+ \+ DIRECTION INPUT", pins))
    inputs = {}
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    for block in nets.split(";"):
        pins = [pin for pin in re.findall(r"\( PIN (\S+) \)", block) if pin in ports]
        if not pins:
            continue
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", block):
            if instance != "PIN" and instance in places:
                inputs.setdefault(pins[0], []).append(instance)
    return units, places, inputs


def read_sizes(path):
    sizes = {}
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


parser = argparse.ArgumentParser()
parser.add_argument("markers", help="marker database of the stricter deck over the top")
parser.add_argument("part_def", help="the partition's DEF")
parser.add_argument("top_gds", help="the top's GDS, for the places of the partition copies")
parser.add_argument("--lef", required=True, help="the standard cells' LEF")
parser.add_argument("--limit", type=float, required=True, help="the kit's ratio limit without a diode")
parser.add_argument("--floor", type=float, required=True, help="the lowest ratio that the deck reports")
parser.add_argument("--part", default="dsc_part")
parser.add_argument("--top-cell", default="dsc_top")
arguments = parser.parse_args()

markers = read_markers(arguments.markers)
units, places, inputs = read_def(arguments.part_def)
sizes = read_sizes(arguments.lef)
if not inputs:
    fail(f"no input pins in {arguments.part_def}")

layout = kdb.Layout()
layout.read(arguments.top_gds)
top = layout.cell(arguments.top_cell)
part_index = layout.cell_by_name(arguments.part)
copies = [(instance.cplx_trans, instance.dcplx_trans) for instance in top.each_inst() if instance.cell_index == part_index]
if not copies:
    fail(f"no instance of {arguments.part} in {arguments.top_cell}")

# every input cell of every copy, as a box in the top's microns
cells = []
for port, instances in inputs.items():
    for name in instances:
        master, x, y, orient = places[name]
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = kdb.DBox(x / units, y / units, x / units + width, y / units + height)
        for number, (_, trans) in enumerate(copies):
            cells.append((port, number, name, trans * box))

errors = []
worst = {}
for category, polygon, values in markers:
    layer = category.split("_", 1)[-1]
    if not category.startswith("Ant.b_") or layer not in CUMULATIVE:
        errors.append(f"{category} at {polygon[0]}")
        continue
    ratio = values.get(CUMULATIVE[layer])
    if ratio is None:
        fail(f"a marker of {category} has no {CUMULATIVE[layer]}")
    center = kdb.DPoint(sum(x for x, _ in polygon) / len(polygon), sum(y for _, y in polygon) / len(polygon))
    if ratio >= arguments.limit:
        errors.append(f"{category} ratio {ratio:.1f} at ({center.x:.2f} {center.y:.2f})")
    for port, number, name, box in cells:
        if box.contains(center):
            key = (port, number, name)
            if ratio > worst.get(key, (0.0, ""))[0]:
                worst[key] = (ratio, layer)

ports = sorted(inputs)
print(f"{len(markers)} markers at ratios of {arguments.floor:.0f} and over, {len(ports)} partition inputs in "
      f"{len(copies)} copies")
for (port, number, name), (ratio, layer) in sorted(worst.items(), key=lambda item: -item[1][0]):
    print(f"copy {number} {port} ({name}): {ratio:.1f} up to {layer}")
if worst:
    summary = f"worst partition input {max(ratio for ratio, _ in worst.values()):.1f}"
else:
    summary = f"every partition input under {arguments.floor:.0f}"
if errors:
    for line in errors[:20]:
        print(line)
    print(f"ANTENNA INPUTS FAIL: {len(errors)} markers at or over the limit of {arguments.limit:.0f} or of another "
          f"rule; {summary}")
    sys.exit(1)
print(f"ANTENNA INPUTS PASS: no marker at or over the limit of {arguments.limit:.0f}; {summary}")
