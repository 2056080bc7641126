#!/usr/bin/env python3
import json
import sys

# The patched copy's design file: the level's own, with the RTL and bench read from the copy. With a
# grade, the ring clock takes that grade's period, which the bench's runs then apply, and the flow's
# constraints are the grade's.
GRADES = {"1200": 0.833}
if len(sys.argv) not in (4, 5):
    raise SystemExit("usage: eco_design.py DESIGN_JSON TREE OUT [GRADE]")
design_path, tree, out = sys.argv[1:4]
grade = sys.argv[4] if len(sys.argv) == 5 else None
if grade is not None and grade not in GRADES:
    raise SystemExit(f"eco_design.py: no grade {grade}; the grades are {', '.join(GRADES)}")
with open(design_path) as file:
    design = json.load(file)


def moved(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{tree}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
if grade is not None:
    ring = [clock for clock in design["clocks"] if clock["port"] == "ring_clk"]
    if len(ring) != 1:
        raise SystemExit(f"eco_design.py: {design_path} has no single ring_clk")
    ring[0]["period_ns"] = GRADES[grade]
    ring[0]["target_ns"] = GRADES[grade]
    sdc = [path.replace(f"{design['top']}_", f"{design['top']}_{grade}_", 1) for path in design["flow"]["sdc"]]
    if sdc == design["flow"]["sdc"]:
        raise SystemExit(f"eco_design.py: {design_path} names no constraints of its level")
    design["flow"]["sdc"] = sdc
with open(out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
