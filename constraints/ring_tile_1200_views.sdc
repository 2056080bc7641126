# The 1.2 GHz grade, the functional mode without a driving cell for the tile's timing views: the
# ring clock at 833 ps.
# Every other constraint is the standard grade's file, which this one sources.
set ring_grade_period 833
source [file join [file dirname [info script]] ring_tile_views.sdc]
unset ring_grade_period
