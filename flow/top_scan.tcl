set block [ord::get_db_block]

# SCAN FLOPS AND THEIR CLOCKS
# tck registers and the reset synchronizers' asynchronous flops were left plain, so every scan flop
# here is on ring_clk or fab_clk.
set clock_of {}
foreach clock {ring_clk fab_clk} {
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        dict lappend clock_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
}

# Centre of an instance or of an instance's pin, in microns.
proc middle {object} {
    set box [$object getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![dict exists $clock_of $name] || [llength [dict get $clock_of $name]] != 1} {
        error "scan: [$inst getName] is not clocked by exactly one of ring_clk and fab_clk"
    }
    lappend flops [list {*}[middle $inst] $inst]
}

# CHAINS BY LOCATION
# The flops are cut into four columns of equal count, west to east, one for each bank and its two stops.
# A column's upper half feeds the chains of its upper stop and the lower half those of its lower stop,
# and each half is cut again into the stop's chains, west to east in the order of the tile's scan inputs.
proc split_even {items parts} {
    set total [llength $items]
    set pieces {}
    for {set part 0} {$part < $parts} {incr part} {
        lappend pieces [lrange $items [expr {$total * $part / $parts}] [expr {$total * ($part + 1) / $parts - 1}]]
    }
    return $pieces
}

# A chain takes its flops one clock gate at a time, so that most shift paths stay on one branch of the
# tree and need no hold buffer. The gates' groups follow each other towards the tile, each swept in bands
# of scan_band um, east and west in turn. fab_clk flops come last, so that a chain changes clock at most
# once before it reaches the tile, and every scan input is taken by a ring_clk flop, against whose clock
# the scan ports are timed.
proc clock_driver {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    $net getName
}

proc sweep {flops upwards} {
    global scan_band clock_of
    set groups [dict create]
    foreach flop $flops {
        set inst [lindex $flop 2]
        dict lappend groups [list [dict get $clock_of [$inst getName]] [clock_driver $inst]] $flop
    }
    set ordered {}
    dict for {key members} $groups {
        set centre [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
        lappend ordered [list [expr {[lindex $key 0] eq "fab_clk"}] [expr {$upwards ? $centre : -$centre}] $members]
    }
    set order {}
    foreach group [lsort -integer -index 0 [lsort -real -index 1 $ordered]] {
        set keyed {}
        foreach flop [lindex $group 2] {
            lassign $flop x y inst
            set band [expr {int($y / $scan_band)}]
            lappend keyed [list [expr {$upwards ? $band : -$band}] [expr {$band % 2 ? -$x : $x}] $inst]
        }
        foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
            lappend order [lindex $entry 2]
        }
    }
    return $order
}

set chains {}
set columns [split_even [lsort -real -index 0 $flops] 4]
for {set column 0} {$column < 4} {incr column} {
    lassign [split_even [lsort -real -index 1 [lindex $columns $column]] 2] lower upper
    foreach {stop half upwards} [list $column $upper 1 [expr {7 - $column}] $lower 0] {
        set tile [$block findInst u_tile$stop]
        set inputs {}
        for {set pin 0} {$pin < $tile_chains} {incr pin} {
            lappend inputs [list [lindex [middle [$tile findITerm "scan_in\[$pin\]"]] 0] $pin]
        }
        set inputs [lsort -real -index 0 $inputs]
        set parts [split_even [lsort -real -index 0 $half] $tile_chains]
        for {set part 0} {$part < $tile_chains} {incr part} {
            set pin [lindex $inputs $part 1]
            dict set chains [expr {$stop * $tile_chains + $pin}] [list $stop $pin [sweep [lindex $parts $part] $upwards]]
        }
    }
}

# STITCHING
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Removes a net that nothing reads any more, with the cells that drove only it, such as the RTL's
# tie-offs of the scan outputs and of the tiles' scan inputs.
proc release {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            release $input
        }
    }
    odb::dbNet_destroy $net
}

# A lockup latch, open while the launching flop's clock is low, holds each bit for half a cycle where
# the chain changes clock and where it enters a tile, whose flops sit behind the tile's own tree.
set lockup_master [[ord::get_db] findMaster $lockup_cell]
set latches 0
proc lockup {data clock_net near} {
    global block lockup_master latches
    set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$latches"]
    incr latches
    [$latch findITerm D] connect $data
    [$latch findITerm CLK] connect $clock_net
    lassign $near x y
    $latch setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $latch setPlacementStatus PLACED
    output_net $latch Q
}

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [dict get $chains $chain] stop pin order
    set tile [$block findInst u_tile$stop]
    set tile_in [$tile findITerm "scan_in\[$pin\]"]
    set tile_out [$tile findITerm "scan_out\[$pin\]"]
    set net [port_net "scan_in\[$chain\]"]
    set clock ""
    set previous ""
    foreach flop $order {
        set flop_clock [dict get $clock_of [$flop getName]]
        if {$clock ne "" && $flop_clock ne $clock} {
            set net [lockup $net [[$previous findITerm CLK] getNet] [middle $previous]]
        }
        [$flop findITerm SI] connect $net
        set net [output_net $flop QN]
        set clock $flop_clock
        set previous $flop
    }
    if {$previous eq ""} {
        error "scan: chain $chain has no flop of the top"
    }
    set net [lockup $net [[$previous findITerm CLK] getNet] [middle $tile_in]]

    set old [$tile_in getNet]
    $tile_in disconnect
    release $old
    $tile_in connect $net

    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
        $out disconnect
        release $old
    }
    set net [$tile_out getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "u_tile${stop}_scan_out_$pin"]
        $tile_out connect $net
    } else {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                error "scan: u_tile$stop/scan_out\[$pin\] already drives [[$iterm getInst] getName]"
            }
        }
    }
    $out connect $net
    lappend lengths [llength $order]
    puts "scan: chain $chain, [llength $order] flops of the top, then u_tile$stop chain $pin"
}
puts "scan: $latches lockup latches, top segments of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
