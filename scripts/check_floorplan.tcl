source $env(CHECK_SETTINGS)
foreach lef $env(CHECK_LEFS) {
    read_lef $lef
}
read_def $env(CHECK_DEF)
set block [ord::get_db_block]
set faults 0

proc fault {text} {
    global faults
    puts "check: FAIL $text"
    incr faults
}

proc um {dbu} {
    ord::dbu_to_microns $dbu
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $placement_site]
    if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set aspect [expr {$core_height / $core_width}]
if {abs($aspect - $floorplan_aspect) > $row_height / $core_width + $site_width * $floorplan_aspect / $core_width} {
    fault [format "core %.3f x %.3f um has aspect %.4f, not %.4f" $core_width $core_height $aspect $floorplan_aspect]
}
if {abs(fmod($core_width / $site_width + 0.5, 1.0) - 0.5) > 1e-6 || abs(fmod($core_height / $row_height + 0.5, 1.0) - 0.5) > 1e-6} {
    fault "core $core_width x $core_height um is off the site grid"
}
foreach {edge gap} [list west [expr {[$core xMin] - [$die xMin]}] south [expr {[$core yMin] - [$die yMin]}] \
        east [expr {[$die xMax] - [$core xMax]}] north [expr {[$die yMax] - [$core yMax]}]] {
    if {abs([um $gap] - $floorplan_margin) > 1e-6} {
        fault "core margin on the $edge edge is [um $gap] um, not $floorplan_margin"
    }
}

# UTILIZATION
# The starting figure is the logic's own share of the core, scan flops included and taps left out, as the
# floorplan sized it. Placement adds only the buffers of repair to it.
set placed_area 0.0
set start_area 0.0
set outside 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set placed_area [expr {$placed_area + $area}]
    if {![string match TAPCELL* [$master getName]]} {
        set start_area [expr {$start_area + $area}]
    }
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
}
set utilization [expr {$placed_area / ($core_width * $core_height)}]
set start [expr {$start_area / ($core_width * $core_height)}]
puts [format "check: core %.3f x %.3f um, starting utilization %.3f, placed utilization %.3f" \
    $core_width $core_height $start $utilization]
if {abs($start - $floorplan_utilization) > 0.03} {
    fault [format "starting utilization %.3f is not within 0.03 of %.2f" $start $floorplan_utilization]
}
if {$utilization > $placement_max_utilization} {
    fault [format "placed utilization %.3f is above %.2f" $utilization $placement_max_utilization]
}

# KEEP-OUTS
if {$outside} {
    fault "$outside cells are unplaced or lie in the margin between die and core"
}

# PINS
proc pin_of {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [[$box getTechLayer] getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [um [expr {([$box yMin] + [$box yMax]) / 2}]] [$bpin getPlacementStatus]]
        }
    }
    return {}
}

proc bit_names {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $pattern || [string match "$pattern\\\[*\\\]" $name]} {
            set index 0
            regexp {\[(\d+)\]$} $name -> index
            lappend found [list $index $name]
        }
    }
    lmap bit [lsort -integer -index 0 $found] { lindex $bit 1 }
}

set die_width [um [$die dx]]
set die_height [um [$die dy]]
set checked {}
set spots {}
foreach group [lsort [array names pins]] {
    set edge [lindex [split $group _] 0]
    set names {}
    foreach port $pins($group) {
        set bits [bit_names $port]
        if {![llength $bits]} {
            fault "port $port of the $group group is not in the layout"
        }
        lappend names {*}$bits
    }
    set previous -1
    set index 0
    foreach name $names {
        lappend checked $name
        lassign [pin_of $name] layer x y status
        if {$layer eq ""} {
            fault "port $name has no pin"
            continue
        }
        switch $edge {
            west  { set on [expr {$x <= 0.5}]; set along $y; set span $die_height }
            east  { set on [expr {$x >= $die_width - 0.5}]; set along $y; set span $die_height }
            south { set on [expr {$y <= 0.5}]; set along $x; set span $die_width }
            north { set on [expr {$y >= $die_height - 0.5}]; set along $x; set span $die_width }
        }
        if {!$on} {
            fault "port $name is not on the $edge edge"
        }
        set expected [lindex $pin_layers($edge) [expr {$index % [llength $pin_layers($edge)]}]]
        if {$layer ne $expected} {
            fault "port $name is on $layer, not $expected"
        }
        if {$along < $pin_corner_keepout || $along > $span - $pin_corner_keepout} {
            fault "port $name lies within $pin_corner_keepout um of a corner"
        }
        if {$along <= $previous} {
            fault "port $name is out of bit order on the $edge edge"
        }
        if {$status ne "FIRM" && $status ne "LOCKED" && $status ne "FIXED"} {
            fault "port $name is not fixed ($status)"
        }
        set spot [list $layer [format %.3f $x] [format %.3f $y]]
        if {[dict exists $spots $spot]} {
            fault "ports $name and [dict get $spots $spot] share a pin position on $layer"
        }
        dict set spots $spot $name
        set previous $along
        incr index
    }
}
lassign [pin_of ring_clk] layer x y
if {$layer ne "" && abs($x - $die_width / 2) > 0.5} {
    fault [format "ring_clk is at x %.3f um, not in the middle of the south edge" $x]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $checked} {
        fault "port [$bterm getName] belongs to no pin group of the settings"
    }
}

# SCAN CHAINS
# A chain runs from scan_in[k] through SI and QN, across any buffers or inverters that repair put in.
proc next_stop {net} {
    set seen {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net in $seen} continue
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list flop [$iterm getInst]]
            }
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && ([$master getName] ne "" && [regexp {^(BUF|INV|HB)} [$master getName]])} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return {}
}

set lengths {}
set stitched {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fault "scan_in\[$chain\] drives nothing"
        continue
    }
    set stop [next_stop [$bterm getNet]]
    set length 0
    while {[lindex $stop 0] eq "flop"} {
        set flop [lindex $stop 1]
        if {[dict exists $stitched [$flop getName]]} {
            fault "chain $chain meets [$flop getName] a second time"
            break
        }
        dict set stitched [$flop getName] $chain
        incr length
        set stop [next_stop [[$flop findITerm QN] getNet]]
    }
    if {$stop ne [list port "scan_out\[$chain\]"]} {
        fault "chain $chain does not end at scan_out\[$chain\] (after $length flops)"
    }
    lappend lengths $length
    puts "check: chain $chain has $length flops"
}
set unchained {}
set plain {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        if {![dict exists $stitched [$inst getName]]} {
            lappend unchained [$inst getName]
        }
    } elseif {[regexp {^DFF} [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $unchained]} {
    fault "[llength $unchained] scan flops are in no chain, such as [lindex $unchained 0]"
}
if {[llength $plain]} {
    fault "[llength $plain] flops have no scan, such as [lindex $plain 0]"
}
if {[llength $lengths] == $scan_chains && [tcl::mathfunc::min {*}$lengths] > 0} {
    set spread [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > $scan_balance_pct} {
        fault [format "chain lengths %s differ by %.2f%%, more than %s%%" $lengths $spread $scan_balance_pct]
    }
} else {
    fault "expected $scan_chains chains with flops, found lengths {$lengths}"
}

# ROUTING LAYERS
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $lowest_layer] getRoutingLevel]
set highest [[$tech findLayer $highest_layer] getRoutingLevel]
foreach range [list $signal_layers $clock_layers] {
    foreach name [split $range -] {
        set level [[$tech findLayer $name] getRoutingLevel]
        if {$level < $lowest || $level > $highest} {
            fault "routing layer $name of the settings lies outside $lowest_layer to $highest_layer"
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level < $lowest || $level > $highest} {
                fault "pin of [$bterm getName] is on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [$wire getTechLayer]
            if {[$layer getType] eq "ROUTING" && ([$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest)} {
                fault "supply wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
}

if {$faults} {
    puts "check: $faults faults in $env(CHECK_DEF)"
    exit 1
}
puts "check: floorplan and scan hold in $env(CHECK_DEF)"
