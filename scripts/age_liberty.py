#!/usr/bin/env python3
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def refuse(message):
    print(f"age_liberty: {message}", file=sys.stderr)
    sys.exit(1)


def grade_defaults(path):
    text = open(path).read()
    match = re.search(r"array set grade \{([^}]*)\}", text)
    if not match:
        refuse(f"{path} keeps no 'array set grade' list")
    words = match.group(1).split()
    values = dict(zip(words[0::2], words[1::2]))
    try:
        return {key: float(values[key]) for key in ("late", "early", "aging", "fast_early")}
    except (KeyError, ValueError):
        refuse(f"{path} lacks a number for late, early, aging or fast_early")


def corner_derates(path, corner):
    text = open(path).read()
    match = re.search(r"\b" + re.escape(corner) + r" \{([^}]*)\}", text)
    if not match:
        refuse(f"{path} has no corner {corner}")
    derates = {}
    for side, kind, value in re.findall(r"set_timing_derate -(late|early) -(cell|net)_delay ([0-9.]+)", match.group(1)):
        derates[side, kind] = float(value)
    if len(derates) != 4:
        refuse(f"{path} gives no late and early cell and net derate at {corner}")
    return derates


def aging_factors(grade_script, grade_sdc, corner):
    grade = grade_defaults(grade_script)
    derates = corner_derates(grade_sdc, corner)
    late = derates["late", "cell"] / grade["late"]
    early = derates["early", "cell"] / grade["early"]

    # the grade's own named factors are the only ones allowed, so a stale grade.sdc is caught here
    late = min((1.0, grade["aging"]), key=lambda value: abs(value - late))
    early = min((1.0, grade["fast_early"]), key=lambda value: abs(value - early))
    if abs(derates["late", "cell"] - grade["late"] * late) > 1e-6:
        refuse(f"late cell derate {derates['late', 'cell']} at {corner} is neither the OCV nor the OCV with aging")
    if abs(derates["early", "cell"] - grade["early"] * early) > 1e-6:
        refuse(f"early cell derate {derates['early', 'cell']} at {corner} is neither the OCV nor the OCV with aging")
    return late, early


def number(value):
    text = f"{value + 0.0:.5f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


# timing groups as [pin, related pin, type, early, first line, last line]
def timing_groups(lines):
    groups = []
    pin = None
    group = None
    depth = 0
    for index, line in enumerate(lines):
        match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match and group is None:
            pin = match.group(1)
        if group is None and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            group = {"pin": pin, "related": None, "type": None, "early": False, "first": index, "tables": False}
            depth = 0
        if group is None:
            continue
        depth += line.count("{") - line.count("}")
        match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?', line)
        if match:
            group["related"] = match.group(1)
        match = re.match(r"\s*timing_type\s*:\s*([a-z_]+)", line)
        if match:
            group["type"] = match.group(1)
        if re.match(r"\s*sdf_cond\s*:", line):
            if group["tables"]:
                refuse(f"line {index + 1}: sdf_cond follows a table, so the group's side is unknown at its tables")
            group["early"] = True
        if re.match(r"\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(", line):
            group["tables"] = True
        if depth == 0:
            group["last"] = index
            groups.append(group)
            group = None
    return groups


def table_values(lines, first, last):
    values = []
    for line in lines[first:last + 1]:
        for quoted in re.findall(r'"([^"]*)"', line):
            values += [float(word) for word in quoted.split(",") if word.strip()]
    return values


def main():
    parser = argparse.ArgumentParser(description="Liberty view of a level with the long-life aging in its tables")
    parser.add_argument("plain")
    parser.add_argument("corner")
    parser.add_argument("output")
    parser.add_argument("--grade-sdc", default=os.path.join(ROOT, "constraints", "grade.sdc"))
    parser.add_argument("--grade-script", default=os.path.join(ROOT, "scripts", "grade.tcl"))
    arguments = parser.parse_args()

    late, early = aging_factors(arguments.grade_script, arguments.grade_sdc, arguments.corner)
    lines = open(arguments.plain).read().split("\n")
    groups = timing_groups(lines)

    # largest clock insertion per clock pin
    insertion = {}
    for group in groups:
        if group["type"] == "max_clock_tree_path":
            values = table_values(lines, group["first"], group["last"])
            insertion[group["pin"]] = max(values + [insertion.get(group["pin"], 0.0)])

    # the view's early twin of each late delay arc
    arcs = {}
    for group in groups:
        if group["type"] in ("rising_edge", "falling_edge", "combinational"):
            key = (group["pin"], group["related"], group["type"])
            arcs.setdefault(key, set()).add(group["early"])
    for key, sides in arcs.items():
        if sides != {False, True}:
            refuse(f"{arguments.plain}: arc {key[1]} to {key[0]} has no early and late group, so one factor can't serve both")

    changed = list(lines)
    for group in groups:
        kind = group["type"]
        if kind in ("rising_edge", "falling_edge", "combinational", "minimum_period", "min_pulse_width",
                    "max_clock_tree_path", "min_clock_tree_path"):
            factor = early if group["early"] or kind == "min_clock_tree_path" else late
            scale = lambda value: value * factor
        elif re.match(r"(setup|recovery|hold|removal)_(rising|falling)$", kind):
            if group["related"] not in insertion:
                refuse(f"{arguments.plain}: clock {group['related']} has no max_clock_tree_path")
            clock = insertion[group["related"]]
            # a check is its late path less its early one, with the clock insertion on one side of it, so only that
            # part is aged on its own side; the largest insertion of the clock bounds the part from above
            if kind.startswith(("setup", "recovery")):
                scale = lambda value, clock=clock: late * (value + clock) - early * clock
            else:
                scale = lambda value, clock=clock: early * value + (late - early) * clock
        else:
            refuse(f"{arguments.plain}: timing type {kind} on pin {group['pin']} has no aging rule")

        table = None
        inside = False
        for index in range(group["first"], group["last"] + 1):
            line = changed[index]
            match = re.match(r"\s*([a-z_0-9]+)\s*\(", line)
            if match and match.group(1) != "values":
                table = match.group(1)
            if table not in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                continue
            if re.match(r"\s*values\s*\(", line):
                inside = True
            if not inside:
                continue
            changed[index] = re.sub(
                r'"([^"]*)"',
                lambda quoted: '"' + ",".join(number(scale(float(word))) for word in quoted.group(1).split(",")) + '"',
                line)
            if ");" in line:
                inside = False

    # library name and provenance
    for index, line in enumerate(changed):
        match = re.match(r"(\s*library\s*\(\s*)([^)\s]+)(\s*\).*)", line)
        if match:
            changed[index] = f"{match.group(1)}{match.group(2)}_aged{match.group(3)}"
            break
    else:
        refuse(f"{arguments.plain} has no library group")
    header = (f"/* generated by scripts/age_liberty.py from {os.path.basename(arguments.plain)} at {arguments.corner}, "
              f"aging factor {late:g} late and {early:g} early, do not edit */")

    with open(arguments.output, "w") as output:
        output.write("\n".join([header] + changed))
    print(f"wrote {arguments.output}: {len(groups)} timing groups, late x{late:g}, early x{early:g}")


if __name__ == "__main__":
    main()
