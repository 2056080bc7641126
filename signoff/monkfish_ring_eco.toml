# The bumps file is written by the power grid stage, and the committed copy must equal the built one. The
# logic file lists the block's crossings, scan and allowed structures.
# The block's metal-only ECO is judged in the 1.2 GHz grade, the faster of the two that the layout
# serves.
include = [
    "signoff/monkfish_ring_1200.limits.toml",
    "signoff/monkfish_ring_bumps.toml",
    "signoff/monkfish_ring_logic.toml",
]
design = "$build/eco/monkfish_ring/monkfish_ring.json"

# The block's deck and timing runs take several times a tile's.
patience = 2

# The block's metal-only ECO, which make eco-trial-block builds from the frozen block. Built files, under
# the folder that -D build=FOLDER names. The tile's views and GDS are those of the frozen tile. The design
# file, RTL and bench are the ECO's copy's, which make writes, and the netlist reference is that copy's
# synthesized netlist.
[vars]
build = "build"
tile_views = "$build/ring_tile/views"

[files]
synth = "$build/eco/monkfish_ring/synth/monkfish_ring.v"
def = "$build/eco/monkfish_ring/final.def"
gds = "$build/eco/monkfish_ring/final.gds"

# FROZEN DESIGN
# A metal-only fix changes metal alone, so the cells stay as they are, fill included. Its nets are routed on
# M1 to M4 and reach the cells' pins through V1 and M1, so that only the masks of M1 to M4 and V1 to V3
# change. Every layer from V4 up must stay as it is.
[frozen]
start = "$build/monkfish_ring/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "A metal-only fix is built from spares on the base layers of the release that it revises, and its wires keep to M1 to M4 and V1 to V3, so that it needs the fewest new masks."

# THE FIX'S OWN TARGETS
# Spares alone: no cell is added, removed, resized or moved.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# POWER
# Power and drop are taken over the workload's saturated window of neighbour traffic, which the bench
# prints, and not over its warm-up and drain.
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/monkfish_ring_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/monkfish_ring_1200_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/monkfish_ring_1200_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/monkfish_ring_1200_mbist.sdc"]

# Each of the tile's timing views is written in a session with that corner alone.
[[macro]]
name = "ring_tile"
lef = "$tile_views/ring_tile.lef"
gds = "$build/ring_tile/final.gds"
lib = { slow = "$tile_views/ring_tile_ss.lib", typical = "$tile_views/ring_tile_tt.lib", fast = "$tile_views/ring_tile_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/lib/sim/fakeram_256x128.sv"]

# RESET PINS IN SHIFT
# The tester drives them in step with the shift clock, as it does the scan ports.
[[timing.port]]
name = "*_rst_n"
modes = ["shift"]
input_ns = [0.0, 4.5]

# PORTS OUTSIDE THE LOCKED MODES
# The scan ports keep 45% of the ring period in the functional modes, and the engine and AHB ports keep
# their functional budgets in shift.
[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
load_ff = 10

[[timing.port]]
name = "eng*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
load_ff = 10

# GENERATED FILES
[[rebuilt]]
committed = "signoff/monkfish_ring_bumps.toml"
built = "$build/monkfish_ring/monkfish_ring.bumps.toml"
