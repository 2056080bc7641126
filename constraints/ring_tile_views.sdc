set tile_mode func

# RING_CLK
create_clock -name ring_clk -period 943 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# The top ties test_mode low in functional operation.
set_case_analysis 0 [get_ports test_mode]
# The top ties scan_en low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# PORT BUDGETS
# The functional mode without a driving cell, for the tile's timing views: a driver on the clock port
# would be counted into every arc of a view.
set tile_constraints [file dirname [info script]]
source [file join $tile_constraints ring_tile_ports.sdc]
