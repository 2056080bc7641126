# The wide-memory derivative: the standard block with one fakeram7_256x256 a bank in place of two
# fakeram_256x128, in the same outline. Every other limit is the standard grade's.
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x256 = 4.0 }

[[timing.clock]]
name = "ring_clk"
modes = ["func", "capture", "mbist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["func", "capture", "mbist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "eng*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "ahb_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
load_ff = 10

[[timing.port]]
name = "tap_*"
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0, 45]
output_pct = [0, 45]
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
load_ff = 10

[[goal]]
figure = "bench_throughput_pct"
min = 99

[[goal]]
figure = "die_area_um2"
max = 83871
