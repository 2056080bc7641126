# The 1.2 GHz grade, shift mode: the clocks of the standard grade's shift, with the port budgets
# of the 1.2 GHz grade.
# Every other constraint is the standard grade's file, which this one sources.
set ring_grade_period 833
source [file join [file dirname [info script]] ring_tile_shift.sdc]
unset ring_grade_period
