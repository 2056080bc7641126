include = "signoff/ring_tile.limits.toml"
design = "designs/ring_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/ring_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ring_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ring_tile_capture.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/lib/sim/fakeram_256x128.sv"]

# PORT BUDGETS
# Derived from the block's budgets in the constraints note: each splits one path between the tile and
# the top or the neighbouring tile.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
input_ns = [0.020, 0.520]

[[timing.port]]
name = "ring_out_*"
output_ns = [-0.020, 0.560]

[[timing.port]]
name = "eng_*"
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "spill_credit"
input_ns = [0.020, 0.350]

[[timing.port]]
name = "refill_*"
input_ns = [0.020, 0.350]
output_ns = [-0.020, 0.563]

[[timing.port]]
name = "spill_*"
output_ns = [-0.020, 0.563]

[[timing.port]]
name = "cfg_*"
input_ns = [0.020, 0.450]

[[timing.port]]
name = "stop_id*"
input_ns = [0.020, 0.450]

[[timing.port]]
name = "stat_*"
output_ns = [-0.020, 0.563]

[[timing.port]]
name = "ring_rst*"
input_ns = [0.020, 0.350]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [5.0, 5.2]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func", "capture"]
input_ns = [0.472, 0.672]

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_ns = [0.0, 0.200]
load_ff = 10
