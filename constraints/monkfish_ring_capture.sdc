set block_mode capture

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

# FAB_CLK
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# TCK
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# Capture runs in test mode, with the reset synchronizers bypassed to the pins.
set_case_analysis 1 [get_ports test_mode]
# Launch and capture at speed go through the functional inputs of the scan flops.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND PORT BUDGETS
set block_constraints [file dirname [info script]]
source [file join $block_constraints monkfish_ring_drivers.sdc]
source [file join $block_constraints monkfish_ring_ports.sdc]
