# The wide-memory derivative of the block: one fakeram7_256x256 a bank in place of two fakeram_256x128, in
# the standard block's outline, pins and bumps, at 1.06 GHz only. The bumps file is written by its power
# grid stage, and the committed copy must equal the built one. Its logic file is the standard block's,
# since the two share their RTL and, but for the macros, their instance names.
include = [
    "signoff/monkfish_ring_wide.limits.toml",
    "signoff/monkfish_ring_wide_bumps.toml",
    "signoff/monkfish_ring_logic.toml",
]
design = "$build/tree/monkfish_ring_wide.json"

# The block's deck and timing runs take several times a tile's.
patience = 2

# Built files, under the folder that -D build=FOLDER names. The tile's views are its routed ones; the early
# run before routing names the placed tile's abstract with -D tile_views=FOLDER.
[vars]
build = "build"
tile_views = "$build/ring_tile/views"

[files]
synth = "$build/monkfish_ring_wide/synth/monkfish_ring_wide.v"
def = "$build/monkfish_ring_wide/final.def"
gds = "$build/monkfish_ring_wide/final.gds"

# TARGETS OF THE DERIVATIVE AT 1.06 GHZ
# Power in the saturated window may be at most the standard block's 143.76 mW (Release 1.4, release-8)
# less four macros at 6.98 mW each (2.98 mW of the view and the 4 mW that each counts), which is
# 115.84 mW, and 0.66 mW for the banks' new wiring. Setup at SS in every mode and hold at FF keep the
# standard's targets.
[[goal]]
figure = "power_mw"
max = 116.5

[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.0121

# POWER
# Power and drop are taken over the workload's saturated window of neighbour traffic, which the bench
# prints, and not over its warm-up and drain.
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/monkfish_ring_wide_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/monkfish_ring_wide_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/monkfish_ring_wide_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/monkfish_ring_wide_mbist.sdc"]

# Each of the tile's timing views is written in a session with that corner alone. The tile's verdict and
# power are those of its standard-grade run: left unnamed, the block took the 1.2 GHz tile's run, and
# counted each tile at 10.85 mW in place of 9.59 mW.
[[macro]]
name = "ring_tile"
report = "$build/signoff/ring_tile/report.json"
lef = "$tile_views/ring_tile.lef"
gds = "$build/ring_tile/final.gds"
lib = { slow = "$tile_views/ring_tile_ss.lib", typical = "$tile_views/ring_tile_tt.lib", fast = "$tile_views/ring_tile_ff.lib" }

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/lib/sim/fakeram7_256x256.sv"]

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
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]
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
committed = "signoff/monkfish_ring_wide_bumps.toml"
built = "$build/monkfish_ring_wide/monkfish_ring_wide.bumps.toml"
