# The 1.2 GHz grade of the tile: the same layout as signoff/ring_tile.toml, with the ring clock at 833 ps
# in func and capture, the bench at that period and the port budgets of that grade.
include = "signoff/ring_tile_1200.limits.toml"
design = "$build/tree/ring_tile_1200.json"

# Built files, under the folder that -D build=FOLDER names.
[vars]
build = "build"

[files]
synth = "$build/ring_tile/synth/ring_tile.v"
def = "$build/ring_tile/final.def"
gds = "$build/ring_tile/final.gds"

# POWER
# Power and drop are taken over the workload's saturated window of neighbour traffic, which the bench
# prints, and not over its warm-up and drain.
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/ring_tile_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ring_tile_1200_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ring_tile_1200_capture.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/lib/sim/fakeram_256x128.sv"]

# PORT BUDGETS
# The 1.2 GHz grade's split, from the top's delays measured on the routed block of Release 1.3, in the
# constraints note: each splits one path between the tile and the top or the neighbouring tile.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
input_ns = [0.010, 0.590]

[[timing.port]]
name = "ring_out_*"
output_ns = [-0.010, 0.613]

[[timing.port]]
name = "eng_in_*"
input_ns = [-0.030, 0.430]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "eng_out_*"
input_ns = [-0.030, 0.430]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "spill_credit"
input_ns = [0.020, 0.400]

[[timing.port]]
name = "refill_*"
input_ns = [0.020, 0.400]
output_ns = [-0.020, 0.500]

[[timing.port]]
name = "spill_*"
output_ns = [-0.020, 0.500]

[[timing.port]]
name = "cfg_*"
input_ns = [0.020, 0.500]

[[timing.port]]
name = "stop_id*"
input_ns = [0.020, 0.500]

[[timing.port]]
name = "stat_*"
output_ns = [-0.020, 0.455]

[[timing.port]]
name = "ring_rst*"
input_ns = [0.020, 0.240]

[[timing.port]]
name = "eng_rst_early"
input_ns = [0.020, 0.240]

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
input_ns = [0.417, 0.617]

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
