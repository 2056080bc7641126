set tile_mode capture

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

# Capture runs with the chip in test mode.
set_case_analysis 1 [get_ports test_mode]
# Launch and capture at speed go through the functional inputs of the scan flops.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND PORT BUDGETS
set tile_constraints [file dirname [info script]]
source [file join $tile_constraints ring_tile_drivers.sdc]
source [file join $tile_constraints ring_tile_ports.sdc]
