source $env(CHECK_SETTINGS)
foreach lef $env(CHECK_LEFS) {
    read_lef $lef
}
read_def $env(CHECK_DEF)
set block [ord::get_db_block]
set faults 0

# LIMITS
set channel_limit 12.0
set highest_signal_layer M7
set scan_balance_pct 2.0
set tolerance 0.5               ;# um, since the placer moves each tile onto the tracks
set pin_offset 0.1              ;# um, an engine pin to the tile pin that it faces

proc fault {text} {
    global faults
    puts "check: FAIL $text"
    incr faults
}

proc give_up {text} {
    fault $text
    puts "check: $::faults faults in $::env(CHECK_DEF), the rest is not checked"
    exit 1
}

proc um {dbu} {
    ord::dbu_to_microns $dbu
}

proc box {rect} {
    lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] { um $value }
}

# TILES
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ring_tile"} continue
    if {[regexp {^u_tile([0-7])$} [$inst getName] -> stop]} {
        dict set tiles $stop $inst
    } else {
        fault "tile [$inst getName] names no stop"
    }
}
if {[dict size $tiles] != 8} {
    give_up "found tiles [dict keys $tiles], not u_tile0 to u_tile7"
}

set tile_box {}
foreach {row stops orient} {upper {0 1 2 3} R0 lower {7 6 5 4} R180} {
    set previous ""
    foreach stop $stops {
        set tile [dict get $tiles $stop]
        lassign [box [$tile getBBox]] x0 y0 x1 y1
        dict set tile_box $stop [list $x0 $y0 $x1 $y1]
        if {[$tile getOrient] ne $orient} {
            fault "u_tile$stop is [$tile getOrient], not $orient"
        }
        if {[$tile getPlacementStatus] ni {FIRM LOCKED FIXED}} {
            fault "u_tile$stop is not fixed ([$tile getPlacementStatus])"
        }
        if {$previous ne ""} {
            lassign [dict get $tile_box $previous] -> previous_y0 previous_x1
            set gap [expr {$x0 - $previous_x1}]
            puts [format "check: channel between u_tile%d and u_tile%d is %.3f um" $previous $stop $gap]
            if {$gap <= 0 || $gap > $channel_limit} {
                fault [format "channel between u_tile%d and u_tile%d is %.3f um, not within 0 to %.1f" \
                    $previous $stop $gap $channel_limit]
            }
            if {abs($y0 - $previous_y0) > $tolerance} {
                fault "u_tile$stop is not level with u_tile$previous in the $row row"
            }
        }
        set previous $stop
    }
}
for {set column 0} {$column < 4} {incr column} {
    if {abs([lindex [dict get $tile_box $column] 0] - [lindex [dict get $tile_box [expr {7 - $column}]] 0]) > $tolerance} {
        fault "u_tile$column and u_tile[expr {7 - $column}] do not share a column"
    }
}
set upper_bottom [tcl::mathfunc::min {*}[lmap stop {0 1 2 3} { lindex [dict get $tile_box $stop] 1 }]]
set lower_top [tcl::mathfunc::max {*}[lmap stop {4 5 6 7} { lindex [dict get $tile_box $stop] 3 }]]
if {$upper_bottom <= $lower_top} {
    give_up "the upper tile row does not lie above the lower row"
}

# MACRO SPINE
# Each bank holds one macro of sram_macro for each wrapper of bank_macros, west to east in that order. A
# west macro is mirrored and an east one upright, so that its pin edge faces the bank logic. An outer
# macro is a west one in banks 0 and 1 and an east one in banks 2 and 3.
set wrappers [join [dict keys $bank_macros] |]
set macros {}
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_macro} continue
    if {[regexp "^u_bank(\[0-3\])\\W+($wrappers)\\W+u_macro\$" [$inst getName] -> bank wrapper]} {
        dict set macros $bank $wrapper $inst
        incr macro_count
    } else {
        fault "macro [$inst getName] is not in a bank's SRAM wrapper"
    }
}
set bank_count [expr {4 * [dict size $bank_macros]}]
if {$macro_count != $bank_count} {
    give_up "found $macro_count bank macros of $sram_macro, not $bank_count"
}

set centres {}
set previous_x1 0
for {set bank 0} {$bank < 4} {incr bank} {
    dict for {wrapper side} $bank_macros {
        if {$side eq "outer"} {
            set side [expr {$bank < 2 ? "west" : "east"}]
        }
        set orient [expr {$side eq "west" ? "MY" : "R0"}]
        if {![dict exists $macros $bank $wrapper]} {
            give_up "bank $bank has no macro in $wrapper"
        }
        set macro [dict get $macros $bank $wrapper]
        lassign [box [$macro getBBox]] x0 y0 x1 y1
        lappend centres [expr {($y0 + $y1) / 2}]
        if {[$macro getOrient] ne $orient} {
            fault "[$macro getName] is [$macro getOrient], not $orient"
        }
        if {[$macro getPlacementStatus] ni {FIRM LOCKED FIXED}} {
            fault "[$macro getName] is not fixed ([$macro getPlacementStatus])"
        }
        if {$y0 < $lower_top || $y1 > $upper_bottom} {
            fault "[$macro getName] does not stand in the spine between the tile rows"
        }
        if {$x0 < $previous_x1} {
            fault "[$macro getName] is not east of the macro before it"
        }
        set previous_x1 $x1
    }
}

# The spine's edges are not drawn in the layout. The floorplan centres the macros in a spine of
# spine_height, so the edges are taken from the macros' middle.
set spine_middle [expr {[tcl::mathop::+ {*}$centres] / [llength $centres]}]
set spine_bottom [expr {$spine_middle - $spine_height / 2}]
set spine_top [expr {$spine_middle + $spine_height / 2}]
foreach {row gap} [list upper [expr {$upper_bottom - $spine_top}] lower [expr {$spine_bottom - $lower_top}]] {
    puts [format "check: channel between the $row row and the spine is %.3f um" $gap]
    if {$gap < 0 || $gap > $channel_limit} {
        fault [format "channel between the %s row and the spine is %.3f um, not within 0 to %.1f" $row $gap $channel_limit]
    }
}

# TURN CHANNELS
# Each turn channel runs the whole height of the block, so it ends at the nearest tile or macro.
set hard_x0 {}
set hard_x1 {}
foreach inst [concat [dict values $tiles] {*}[lmap bank [dict values $macros] { dict values $bank }]] {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    lappend hard_x0 $x0
    lappend hard_x1 $x1
}
lassign [box [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
foreach {edge width} [list west [expr {[tcl::mathfunc::min {*}$hard_x0] - $die_x0}] \
        east [expr {$die_x1 - [tcl::mathfunc::max {*}$hard_x1]}]] {
    puts [format "check: turn channel on the $edge is %.3f um" $width]
    if {$width < $turn_channel - $tolerance || $width > $channel_limit} {
        fault [format "turn channel on the %s is %.3f um, not within %.1f to %.1f" $edge $width \
            [expr {$turn_channel - $tolerance}] $channel_limit]
    }
}
foreach {name value} [list tile_channel $tile_channel turn_channel $turn_channel] {
    if {$value > $channel_limit} {
        fault "$name of the settings is $value um, above $channel_limit"
    }
}

# PINS
# Faults of one kind are counted, with the first port named.
proc pin_fault {kind name} {
    global pin_faults
    dict lappend pin_faults $kind $name
}

proc side_of {name} {
    global pins tile_chains
    if {[regexp {^eng([0-7])_} $name -> stop]} {
        return [expr {$stop < 4 ? "north" : "south"}]
    }
    if {$name eq "ring_clk"} {
        return north
    }
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain]} {
        set stop [expr {$chain / $tile_chains}]
        return [expr {$stop >= 2 && $stop <= 5 ? "east" : "west"}]
    }
    foreach pattern $pins(west) {
        if {[string match $pattern [regsub {\[\d+\]$} $name ""]]} {
            return west
        }
    }
    return ""
}

set pin_faults {}
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    incr ports
    set side [side_of $name]
    if {$side eq ""} {
        pin_fault "ports belong to no side of the settings" $name
        continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins] || ![llength [[lindex $bpins 0] getBoxes]]} {
        pin_fault "ports have no pin" $name
        continue
    }
    set shape [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    lassign [box $shape] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    switch $side {
        west  { set on [expr {$x0 <= $die_x0 + 0.5}] }
        east  { set on [expr {$x1 >= $die_x1 - 0.5}] }
        south { set on [expr {$y0 <= $die_y0 + 0.5}] }
        north { set on [expr {$y1 >= $die_y1 - 0.5}] }
    }
    if {!$on} {
        pin_fault "ports are not on the $side edge" $name
    }
    if {$layer ni $pin_layers($side)} {
        pin_fault "ports on the $side edge are not on $pin_layers($side)" $name
    }
    if {$side in {west east} && ($y < $spine_bottom + $pin_spine_keepout || $y > $spine_top - $pin_spine_keepout)} {
        pin_fault "ports on the $side edge lie outside the spine's height less $pin_spine_keepout um" $name
    }
    if {[regexp {^eng([0-7])_(.*)$} $name -> stop pin]} {
        set tile_pin [[dict get $tiles $stop] findITerm eng_$pin]
        if {$tile_pin eq "NULL"} {
            pin_fault "engine ports face no tile pin" $name
            continue
        }
        set tile_layer [[[lindex [[lindex [[$tile_pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
        lassign [box [$tile_pin getBBox]] pin_x0 pin_y0 pin_x1 pin_y1
        if {$layer ne $tile_layer || abs($x - ($pin_x0 + $pin_x1) / 2) > $pin_offset} {
            pin_fault "engine ports are not straight across from their tile pin on its layer" $name
        }
    }
    if {$name eq "ring_clk" && ($x < [lindex [dict get $tile_box 1] 2] || $x > [lindex [dict get $tile_box 2] 0])} {
        fault [format "ring_clk is at x %.3f um, not over the channel between u_tile1 and u_tile2" $x]
    }
}
dict for {kind names} $pin_faults {
    fault "[llength $names] $kind, such as [lindex $names 0]"
}
puts "check: $ports signal ports checked for side and layer"

# ROUTING LAYERS
set tech [ord::get_db_tech]
set highest [[$tech findLayer $highest_signal_layer] getRoutingLevel]
foreach {name range} [list signal_layers $signal_layers clock_layers $clock_layers \
        pin_layers [concat {*}[lmap side {west east north south} { set pin_layers($side) }]]] {
    foreach layer [split $range " -"] {
        if {[$tech findLayer $layer] eq "NULL"} {
            fault "$name of the settings name no layer $layer"
        } elseif {[[$tech findLayer $layer] getRoutingLevel] > $highest} {
            fault "$name of the settings allow $layer, above $highest_signal_layer"
        }
    }
}

# SCAN CHAINS
# A step along a chain follows the buffers and inverters that repair put in, up to the next scan flop,
# lockup latch, tile scan input or scan output port.
proc next_stop {net} {
    set seen {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || $net in $seen} continue
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SI"} {
                return [list flop $inst]
            } elseif {$pin eq "D" && [string match DLL* $master]} {
                return [list latch $inst]
            } elseif {$master eq "ring_tile" && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                return [list tile $inst $index]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return {}
}

proc describe {stop} {
    lassign $stop kind object index
    switch $kind {
        port { return "port $object" }
        tile { return "[$object getName] scan_in\[$index\]" }
        flop - latch { return "$kind [$object getName]" }
        default { return "nothing" }
    }
}

# Walks through scan flops and latches, and returns the flop count, the last cell and where the walk stops.
proc follow {net chain} {
    global stitched
    set flops 0
    set last ""
    set stop [next_stop $net]
    while {[lindex $stop 0] in {flop latch}} {
        set inst [lindex $stop 1]
        if {[dict exists $stitched $inst]} {
            fault "$chain meets [$inst getName] a second time"
            break
        }
        dict set stitched $inst $chain
        set last $inst
        if {[lindex $stop 0] eq "flop"} {
            incr flops
            set stop [next_stop [[$inst findITerm QN] getNet]]
        } else {
            set stop [next_stop [[$inst findITerm Q] getNet]]
        }
    }
    list $flops $last $stop
}

# TILE CHAINS
# Each tile chain is counted in the tile's DEF, the one that its abstract was written from.
set tile_db [odb::dbDatabase_create]
foreach lef $env(CHECK_LEFS) {
    odb::read_lef $tile_db $lef
}
odb::read_def [$tile_db getTech] $env(CHECK_TILE_DEF)
set tile_block [[$tile_db getChip] getBlock]
set stitched {}
set tile_lengths {}
for {set pin 0} {$pin < $tile_chains} {incr pin} {
    set bterm [$tile_block findBTerm "scan_in\[$pin\]"]
    if {$bterm eq "NULL"} {
        give_up "the tile has no scan_in\[$pin\]"
    }
    lassign [follow [$bterm getNet] "tile chain $pin"] flops last stop
    if {$stop ne [list port "scan_out\[$pin\]"]} {
        give_up "tile chain $pin reaches [describe $stop] after $flops flops, not scan_out\[$pin\]"
    }
    lappend tile_lengths $flops
}
puts "check: tile chains of $tile_lengths flops in $env(CHECK_TILE_DEF)"

# BLOCK CHAINS
# Chain k runs from scan_in[k] through its top segment and a lockup latch into chain k mod 4 of tile
# k / 4, and on from that chain's output to scan_out[k].
set inputs [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
if {$inputs != $scan_chains} {
    fault "the block has $inputs scan inputs, not $scan_chains"
}
set stitched {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        fault "scan_in\[$chain\] is missing"
        continue
    }
    lassign [follow [$bterm getNet] "chain $chain"] flops last stop
    set stop_index [expr {$chain / $tile_chains}]
    set pin [expr {$chain % $tile_chains}]
    if {$stop ne [list tile [dict get $tiles $stop_index] $pin]} {
        fault "chain $chain reaches [describe $stop] after $flops flops, not u_tile$stop_index scan_in\[$pin\]"
        continue
    }
    if {$last eq "" || ![string match DLL* [[$last getMaster] getName]]} {
        fault "chain $chain enters u_tile$stop_index without a lockup latch"
    } elseif {![string match DLLx1_* [[$last getMaster] getName]]} {
        fault "chain $chain enters u_tile$stop_index through [$last getName], a [[$last getMaster] getName], not a DLLx1 latch"
    }
    set stop [next_stop [[[dict get $tiles $stop_index] findITerm "scan_out\[$pin\]"] getNet]]
    if {$stop ne [list port "scan_out\[$chain\]"]} {
        fault "chain $chain leaves u_tile$stop_index scan_out\[$pin\] for [describe $stop], not scan_out\[$chain\]"
        continue
    }
    set length [expr {$flops + [lindex $tile_lengths $pin]}]
    lappend lengths $length
    puts "check: chain $chain has $flops flops of the top and [lindex $tile_lengths $pin] of u_tile$stop_index, $length in all"
}

set unchained {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $stitched $inst]} {
        lappend unchained [$inst getName]
    }
}
if {[llength $unchained]} {
    fault "[llength $unchained] scan flops of the top are in no chain, such as [lindex $unchained 0]"
}
if {[llength $lengths] == $scan_chains} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
    puts [format "check: chains of %d to %d flops, %.2f%% apart" $shortest $longest $spread]
    if {$spread > $scan_balance_pct} {
        fault [format "chain lengths differ by %.2f%%, more than %s%%" $spread $scan_balance_pct]
    }
} else {
    fault "only [llength $lengths] of $scan_chains chains are whole"
}

if {$faults} {
    puts "check: $faults faults in $env(CHECK_DEF)"
    exit 1
}
puts "check: floorplan and scan of the block hold in $env(CHECK_DEF)"
