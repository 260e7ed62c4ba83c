#!/usr/bin/env python3
"""Cells of a routed level by kind (hold cells, repeaters, clock buffers, diodes), from its DEF."""
import argparse
import re
import sys
from collections import Counter

KINDS = [
    ("hold cells", re.compile(r"^hold\d+$")),
    ("repeaters", re.compile(r"^(rebuffer|fanout|load_slew|input|output|split|wire|max_length|place)\d+$")),
    ("clock buffers", re.compile(r"^(clkbuf_|clkload|.*_clock_delay\d+$)")),
    ("diodes", re.compile(r"^(ANTENNA|antenna|diode)")),
]


def sizes(lefs):
    found = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                found[name] = float(words[1]) * float(words[3])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    area_of = sizes(args.lef)
    count = Counter()
    area = Counter()
    in_components = False
    for line in open(args.def_file):
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"\s*- (\S+) (\S+)", line) if in_components else None
        if not match:
            continue
        name, master = match.groups()
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if master not in area_of:
            sys.exit(f"added cells: no size for {master}")
        kind = "other cells"
        for label, pattern in KINDS:
            if pattern.match(name):
                kind = label
                break
        if master == "sg13g2_antennanp":
            kind = "diodes"
        if not master.startswith("sg13g2_"):
            kind = "macros"
        count[kind] += 1
        area[kind] += area_of[master]
    for label in [kind for kind, _ in KINDS] + ["other cells", "macros"]:
        print(f"{label:14s} {count[label]:8d} {area[label]:12.0f} um2")
    print(f"{'total':14s} {sum(count.values()):8d} {sum(area.values()):12.0f} um2")


if __name__ == "__main__":
    main()
