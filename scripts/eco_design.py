#!/usr/bin/env python3
"""Write a design description whose RTL and testbench files are those of the patched copy."""
import json
import sys

design_file, source_dir = sys.argv[1], sys.argv[2].rstrip("/")


def patched(path):
    if path.split("/")[0] in ("rtl", "tb"):
        return f"{source_dir}/{path}"
    return path


design = json.load(open(design_file))
design["files"] = [patched(path) for path in design["files"]]
design["inc"] = [patched(path) for path in design["inc"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [patched(path) for path in design["bench"]["inc"]]
design["model"] = patched(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
