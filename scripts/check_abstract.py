#!/usr/bin/env python3
"""Checks a partition's abstract against its routed layout: blocked layers, pin openings and antenna figures."""
import argparse
import re
import sys

import klayout.db as kdb

GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_abstract(path, units):
    text = open(path).read()
    macro = re.search(r"\nMACRO (\S+)\n(.*?)\nEND \1\n", text, re.S)
    name, body = macro.group(1), macro.group(2)
    width, height = map(float, re.search(r"SIZE (\S+) BY (\S+) ;", body).groups())
    pins = {}
    for pin, pin_body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", body, re.S):
        direction = re.search(r"DIRECTION (\w+)", pin_body).group(1)
        use = re.search(r"USE (\w+)", pin_body).group(1)
        figures = {}
        for keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            values = [float(value) for value in re.findall(keyword + r" (\S+)", pin_body)]
            figures[keyword] = max(values) if values else None
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^\n]*\n?)+)", pin_body):
            for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", rects):
                shapes.append((layer, box(rect, units)))
        pins[pin] = {"direction": direction, "use": use, "shapes": shapes, **figures}
    obstruction = {}
    obs_body = re.search(r"\n  OBS\n(.*?)\n  END", body, re.S).group(1)
    for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^\n]*\n?)*)", obs_body):
        region = obstruction.setdefault(layer, kdb.Region())
        for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", rects):
            region.insert(box(rect, units))
    return name, kdb.Box(0, 0, round(width * units), round(height * units)), pins, obstruction


def box(numbers, units):
    x0, y0, x1, y1 = (round(float(number) * units) for number in numbers)
    return kdb.Box(x0, y0, x1, y1)


def read_cell_figures(path):
    figures = {}
    macro = pin = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
        elif words and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and macro and pin:
            figures.setdefault((macro, pin), {}).setdefault(words[0], 0.0)
            figures[(macro, pin)][words[0]] += float(words[1])
    return figures


def read_port_nets(path):
    text = open(path).read()
    masters = dict(re.findall(r"\n\s*- (\S+) (\S+)", text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]))
    nets = {}
    for block in text[text.index("\nNETS"):text.index("END NETS")].split(";"):
        ports = re.findall(r"\( PIN (\S+) \)", block)
        if ports:
            terminals = [(masters.get(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", block)
                         if instance != "PIN"]
            for port in ports:
                nets[port] = terminals
    return nets


parser = argparse.ArgumentParser()
parser.add_argument("abstract", help="the partition's LEF abstract")
parser.add_argument("--def", dest="layout_def", required=True, help="the routed partition's DEF")
parser.add_argument("--gds", required=True, help="the routed partition's GDS")
parser.add_argument("--cells", required=True, help="the standard cells' LEF")
parser.add_argument("--blocked", default="Metal1 Metal2 Metal3 Metal4 Metal5")
parser.add_argument("--free", default="TopMetal2")
parser.add_argument("--clearance", type=float, default=0.52, help="least free room beside a pin, in microns")
parser.add_argument("--access", type=float, default=0.6, help="greatest reach of an opening from its pin")
parser.add_argument("--tolerance", type=float, default=0.002, help="antenna areas, in square microns")
arguments = parser.parse_args()

units = 1000
name, outline, pins, obstruction = read_abstract(arguments.abstract, units)
signal_pins = {pin: data for pin, data in pins.items() if data["use"] not in ("POWER", "GROUND")}
blocked = arguments.blocked.split()
clearance = round(arguments.clearance * units)
access = round(arguments.access * units)
whole = kdb.Region(outline)

# blocked layers
for layer in blocked:
    region = obstruction.get(layer, kdb.Region())
    free = whole - region
    pin_region = kdb.Region([shape for pin in signal_pins.values() for pin_layer, shape in pin["shapes"]
                             if pin_layer == layer])
    stray = free - (pin_region.sized(access) & whole)
    lonely = free.merged().not_interacting(pin_region)
    check(stray.is_empty() and lonely.is_empty(),
          f"{layer}: the outline is blocked but for {free.merged().count()} openings round "
          f"{pin_region.count()} pins, {free.area() / units ** 2:.1f} um2 free")

# every pin reaches the outline's edge through room enough for the widest wire
border = kdb.Region(outline) - kdb.Region(outline.enlarged(-1, -1))
closed = []
for pin, data in sorted(signal_pins.items()):
    for layer, shape in data["shapes"]:
        free = whole - obstruction.get(layer, kdb.Region())
        room = kdb.Region(shape).sized(clearance) & whole
        opening = free.merged().interacting(kdb.Region(shape))
        if layer not in blocked or not (room - free).is_empty() or opening.interacting(border).is_empty():
            closed.append(f"{pin} on {layer}")
check(not closed, f"every one of {len(signal_pins)} pins has an opening to the outline's edge with "
      f"{arguments.clearance} um beside it" + (f"; closed: {', '.join(closed[:10])}" if closed else ""))

# layers that the top keeps for itself
for layer in arguments.free.split():
    used = [pin for pin, data in pins.items() if any(pin_layer == layer for pin_layer, _ in data["shapes"])]
    check(layer not in obstruction and not used, f"{layer}: no obstruction and no pin")

# the partition's own metal that the top cannot see in a pin's opening: all but the pin's own net on that layer
# and the other pins' shapes
layout = kdb.Layout()
layout.read(arguments.gds)
cell = layout.cell(name)
scale = layout.dbu * units
foreign = []
for layer in blocked:
    pin_region = kdb.Region([shape for pin in signal_pins.values() for pin_layer, shape in pin["shapes"]
                             if pin_layer == layer])
    if pin_region.is_empty():
        continue
    window = pin_region.bbox().enlarged(10 * access, 10 * access)
    search = kdb.DBox(window.left / units, window.bottom / units, window.right / units, window.top / units)
    metal = kdb.Region(cell.begin_shapes_rec_touching(layout.layer(GDS_LAYERS[layer], 0), search)).transformed(
        kdb.ICplxTrans(scale)).merged()
    for pin, data in sorted(signal_pins.items()):
        for pin_layer, shape in data["shapes"]:
            if pin_layer != layer:
                continue
            opening = kdb.Region(shape).sized(access) & whole
            hidden = ((metal - metal.interacting(kdb.Region(shape))) - pin_region) & opening
            if not hidden.is_empty():
                foreign.append(f"{pin} ({hidden.bbox().left / units:.2f} {hidden.bbox().bottom / units:.2f})")
check(not foreign, "no metal of the partition that the top cannot see lies in a pin's opening"
      + (f"; {len(foreign)} openings hold such metal: {', '.join(foreign[:10])}" if foreign else ""))

# antenna figures against the routed netlist
cells = read_cell_figures(arguments.cells)
nets = read_port_nets(arguments.layout_def)
wrong = []
diodes = 0
for pin, data in sorted(signal_pins.items()):
    gate = diff = 0.0
    for master, terminal in nets.get(pin, []):
        figures = cells.get((master, terminal), {})
        gate += figures.get("ANTENNAGATEAREA", 0.0)
        diff += figures.get("ANTENNADIFFAREA", 0.0)
    if data["direction"] == "INPUT":
        diodes += diff > 0
        written = (data["ANTENNAGATEAREA"] or 0.0, data["ANTENNADIFFAREA"] or 0.0)
        if abs(written[0] - gate) > arguments.tolerance or abs(written[1] - diff) > arguments.tolerance \
           or (gate > 0 and data["ANTENNAGATEAREA"] is None):
            wrong.append(f"{pin} gate {written[0]:.4f}/{gate:.4f} diffusion {written[1]:.4f}/{diff:.4f}")
    elif data["direction"] == "OUTPUT":
        if data["ANTENNADIFFAREA"] is None or abs(data["ANTENNADIFFAREA"] - diff) > arguments.tolerance:
            wrong.append(f"{pin} diffusion {data['ANTENNADIFFAREA']}/{diff:.4f}")
inputs = sum(data["direction"] == "INPUT" for data in signal_pins.values())
outputs = sum(data["direction"] == "OUTPUT" for data in signal_pins.values())
check(not wrong, f"antenna figures of {inputs} inputs ({diodes} with a diode) and {outputs} outputs match the "
      f"routed layout" + (f"; differ (written/layout): {'; '.join(wrong[:10])}" if wrong else ""))

if failures:
    print(f"ABSTRACT FAIL: {len(failures)} checks failed")
    sys.exit(1)
print("ABSTRACT PASS")
