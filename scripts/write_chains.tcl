read_db $env(CHAINS_DB)
set block [ord::get_db_block]
set level [$block getName]
set balance_pct 2.0                    ;# the specification's limit on chain lengths, max against min

set faults {}
proc fault {message} {
    global faults
    lappend faults $message
    puts "chains: FAIL $message"
}

# CELL CLASSES
# Signal pins of a master by direction, kept per master name.
proc pins {master} {
    global pins_of
    set name [$master getName]
    if {![info exists pins_of($name)]} {
        set inputs {}
        set outputs {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            switch [$mterm getIoType] {
                INPUT { lappend inputs [$mterm getName] }
                OUTPUT { lappend outputs [$mterm getName] }
            }
        }
        set pins_of($name) [list $inputs $outputs]
    }
    return $pins_of($name)
}

# Inversions through a cell of one input and one output. A cell of unknown polarity is refused rather
# than guessed, so a new master on a chain has to be added here.
proc polarity {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^(INV|CKINVDC)x} $name]} {
        return 1
    }
    if {[regexp {^(BUF|HB[0-9])x} $name]} {
        return 0
    }
    return ""
}

proc single_stage {master} {
    lassign [pins $master] inputs outputs
    expr {[llength $inputs] == 1 && [llength $outputs] == 1}
}

# TILE CHAINS
# At the block, a tile's chains are read from the tile's own chains file.
set tile_master ""
if {[info exists env(CHAINS_TILE)]} {
    set handle [open $env(CHAINS_TILE)]
    foreach line [split [read $handle] \n] {
        regexp {^level (\S+)$} $line -> tile_master
        if {[regexp {^chain (\d+) scan_in (\S+) scan_out (\S+) length (\d+) lockup \d+ inversions (\d+) clocks (\S+)$} \
                $line -> index scan_in scan_out length inversions clocks]} {
            dict set tile_chains $scan_in [dict create index $index scan_out $scan_out length $length \
                inversions $inversions clocks [split $clocks ,]]
        }
    }
    close $handle
    if {$tile_master eq "" || ![info exists tile_chains]} {
        error "chains: $env(CHAINS_TILE) names no level or holds no chain"
    }
}

# CLOCKS
# A clock pin is traced back to a port of the level through buffers, inverters and clock gates.
proc clock_root {iterm} {
    global root_of
    set start [$iterm getNet]
    if {$start eq "NULL"} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is unconnected"
    }
    set key [$start getName]
    if {[info exists root_of($key)]} {
        return $root_of($key)
    }
    set net $start
    set inversions 0
    for {set depth 0} {$depth < 200} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set root_of($key) [list [$bterm getName] $inversions]
                return $root_of($key)
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        lassign [pins $master] inputs
        if {[[$driver getMTerm] getName] eq "GCLK"} {
            set pin CLK
        } elseif {[single_stage $master] && [polarity $inst] ne ""} {
            set pin [lindex $inputs 0]
            incr inversions [polarity $inst]
        } else {
            error "clock net [$net getName] is driven by [$inst getName] ([$master getName]), which is no buffer, inverter or clock gate"
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]/$pin on a clock path is unconnected"
        }
    }
    error "clock path of [$start getName] is longer than 200 cells"
}

# FORWARD SEARCH
# The scan inputs that a net reaches, through any cell of one input and one output, each as
# {kind object cells}, where cells are those passed on the way. Other loads and ports are functional
# and end their branch.
proc reach {net cells} {
    global tile_master
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
            lappend found [list port $bterm $cells]
        }
    }
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set cell [$master getName]
        set pin [$mterm getName]
        if {[regexp {^SDF[HL]x} $cell]} {
            if {$pin eq "SI"} {
                lappend found [list flop $inst $cells]
            }
        } elseif {[regexp {^D[HL]Lx} $cell]} {
            if {$pin eq "D"} {
                lappend found [list lockup $inst $cells]
            }
        } elseif {$cell eq $tile_master} {
            if {[string match {scan_in\[*\]} $pin]} {
                lappend found [list tile $iterm $cells]
            }
        } elseif {[single_stage $master] && $inst ni $cells} {
            set output [$inst findITerm [lindex [pins $master] 1 0]]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[reach [$output getNet] [concat $cells [list $inst]]]
            }
        }
    }
    return $found
}

proc describe {kind object} {
    if {$kind eq "tile"} {
        return "[[$object getInst] getName]/[[$object getMTerm] getName]"
    }
    $object getName
}

proc loads {net} {
    set names {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {![llength $names]} {
        return nothing
    }
    if {[llength $names] > 4} {
        set names [concat [lrange $names 0 3] "and [expr {[llength $names] - 4}] more"]
    }
    join $names ", "
}

# WALK
# Each chain runs from scan_in[k] to scan_out[k]. An element is a scan flop, a lockup latch or a tile's
# chain, kept with the inversions of the cells between it and the element before.
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend indices $index
    }
}
if {![info exists indices]} {
    error "chains: $level has no scan_in port"
}
set indices [lsort -integer $indices]

set used {}
set chains {}
foreach index $indices {
    set elements {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set from "scan_in\[$index\]"
    set tail 0
    set broken 0
    while {!$broken} {
        if {$net eq "NULL"} {
            fault "chain $index is open after $from"
            set broken 1
            break
        }
        set found [reach $net {}]
        if {[llength $found] == 0} {
            fault "chain $index ends after $from, whose net [$net getName] reaches no scan input (it drives [loads $net])"
            set broken 1
            break
        }
        if {[llength $found] > 1} {
            set names [lmap entry $found { describe {*}[lrange $entry 0 1] }]
            fault "chain $index forks after $from into [join $names {, }]"
            set broken 1
            break
        }
        lassign [lindex $found 0] kind object cells
        set inversions 0
        foreach cell $cells {
            set flip [polarity $cell]
            if {$flip eq ""} {
                fault "chain $index passes [$cell getName], whose master [[$cell getMaster] getName] has no known polarity"
                set flip 0
            }
            incr inversions $flip
        }
        if {$kind eq "port"} {
            set tail $inversions
            if {[$object getName] ne "scan_out\[$index\]"} {
                fault "chain $index ends at [$object getName]"
                set broken 1
            }
            break
        }
        set name [describe $kind $object]
        if {$kind eq "tile"} {
            set inst [$object getInst]
            set pin [[$object getMTerm] getName]
            if {![dict exists $tile_chains $pin]} {
                fault "chain $index enters $name, which the tile's chains file does not list"
                set broken 1
                break
            }
        } else {
            set inst $object
        }
        if {[dict exists $used $name]} {
            fault "chain $index reaches $name, already on chain [dict get $used $name]"
            set broken 1
            break
        }
        dict set used $name $index
        if {$kind eq "tile"} {
            set segment [dict get $tile_chains $pin]
            lappend elements [dict create kind tile inst $inst chain [dict get $segment index] \
                length [dict get $segment length] own [dict get $segment inversions] before $inversions \
                clocks [dict get $segment clocks]]
            set output [$inst findITerm [dict get $segment scan_out]]
        } elseif {$kind eq "flop"} {
            lappend elements [dict create kind flop inst $inst own 1 before $inversions]
            set output [$inst findITerm QN]
        } else {
            lappend elements [dict create kind lockup inst $inst own 0 before $inversions]
            set output [$inst findITerm Q]
        }
        set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
        set from $name
    }
    dict set chains $index [dict create elements $elements tail $tail broken $broken]
}

# CHAIN FIGURES
# A cell's captured value leaves on QN, so it arrives at scan_out inverted when its own inversion and
# those after it add up to an odd count.
proc clock_of {index inst pin} {
    if {[catch {clock_root [$inst findITerm $pin]} root]} {
        fault "chain $index: clock of [$inst getName] is not traced to a port, $root"
        return [list unknown 0]
    }
    return $root
}

set lines {}
set lengths {}
set missing_lockups 0
dict for {index chain} $chains {
    if {[dict get $chain broken]} continue
    set elements [dict get $chain elements]
    set after [dict get $chain tail]
    for {set i [expr {[llength $elements] - 1}]} {$i >= 0} {incr i -1} {
        set element [lindex $elements $i]
        dict set element after $after
        lset elements $i $element
        incr after [expr {[dict get $element own] + [dict get $element before]}]
    }
    set total $after

    set length 0
    set latches 0
    set clocks {}
    set body {}
    set previous ""
    foreach element $elements {
        set inst [dict get $element inst]
        switch [dict get $element kind] {
            flop {
                lassign [clock_of $index $inst CLK] clock flips
                set edge [expr {([string match SDFL* [[$inst getMaster] getName]] + $flips) % 2 ? "fall" : "rise"}]
                set inverted [expr {(1 + [dict get $element after]) % 2 ? "yes" : "no"}]
                lappend body "$length [$inst getName] $clock $edge $inverted"
                incr length
                set entered [list $clock]
            }
            lockup {
                lassign [clock_of $index $inst CLK] clock flips
                set phase [expr {([string match DHL* [[$inst getMaster] getName]] + $flips) % 2 ? "high" : "low"}]
                lappend body "lockup [$inst getName] $clock open $phase"
                incr latches
                set entered {}
            }
            tile {
                set entered {}
                foreach tile_clock [dict get $element clocks] {
                    lassign [clock_of $index $inst $tile_clock] clock
                    lappend entered $clock
                }
                set first $length
                incr length [dict get $element length]
                lappend body "$first-[expr {$length - 1}] [$inst getName] $tile_master chain [dict get $element chain],\
                    [dict get $element length] cells, inversions after [dict get $element after]"
            }
        }
        if {[llength $entered]} {
            if {$previous ne "" && ([dict get $element kind] eq "tile" || [lindex $entered 0] ne [lindex $clocks end])} {
                incr missing_lockups
                puts "chains: chain $index enters [$inst getName] from [$previous getName] without a lockup latch"
            }
            foreach clock $entered {
                if {$clock ne [lindex $clocks end]} {
                    lappend clocks $clock
                }
            }
            set previous $inst
        } else {
            set previous ""
        }
    }
    if {$length == 0} {
        fault "chain $index holds no scan cell"
        continue
    }
    lappend lengths $length
    set header "chain $index scan_in scan_in\[$index\] scan_out scan_out\[$index\] length $length lockup $latches\
        inversions $total clocks [join $clocks ,]"
    lappend lines $header {*}$body
    puts "chains: $header"
}

# COVERAGE AND BALANCE
# Spare flops are on no chain by design.
set flops 0
set stray_flops 0
set spare_flops 0
set orphans {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]x} $cell] && [string match spare_* [$inst getName]]} {
        incr spare_flops
    } elseif {[regexp {^SDF[HL]x} $cell]} {
        incr flops
        if {![dict exists $used [$inst getName]]} {
            lappend orphans [$inst getName]
            incr stray_flops
        }
    } elseif {$cell eq $tile_master} {
        dict for {pin segment} $tile_chains {
            if {![dict exists $used "[$inst getName]/$pin"]} {
                lappend orphans "[$inst getName] chain [dict get $segment index]"
            }
        }
    }
}
if {[llength $orphans]} {
    fault "[llength $orphans] scan flops or tile chains are on no chain, such as [join [lrange $orphans 0 4] {, }]"
}
puts "chains: $level has $flops scan flops of its own, [expr {$flops - $stray_flops}] of them on a chain, and $spare_flops spare flops"

if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
    puts [format "chains: %s has %d chains of %d to %d scan cells, %.2f%% apart (limit %.1f%%)" \
        $level [llength $lengths] $shortest $longest $spread $balance_pct]
    if {$spread > $balance_pct} {
        fault [format "chain lengths of %s are %.2f%% apart" $level $spread]
    }
}
puts "chains: $missing_lockups clock or tile crossings without a lockup latch"

# HAND-OFF FILE
# It is written only for a level whose chains all pass, so that make never takes a broken one as done.
if {[llength $faults]} {
    file delete $env(CHAINS_OUT)
    puts "chains: FAIL, [llength $faults] faults in $level, no chains file written"
    exit 1
}
set handle [open $env(CHAINS_OUT).part w]
puts $handle "# Scan chains of $level, written by scripts/write_chains.tcl from its routed database."
puts $handle "# chain <index> scan_in <port> scan_out <port> length <scan cells> lockup <latches>\
    inversions <scan_in to scan_out> clocks <clocks in shift order>"
puts $handle "# <position> <instance> <clock> <edge> <captured value arrives inverted at scan_out>, position 0 next to scan_in"
puts $handle "# lockup <instance> <clock> open <phase>"
if {$tile_master ne ""} {
    puts $handle "# <positions> <instance> <level> chain <index>, <cells> cells, inversions after <count>:\
        the tile's cells are listed in its own file, and an odd count after the tile flips their last column"
}
puts $handle "level $level"
puts $handle "chains [llength $lengths]"
puts $handle [join $lines \n]
close $handle
file rename -force $env(CHAINS_OUT).part $env(CHAINS_OUT)
puts "chains: PASS, [llength $lengths] chains of $level written to $env(CHAINS_OUT)"
