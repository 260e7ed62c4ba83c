#!/usr/bin/env python3
"""Adds the counterexamples of an eqcheck report (register by register) to the cone patch's list of leaf values."""

import json
import sys

report, witnesses = sys.argv[1], sys.argv[2]
found = json.load(open(report))
known = json.load(open(witnesses))
for failing, difference in zip(found["diagnosis"]["failing"], found["comparison"]["differences"]):
    leaves = dict(difference.get("witness", {}))
    leaves.update(failing.get("leaves", {}))
    known.append(leaves)
if not found["diagnosis"]["failing"]:
    sys.exit("eco_witnesses: the report lists no failing point")
json.dump(known, open(witnesses, "w"), indent=0, sort_keys=True)
print("eco_witnesses: %d counterexamples in all" % len(known))
