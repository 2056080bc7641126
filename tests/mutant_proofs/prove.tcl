lassign $argv aiger expect reduce frames seconds

set folder [file dirname $aiger]
set reduced [file join $folder reduced.aig]
set cex [file join $folder counterexample.txt]
set log [file join $folder abc.log]
set limit [expr {$seconds + 60}]
file delete -force $reduced $cex

proc abc {commands} {
  global limit log
  set status [catch {exec timeout $limit yosys-abc -c $commands 2>@1} output]
  set channel [open $log a]
  puts $channel "ABC: $commands"
  puts $channel $output
  close $channel
  if {$status != 0 && [string first "Time =" $output] < 0} {
    puts stderr "prove: yosys-abc failed or timed out"
    puts stderr $output
  }
  return $output
}

set channel [open $log w]
close $channel

# SEARCH
# The assumptions are used by signal correspondence and then folded into the property, so that both
# engines below see only traces that keep them.
set setup "read_aiger $aiger; strash"
if {$reduce} {
  append setup "; scorr -c"
}
append setup "; fold; strash; print_stats; write_aiger $reduced"
set output [abc "$setup; bmc3 -F $frames -T $seconds; write_cex -n $cex"]

set verdict undecided
set detail ""
if {[regexp {Output (\d+) of miter "[^"]*" was asserted in frame (\d+)} $output -> index frame]} {
  set verdict counterexample
  set detail "assertion output $index fails in frame $frame, inputs in $cex"
} elseif {![file exists $reduced]} {
  set detail "no reduced network was written"
} else {
  regexp {lat =\s*(\d+)} $output -> latches

  # PROOF
  # PDR reports a network without registers as undecided, so that case goes to combinational checking.
  if {$latches == 0} {
    set output [abc "read_aiger $reduced; dprove -T $seconds"]
    if {[regexp {has no latches\. Running CEC\.\s+UNSATISFIABLE} $output]} {
      set verdict proof
      set detail "every register merged, outputs proved equal by combinational checking"
    }
  } else {
    set output [abc "read_aiger $reduced; pdr -T $seconds; write_cex -n $cex"]
    if {[regexp {Property proved\.\s+Time =\s*([0-9.]+)} $output -> time]} {
      set verdict proof
      set detail "PDR proof on the $latches registers left, in $time s"
    } elseif {[regexp {Output (\d+) of miter "[^"]*" was asserted in frame (\d+)} $output -> index frame]} {
      set verdict counterexample
      set detail "assertion output $index fails in frame $frame, inputs in $cex"
    }
  }
  if {$verdict eq "undecided"} {
    set detail "no proof and no counterexample within $seconds s and $frames frames"
  }
}

set line "[file tail $folder]: $verdict ($detail), expected $expect"
set channel [open [file join $folder result.txt] w]
puts $channel $line
close $channel
puts $line

if {$verdict ne $expect} {
  exit 1
}
