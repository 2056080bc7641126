# Leaves one scan flop out of its chain: the next flop takes the skipped one's scan input.
lassign $argv source target

set file [open $source]
set lines [split [read $file] "\n"]
close $file

# SCAN FLOPS
# Each scan flop's output and scan input net, and the line that holds its scan input.
set instance ""
set output_of {}
set flops {}
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*SDF\S+\s+(\S+)\s*\(} $line -> name]} {
        set instance $name
        set output ""
    }
    if {$instance eq ""} continue
    if {[regexp {\.QN\(([^)]*)\)} $line -> net]} {
        set output $net
    }
    if {[regexp {^(\s*\.SI\()([^)]*)(\)\);.*)$} $line -> head net tail]} {
        lappend flops [list $instance $output $net $index $head $tail]
        dict set output_of $output $instance
        set instance ""
    }
}

# SKIP
# The first flop whose scan input is another flop's own output is rewired to that flop's scan input.
set done 0
foreach flop $flops {
    lassign $flop name output input index head tail
    if {![dict exists $output_of $input] || [dict get $output_of $input] eq $name} continue
    set skipped [dict get $output_of $input]
    foreach other $flops {
        if {[lindex $other 0] eq $skipped} {
            set skipped_input [lindex $other 2]
        }
    }
    lset lines $index "$head$skipped_input$tail"
    puts "bad: $name takes the scan input of $skipped, which leaves $skipped out of its chain"
    set done 1
    break
}
if {!$done} {
    puts "bad: no scan flop takes another's output as its scan input"
    exit 1
}

set file [open $target w]
puts -nonewline $file [join $lines "\n"]
close $file
