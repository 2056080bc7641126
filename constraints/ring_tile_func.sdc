set tile_mode func

# RING_CLK
create_clock -name ring_clk -period 943 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# The top ties test_mode low in functional operation.
set_case_analysis 0 [get_ports test_mode]
# The top ties scan_en low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND PORT BUDGETS
set tile_constraints [file dirname [info script]]
source [file join $tile_constraints ring_tile_drivers.sdc]
source [file join $tile_constraints ring_tile_ports.sdc]
