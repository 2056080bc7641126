include = "signoff/monkfish_ring.limits.toml"
design = "designs/monkfish_ring.json"

[vars]
build = "build"

[[mode]]
name = "func"
sdc = ["constraints/monkfish_ring_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/monkfish_ring_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/monkfish_ring_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/monkfish_ring_mbist.sdc"]

# The tile's abstract comes from its own flow, written from its placed database until it is routed. Its
# timing views follow with routing, one a corner.
[[macro]]
name = "ring_tile"
lef = "$build/monkfish_ring/tile/ring_tile.lef"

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
