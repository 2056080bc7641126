# The 1.2 GHz grade, functional mode: the ring clock at 833 ps.
# Every other constraint is the standard grade's file, which this one sources.
set ring_grade_period 833
source [file join [file dirname [info script]] ring_tile_func.sdc]
unset ring_grade_period
