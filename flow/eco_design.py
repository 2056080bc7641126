#!/usr/bin/env python3
import json
import sys

# The patched copy's design file: the level's own, with the RTL and bench read from the copy.
if len(sys.argv) != 4:
    raise SystemExit("usage: eco_design.py DESIGN_JSON TREE OUT")
design_path, tree, out = sys.argv[1:4]
with open(design_path) as file:
    design = json.load(file)


def moved(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{tree}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
with open(out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
