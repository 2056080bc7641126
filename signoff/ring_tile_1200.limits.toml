# The 1.2 GHz speed grade: the limits of the standard grade with the ring clock at 0.833 ns in the
# functional and at-speed modes. Every other limit is the standard grade's.
kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "ring_clk"
modes = ["func", "capture"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"
max = 4815
