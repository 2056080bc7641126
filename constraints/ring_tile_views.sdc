set tile_mode func

# GRADE
# The functional ring period of the speed grade: 943 ps in the standard grade. The 1.2 GHz grade's mode
# files set it to 833 ps and source these files.
if {![info exists ring_grade_period]} {
    set ring_grade_period 943
}

# RING_CLK
create_clock -name ring_clk -period $ring_grade_period [get_ports ring_clk]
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
