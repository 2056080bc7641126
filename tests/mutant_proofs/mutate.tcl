lassign $argv source output old new

set channel [open $source r]
set text [read $channel]
close $channel

set count 0
set lines {}
foreach line [split $text "\n"] {
  if {[string first $old $line] >= 0} {
    incr count
    set line [string map [list $old $new] $line]
  }
  lappend lines $line
}

if {$count != 1} {
  puts stderr "mutate: '$old' found on $count lines of $source, expected exactly one"
  exit 1
}

file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "mutate: $source -> $output: '$old' -> '$new'"
