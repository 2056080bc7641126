#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

# Fill, taps, vias, the tiles and the SRAMs are passed over, so that a logic cell is moved.
PASSED_OVER = re.compile(r"^(FILLER|TAPCELL|DECAP|VIA|ring_tile|fakeram)")

parser = argparse.ArgumentParser(description="Copy a block's GDS with one standard cell of its top cell moved in x.")
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--shift", type=float, default=0.054, help="distance in um; 0 writes a plain copy")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.input)
top = layout.top_cell()

# The lowest, then leftmost logic cell, so that the same cell is moved on every run.
chosen = None
for instance in top.each_inst():
    if PASSED_OVER.match(instance.cell.name) or instance.is_regular_array():
        continue
    place = (instance.trans.disp.y, instance.trans.disp.x, instance.cell.name)
    if chosen is None or place < chosen[0]:
        chosen = (place, instance)
if chosen is None:
    sys.exit(f"move: {arguments.input} has no logic cell in its top cell")

instance = chosen[1]
name = instance.property(1) or "without a name"
step = round(arguments.shift / layout.dbu)
origin = instance.trans.disp.to_dtype(layout.dbu)
instance.transform(db.Trans(db.Vector(step, 0)))
if step:
    print(f"move: {instance.cell.name} {name} at ({origin.x:.3f}, {origin.y:.3f}) um moved by {step * layout.dbu:.3f} um in x")
else:
    print(f"move: no cell moved, {arguments.output} is a plain copy")

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(arguments.output, options)
