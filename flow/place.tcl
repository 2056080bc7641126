source $env(FLOW_DIR)/setup.tcl
load_stage pdn
bar_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# FIRST PLACEMENT
global_placement -timing_driven -density $placement_density

# SCAN CHAINS
# The flops are cut into one column per chain, west to east, with equal counts. Each chain climbs the
# western half of its column in bands of scan_band um, sweeping east and west in turn, and comes down the
# eastern half, so it starts and ends near the south edge, where its pins are.
proc centre {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sweep {flops upwards} {
    global scan_band
    set keyed {}
    foreach flop $flops {
        lassign [centre $flop] x y
        set band [expr {int($y / $scan_band)}]
        set across [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list [expr {$upwards ? $band : -$band}] $across $flop]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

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

# Removes a net that nothing reads any more, with the cells that drove only it (the RTL's tie-off of a scan output).
proc release {net} {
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

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops [list [lindex [centre $inst] 0] $inst]
    }
}
set flops [lmap entry [lsort -real -index 0 $flops] { lindex $entry 1 }]
set total [llength $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$total * $chain / $scan_chains}]
    set last [expr {$total * ($chain + 1) / $scan_chains - 1}]
    set column [lrange $flops $first $last]
    set half [expr {[llength $column] / 2}]
    set order [concat [sweep [lrange $column 0 [expr {$half - 1}]] 1] [sweep [lrange $column $half end] 0]]

    set net [port_net "scan_in\[$chain\]"]
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [output_net $flop QN]
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
        $out disconnect
        release $old
    }
    $out connect $net
    puts "scan: chain $chain has [llength $order] flops"
}

# SECOND PLACEMENT AND REPAIR
# The scan enable reaches every flop and is held by case analysis in the functional constraints, so
# repair is told to buffer it too.
global_placement -timing_driven -incremental -density $placement_density
estimate_parasitics -placement
repair_port_nets -max_utilization [expr {100 * $placement_max_utilization}]
repair_timing -setup
raise_thresholds place $slvt_target $slvt_limit_pct
detailed_placement
check_placement -verbose
puts "scan: scan_en drives [llength [[[$block findBTerm scan_en] getNet] getITerms]] pins after repair"

save_stage place
