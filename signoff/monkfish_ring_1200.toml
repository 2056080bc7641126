# The bumps file is written by the power grid stage, and the committed copy must equal the built one. The
# logic file lists the block's crossings, scan and allowed structures.
# The 1.2 GHz grade of the block: the same layout as signoff/monkfish_ring.toml, with the ring clock at
# 833 ps in func, capture and mbist, the bench at that period, and the 1.2 GHz tile's run.
include = [
    "signoff/monkfish_ring_1200.limits.toml",
    "signoff/monkfish_ring_bumps.toml",
    "signoff/monkfish_ring_logic.toml",
]
design = "$build/tree/monkfish_ring_1200.json"

# The block's deck and timing runs take several times a tile's.
patience = 2

# Built files, under the folder that -D build=FOLDER names. The tile's views are its routed ones; the early
# run before routing names the placed tile's abstract with -D tile_views=FOLDER.
[vars]
build = "build"
tile_views = "$build/ring_tile/views"

[files]
synth = "$build/monkfish_ring/synth/monkfish_ring.v"
def = "$build/monkfish_ring/final.def"
gds = "$build/monkfish_ring/final.gds"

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

# Each of the tile's timing views is written in a session with that corner alone. The tile's verdict is
# that of its 1.2 GHz run.
[[macro]]
name = "ring_tile"
report = "$build/signoff/ring_tile_1200/report.json"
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
# The scan ports keep 45% of the ring period (375 ps at 833) in the functional modes, and the engine and
# AHB ports keep their functional budgets in shift.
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
