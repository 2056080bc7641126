set tile_mode shift

# GRADE
# The functional ring period of the speed grade: 943 ps in the standard grade. The 1.2 GHz grade's mode
# files set it to 833 ps and source these files.
if {![info exists ring_grade_period]} {
    set ring_grade_period 943
}

# RING_CLK
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Shift runs in test mode. scan_en is left free, so that its paths are timed.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND PORT BUDGETS
set tile_constraints [file dirname [info script]]
source [file join $tile_constraints ring_tile_drivers.sdc]
source [file join $tile_constraints ring_tile_ports.sdc]
