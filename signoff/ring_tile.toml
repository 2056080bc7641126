include = "signoff/ring_tile.limits.toml"
design = "$build/tree/ring_tile.json"

# Built files, under the folder that -D build=FOLDER names.
[vars]
build = "build"

[files]
synth = "$build/ring_tile/synth/ring_tile.v"
def = "$build/ring_tile/final.def"
gds = "$build/ring_tile/final.gds"

# RELEASE 1.4 TARGETS AT 1.06 GHZ
# The layout is built for the 1.2 GHz grade. At 1.06 GHz its power in the saturated window may be no higher
# than Release 1.2's (10.14 mW), since the faster grade may spend at most what Release 1.3 took back.
# Setup at SS in every mode and hold at FF stay at Release 1.3's targets (+47.0 and +9.1 ps, 1.2's figures).
[[goal]]
figure = "power_mw"
max = 10.14

[[goal]]
figure = "setup_slack_ns"
min = 0.047

[[goal]]
figure = "hold_slack_ns"
min = 0.0091

# POWER
# Power and drop are taken over the workload's saturated window of neighbour traffic, which the bench
# prints, and not over its warm-up and drain.
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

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
input_ns = [0.010, 0.520]

[[timing.port]]
name = "ring_out_*"
output_ns = [-0.010, 0.560]

[[timing.port]]
name = "eng_in_*"
input_ns = [-0.030, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "eng_out_*"
input_ns = [-0.030, 0.420]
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
name = "eng_rst_early"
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

# SCAN
# The flops become scan flops and the chains are stitched during layout, so the netlists are compared
# with the enable held off and the rewired scan ports left out.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow, after synthesis"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["eng_out_tdata[248]", "eng_out_tdata[255]", "spill_data[248]", "spill_data[255]"]
reason = "the interface defines bits 255 and 248 of a delivered or spilled record as 0"

[[allow]]
what = "unread_input"
names = ["eng_in_tdata[248]", "eng_in_tdata[249]", "eng_in_tdata[250]", "eng_in_tdata[251]", "eng_in_tdata[255]", "refill_data[248]", "refill_data[255]", "test_mode"]
reason = "the stop writes valid, source and reserve itself at ingress and ignores bits 255 and 248 of a refilled record, as the interface says; test_mode has no use inside the tile, whose clock gates take scan_en"
