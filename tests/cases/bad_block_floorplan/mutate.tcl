lassign $argv good_def bad_def
set input [open $good_def]
set output [open $bad_def w]
set dbu 1000
while {[gets $input line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> dbu

    # Stop 5 of the lower row stands upright.
    regsub {^(\s*- u_tile5 ring_tile \+ \w+ \( -?\d+ -?\d+ \)) S ;} $line {\1 N ;} line

    # Bank 1's west macro is not mirrored.
    regsub {^(\s*- u_bank1\S+u_macro \S+ \+ \w+ \( -?\d+ -?\d+ \)) FN ;} $line {\1 N ;} line

    # Stop 1 moves 4 um west, which widens its channel to stop 2.
    if {[regexp {^(\s*- u_tile1 ring_tile \+ \w+ \( )(-?\d+)( .*)$} $line -> head x tail]} {
        set line "$head[expr {$x - 4 * $dbu}]$tail"
    }
    puts $output $line
}
close $input
close $output
