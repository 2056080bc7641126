source $env(FLOW_DIR)/setup.tcl
load_stage spares
bar_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# HOLD CELLS
# Hold repair may use the kit's delay cells, which give two to three times the delay of a BUFx2 for their
# area at FF. Synthesis still keeps them out of the logic.
free_delay_cells

# PORT BUFFERS
# A port whose net reaches logic gets a buffer of its own beside its pin, so that the outside meets one
# known load or driver. The port keeps its net, whose name the netlist gives the port, and the cells move
# to a new net behind the buffer. The buffers are kept from later repair. The clock is left to the tree.
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set logic 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set logic 0
            break
        }
        if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set logic 1
        }
    }
    if {!$logic} continue

    set inside [odb::dbNet_create $block port_net_$port_buffers]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inside
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] port_buffer_$port_buffers]
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inside
    } else {
        [$buffer findITerm A] connect $inside
        [$buffer findITerm Y] connect $net
    }
    set pin [$bterm getBBox]
    $buffer setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}] \
        [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr port_buffers
}
global_connect
detailed_placement
puts "cts: $port_buffers ports buffered"

# CLOCK TREE
# The tree runs on M4 to M6, so its wires are estimated on M5 and not at the platform's clock value,
# which is that of the lower layers and overstates the insertion delay by half.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
build_clock_tree $clock_root_buffer $clock_buffers $clock_max_skew $clock_max_slew
report_cts

# CLOCK GATES
# Each ICGx1 gates 64 flops, far more than it can drive, so the tree goes on behind every gate and the
# gate drives only the head of its own branch. The largest load left on a gate output is reported.
set gates 0
set widest 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set loads [llength [[[$inst findITerm GCLK] getNet] getITerms]]
    set widest [expr {max($widest, $loads - 1)}]
}
puts "cts: $gates clock gates, each driving at most $widest pins"

# SCAN CHAINS IN TREE ORDER
# The chains are stitched again along the built tree, so that a flop's scan input is fed from a flop on
# the same leaf branch, or on a neighbouring one, and the shift paths need little hold padding. The tree
# is walked depth first, and at each branch point the nearest branch is taken next, as is the nearest
# flop on a leaf. The chains keep their flops, their ports and equal lengths.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc buffer_output {inst} {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        return NULL
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The pin on a net that leads to the next scan input or to the scan output port, through buffers and
# inverters, and the scan input or port at the end of that way.
proc scan_step {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list $iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list $bterm $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set next [buffer_output [$iterm getInst]]
        if {$next ne "NULL"} {
            set found [scan_step $next]
            if {[llength $found]} {
                return [list $iterm [lindex $found 1]]
            }
        }
    }
    return {}
}

# The net that a buffer or clock gate of the tree drives.
proc clock_output {inst} {
    if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        return NULL
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The chain flops under a clock net, and the centre of each net's flops.
proc clock_subtree {net} {
    global chain_flop subtree_flops subtree_centre
    set key [$net getName]
    if {[info exists subtree_flops($key)]} {
        return $subtree_flops($key)
    }
    set subtree_flops($key) {}
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[info exists chain_flop([$inst getName])]} {
            lappend flops $inst
            continue
        }
        set out [clock_output $inst]
        if {$out ne "NULL"} {
            lappend flops {*}[clock_subtree $out]
        }
    }
    set subtree_flops($key) $flops
    if {[llength $flops]} {
        set x 0.0
        set y 0.0
        foreach flop $flops {
            lassign [centre $flop] fx fy
            set x [expr {$x + $fx}]
            set y [expr {$y + $fy}]
        }
        set subtree_centre($key) [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
    }
    return $flops
}

proc walk_tree {net} {
    global chain_flop subtree_flops subtree_centre cursor order leaf_of
    set leaves {}
    set branches {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[info exists chain_flop([$inst getName])]} {
            lappend leaves $inst
            continue
        }
        set out [clock_output $inst]
        if {$out ne "NULL" && [llength $subtree_flops([$out getName])]} {
            lappend branches $out
        }
    }
    while {[llength $leaves]} {
        set best 0
        set best_distance inf
        for {set i 0} {$i < [llength $leaves]} {incr i} {
            set d [distance $cursor [centre [lindex $leaves $i]]]
            if {$d < $best_distance} {
                set best $i
                set best_distance $d
            }
        }
        set flop [lindex $leaves $best]
        set leaves [lreplace $leaves $best $best]
        lappend order $flop
        set leaf_of([$flop getName]) [$net getName]
        set cursor [centre $flop]
    }
    while {[llength $branches]} {
        set best 0
        set best_distance inf
        for {set i 0} {$i < [llength $branches]} {incr i} {
            set d [distance $cursor $subtree_centre([[lindex $branches $i] getName])]
            if {$d < $best_distance} {
                set best $i
                set best_distance $d
            }
        }
        set branch [lindex $branches $best]
        set branches [lreplace $branches $best $best]
        walk_tree $branch
    }
}

proc release_buffers {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[buffer_output $inst] ne $net} continue
        set input [[$inst findITerm A] getNet]
        puts "scan: removed [$inst getName], which drove only an old scan input"
        odb::dbInst_destroy $inst
        release_buffers $input
    }
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}

# Each chain's first scan input keeps its net, and its last flop stays last. The way from that flop to
# scan_out can pass cells that the logic shares, so it is left as it is.
array set chain_flop {}
set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [scan_step [[$block findBTerm "scan_in\[$chain\]"] getNet]] entry load
    lappend heads [$load getNet]
    set count 0
    set flop ""
    while {[string match *dbITerm* $load]} {
        set flop [$load getInst]
        set chain_flop([$flop getName]) $chain
        incr count
        set step [scan_step [[$flop findITerm QN] getNet]]
        if {![llength $step]} {
            error "scan: chain $chain is broken after $count flops"
        }
        lassign $step entry load
    }
    if {[$load getName] ne "scan_out\[$chain\]"} {
        error "scan: chain $chain ends on [$load getName]"
    }
    lappend tails $flop
}

set clock_net [[$block findBTerm ring_clk] getNet]
clock_subtree $clock_net
set order {}
set cursor [centre [$block findBTerm "scan_in\[0\]"]]
walk_tree $clock_net
set total [array size chain_flop]
if {[llength $order] != $total} {
    error "scan: the tree reaches [llength $order] of $total chain flops"
}
foreach tail $tails {
    set order [lsearch -all -inline -not -exact $order $tail]
}

# Restitching moves scan inputs off the buffers that repair put on the old chains. A buffer left with
# nothing to drive is removed.
set old_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$total * $chain / $scan_chains - $chain}]
    set last [expr {$total * ($chain + 1) / $scan_chains - $chain - 2}]
    set net [lindex $heads $chain]
    set shared 0
    set previous ""
    foreach flop [concat [lrange $order $first $last] [list [lindex $tails $chain]]] {
        set si [$flop findITerm SI]
        set old [$si getNet]
        if {[$old getName] ne [$net getName]} {
            $si disconnect
            $si connect $net
            lappend old_nets [$old getName]
        }
        if {$previous ne "" && $leaf_of([$previous getName]) eq $leaf_of([$flop getName])} {
            incr shared
        }
        set previous $flop
        set net [[$flop findITerm QN] getNet]
    }
    puts "scan: chain $chain has [expr {$last - $first + 2}] flops, $shared of its links within a leaf branch"
}
foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        release_buffers $net
    }
}

# PORT BUDGETS AND MODES AFTER THE TREE
# The constraints are read again so that the port delays count from the registers' mean clock arrival.
# Shift and capture join as scenes, so that hold on the scan paths is repaired too.
set ::clock_tree_built 1
add_modes {shift capture}
estimate_parasitics -placement
report_corners cts

# REPAIR
# Hold is repaired here only where it fails on the estimated wires. The margin is added on the global
# routes, where the wires are known well enough to keep the padding from being laid twice.
repair_timing -setup -setup_margin $setup_margin
raise_thresholds cts $slvt_target $slvt_limit_pct 0.5 0.0
repair_hold_misses 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners cts
report_cells cts
save_stage cts
