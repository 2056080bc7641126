set block_mode func

# RING_CLK
create_clock -name ring_clk -period 943 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# FAB_CLK
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# TCK
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# The chip ties test_mode low in functional operation.
set_case_analysis 0 [get_ports test_mode]
# The chip ties scan_en low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND PORT BUDGETS
set block_constraints [file dirname [info script]]
source [file join $block_constraints monkfish_ring_drivers.sdc]
source [file join $block_constraints monkfish_ring_ports.sdc]
