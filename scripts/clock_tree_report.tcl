source $env(FLOW_DIR)/setup.tcl
source $env(FLOW_DIR)/top_timing.tcl
set ::clock_tree_built 1
set stage $env(TREE_STAGE)
set out $env(TREE_OUT)
file mkdir $out
load_stage $stage
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# PARASITICS AND MODES
# Each view reads the constraints where its stage does, since the port budgets take their reference
# register from the arrivals at that moment. After the tree they are read on placement estimates. On
# global routes they are read before routing, and the guides are made again from the stage's placement.
set parasitics $env(TREE_PARASITICS)
if {$parasitics eq "global_routing"} {
    add_block_modes {shift capture mbist}
    set_global_routing_layer_adjustment $signal_layers $routing_adjustment
    global_route
    estimate_parasitics -global_routing
} elseif {$parasitics eq "placement"} {
    estimate_parasitics -placement
    read_sdc $env(FLOW_SDC)
    add_block_modes {shift capture mbist}
    estimate_parasitics -placement
} else {
    error "TREE_PARASITICS must be placement or global_routing, not $parasitics"
}
set label "tree $stage $parasitics"

proc microns {value} {
    ord::dbu_to_microns $value
}

proc stats {values} {
    if {![llength $values]} {
        error "no values to summarize"
    }
    set sum [tcl::mathop::+ 0.0 {*}$values]
    list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

proc sink_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        if {$name eq "ring_tile"} {
            return tile
        }
        return macro
    }
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "CLK"} {
        return other
    }
    if {[string match ICG* $name]} {
        return gate
    }
    if {[string match DLL* $name]} {
        return latch
    }
    if {[regexp {^(SDF|DFF)} $name]} {
        return flop
    }
    return other
}

# TREE WALK
# Every buffer and clock gate below the ring_clk port, with its level, place and direct sinks. A sink
# is a flop, latch, tile or SRAM clock pin. A clock gate is counted as a level of its own.
set ring_net [[$block findBTerm ring_clk] getNet]
set nodes [dict create]
set loads [dict create]
set sinks {}
set queue [list [list $ring_net port 0 0]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net parent level gated
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set kind [sink_kind $iterm]
        set master [[$inst getMaster] getName]
        if {$kind eq "gate" || ([regexp {^(BUF|INV)} $master] && [[$iterm getMTerm] getName] eq "A")} {
            set output NULL
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} {
                    set output [$pin getNet]
                }
            }
            lassign [$inst getLocation] x y
            dict set nodes [$inst getName] [dict create master $master level [expr {$level + 1}] \
                parent $parent x [microns $x] y [microns $y] gated [expr {$gated || $kind eq "gate"}] \
                input $iterm]
            if {$output ne "NULL"} {
                lappend queue [list $output [$inst getName] [expr {$level + 1}] [expr {$gated || $kind eq "gate"}]]
            }
            continue
        }
        lappend sinks [list $iterm $kind $parent $level $gated]
        dict lappend loads $parent $iterm
    }
}

# ARRIVALS
# Early and late arrivals of the rising ring_clk edge in mode func at each corner, with derates. A
# tile's own insertion from its timing view is added for its flops.
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set corners $env(FLOW_CORNERS)
set sink_file [open $out/sinks.tsv w]
puts $sink_file "pin\tkind\tdriver\tlevel\tgated\tx\ty\t[join [lmap corner $corners { format "%s_early\t%s_late" $corner $corner }] \t]"
set sink_arrivals [dict create]
foreach entry $sinks {
    lassign $entry iterm kind parent level gated
    set pin [get_pins [pin_name $iterm]]
    set values {}
    foreach corner $corners {
        lassign [clock_arrival $pin $corner] early late
        if {$kind eq "tile"} {
            lassign [tile_insertion $corner [get_property $pin slew_max]] inner_early inner_late
            set early [expr {$early + $inner_early}]
            set late [expr {$late + $inner_late}]
        }
        lappend values $early $late
        dict lappend sink_arrivals $kind,$corner [expr {($early + $late) / 2}]
        dict lappend sink_arrivals $kind,$corner,pin [list [pin_name $iterm] $early $late]
    }
    lassign [[$iterm getInst] getLocation] x y
    puts $sink_file [join [list [pin_name $iterm] $kind $parent $level $gated [format %.2f [microns $x]] \
        [format %.2f [microns $y]] {*}[lmap value $values { format %.1f $value }]] \t]
}
close $sink_file

# TREE BY LEVEL
set buffer_file [open $out/buffers.tsv w]
puts $buffer_file "buffer\tmaster\tlevel\tparent\tgated\tx\ty\tsinks\t[join [lmap corner $corners { format "%s_input" $corner }] \t]"
set levels [dict create]
dict for {name node} $nodes {
    set pin [get_pins [pin_name [dict get $node input]]]
    set inputs {}
    foreach corner $corners {
        lassign [clock_arrival $pin $corner] early late
        lappend inputs [expr {($early + $late) / 2}]
        dict lappend levels [dict get $node level],$corner [lindex $inputs end]
    }
    dict lappend levels [dict get $node level],master [dict get $node master]
    puts $buffer_file [join [list $name [dict get $node master] [dict get $node level] [dict get $node parent] \
        [dict get $node gated] [format %.2f [dict get $node x]] [format %.2f [dict get $node y]] \
        [expr {[dict exists $loads $name] ? [llength [dict get $loads $name]] : 0}] {*}[lmap value $inputs { format %.1f $value }]] \t]
}
close $buffer_file

set deepest [tcl::mathfunc::max {*}[lmap {name node} $nodes { dict get $node level }]]
for {set level 1} {$level <= $deepest} {incr level} {
    if {![dict exists $levels $level,master]} continue
    set masters [dict create]
    foreach master [dict get $levels $level,master] {
        dict incr masters [regsub {_ASAP7_75t_\w+$} $master {}]
    }
    set line [format "%s: level %d, %d cells (%s)" $label $level [llength [dict get $levels $level,master]] \
        [join [lmap {master count} $masters { list $count $master }] ", "]]
    foreach corner $corners {
        lassign [stats [dict get $levels $level,$corner]] low mean high
        append line [format ", %s input %.1f to %.1f ps, mean %.1f ps" $corner $low $high $mean]
    }
    puts $line
}

# TRUNK
# The buffers of the upper levels, each with the wire from its parent, its input arrival and the flops
# and tiles below it.
set below [dict create]
foreach entry $sinks {
    lassign $entry iterm kind parent
    if {$kind ni {flop tile}} continue
    while {$parent ne "port"} {
        dict incr below $parent,$kind
        set parent [dict get $nodes $parent parent]
    }
}
set trunk_depth 5
dict for {name node} $nodes {
    if {[dict get $node level] > $trunk_depth} continue
    set parent [dict get $node parent]
    if {$parent eq "port"} {
        set pin [[$block findBTerm ring_clk] getBBox]
        set from_x [microns [$pin xMin]]
        set from_y [microns [$pin yMin]]
    } else {
        set from_x [dict get $nodes $parent x]
        set from_y [dict get $nodes $parent y]
    }
    set wire [expr {abs([dict get $node x] - $from_x) + abs([dict get $node y] - $from_y)}]
    set line [format "%s: trunk level %d %s at %.1f %.1f um, %.1f um from %s" $label [dict get $node level] $name \
        [dict get $node x] [dict get $node y] $wire $parent]
    foreach corner $corners {
        set pin [get_pins [pin_name [dict get $node input]]]
        set middle [expr {[tcl::mathop::+ {*}[clock_arrival $pin $corner]] / 2}]
        append line [format ", %s input %.1f ps" $corner $middle]
    }
    foreach kind {flop tile} {
        set count [expr {[dict exists $below $name,$kind] ? [dict get $below $name,$kind] : 0}]
        append line ", $count ${kind}s below"
    }
    puts $line
}

# SINKS BY KIND
foreach kind {flop latch tile macro gate other} {
    foreach corner $corners {
        if {![dict exists $sink_arrivals $kind,$corner]} continue
        lassign [stats [dict get $sink_arrivals $kind,$corner]] low mean high
        puts [format "%s: %s %s, %d pins, %.1f to %.1f ps, mean %.1f ps" $label $corner $kind \
            [llength [dict get $sink_arrivals $kind,$corner]] $low $high $mean]
    }
}
foreach kind {tile macro} {
    foreach corner $corners {
        foreach entry [lsort -index 0 [dict get $sink_arrivals $kind,$corner,pin]] {
            lassign $entry name early late
            puts [format "%s: %s %s %s, %.1f to %.1f ps" $label $corner $kind $name $early $late]
        }
    }
}

# PORT BUDGET REFERENCE
# The constraints time the ports from one register chosen near the mean flop arrival when they were
# read. The capture clock of an engine output gives its arrival now, set against the mean of every flop.
foreach corner $corners {
    set path [lindex [find_timing_paths -to [get_ports eng0_out_tvalid] -path_delay min -scenes $corner] 0]
    if {$path eq ""} {
        error "no hold path to eng0_out_tvalid at $corner"
    }
    set reference [expr {[$path target_clk_delay] * 1e12}]
    lassign [stats [dict get $sink_arrivals flop,$corner]] low mean high
    puts [format "%s: %s port reference at %.1f ps, %+.1f ps from the mean flop" $label $corner $reference \
        [expr {$reference - $mean}]]
}

# ENGINE OUTPUT HOLD
# Hold slack of every engine output bit in mode func, set against the repair margin.
set engine_outputs [get_ports {eng*_out_tdata* eng*_out_tvalid eng*_in_tready}]
foreach corner $corners {
    set slacks {}
    foreach path [find_timing_paths -to $engine_outputs -path_delay min -scenes $corner -group_path_count 100000 \
            -endpoint_path_count 1] {
        lappend slacks [get_property $path slack]
    }
    lassign [stats $slacks] low mean high
    set under [llength [lmap slack $slacks { if {$slack >= $hold_margin} continue; set slack }]]
    set near [llength [lmap slack $slacks { if {$slack >= 2 * $hold_margin} continue; set slack }]]
    puts [format "%s: %s engine output hold, %d ends, %.1f to %.1f ps, mean %.1f ps, %d under %s ps, %d under %s ps" \
        $label $corner [llength $slacks] $low $high $mean $under $hold_margin $near [expr {2 * $hold_margin}]]
}

# LEAF CLUSTERS
# A leaf is a buffer or clock gate that drives flops or latches. Its cluster is those sinks, with the
# spread of their mean arrivals and the bounding box of their places.
set leaf_file [open $out/leaves.tsv w]
puts $leaf_file "leaf\tmaster\tlevel\tgated\tx\ty\tsinks\twidth\theight\tdistance\t[join [lmap corner $corners { format "%s_min\t%s_mean\t%s_max" $corner $corner $corner }] \t]"
set leaf_counts [dict create]
set leaf_spans {}
set leaf_distances {}
set leaf_means [dict create]
set leaf_sizes {}
set by_driver [dict create]
foreach entry $sinks {
    lassign $entry iterm kind parent
    if {$kind in {flop latch}} {
        dict lappend by_driver $parent $iterm
    }
}
dict for {leaf members} $by_driver {
    if {$leaf eq "port"} continue
    set node [dict get $nodes $leaf]
    set xs {}
    set ys {}
    set values [dict create]
    foreach iterm $members {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs [microns $x]
        lappend ys [microns $y]
        set pin [get_pins [pin_name $iterm]]
        foreach corner $corners {
            lassign [clock_arrival $pin $corner] early late
            dict lappend values $corner [expr {($early + $late) / 2}]
        }
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set distance [expr {abs($centre_x - [dict get $node x]) + abs($centre_y - [dict get $node y])}]
    set row [list $leaf [dict get $node master] [dict get $node level] [dict get $node gated] \
        [format %.2f [dict get $node x]] [format %.2f [dict get $node y]] [llength $members] \
        [format %.2f $width] [format %.2f $height] [format %.2f $distance]]
    foreach corner $corners {
        lassign [stats [dict get $values $corner]] low mean high
        lappend row [format %.1f $low] [format %.1f $mean] [format %.1f $high]
        dict lappend leaf_means $corner $mean
        dict lappend leaf_means $corner,spread [expr {$high - $low}]
    }
    puts $leaf_file [join $row \t]
    dict incr leaf_counts [dict get $node level]
    lappend leaf_spans [expr {$width + $height}]
    lappend leaf_distances $distance
    lappend leaf_sizes [llength $members]
}
close $leaf_file

puts [format "%s: %d leaves, by level %s" $label [dict size $by_driver] \
    [join [lmap level [lsort -integer [dict keys $leaf_counts]] { list $level:[dict get $leaf_counts $level] }] " "]]
lassign [stats $leaf_sizes] low mean high
puts [format "%s: sinks per leaf %d to %d, mean %.1f" $label $low $high $mean]
lassign [stats $leaf_spans] low mean high
puts [format "%s: cluster half perimeter %.1f to %.1f um, mean %.1f um" $label $low $high $mean]
lassign [stats $leaf_distances] low mean high
puts [format "%s: leaf to its cluster's centre %.1f to %.1f um, mean %.1f um" $label $low $high $mean]
foreach corner $corners {
    lassign [stats [dict get $leaf_means $corner]] low mean high
    lassign [stats [dict get $leaf_means $corner,spread]] spread_low spread_mean spread_high
    puts [format "%s: %s leaf cluster means %.1f to %.1f ps, mean %.1f ps, spread within a cluster up to %.1f ps, mean %.1f ps" \
        $label $corner $low $high $mean $spread_high $spread_mean]
}

# HOLD CELLS
# The names of the database's hold buffers are written out. Given the list of an earlier stage, the new
# ones are followed through their chains to the pins that they pad.
set hold_cells [lsort [lmap inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    $inst getName
}]]
set file [open $out/hold_cells.txt w]
puts $file [join $hold_cells \n]
close $file

# A port buffer stands for its port, since the engine ports reach the tiles through nothing else.
proc endpoint_group {name} {
    if {[regexp {^(port_buffer_\d+)/} $name -> buffer]} {
        set inst [[ord::get_db_block] findInst $buffer]
        foreach pin {Y A} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL" && [llength [$net getBTerms]]} {
                set name [[lindex [$net getBTerms] 0] getName]
            }
        }
    }
    switch -regexp -- $name {
        {^eng\d_(out_tdata|out_tvalid|in_tready)} { return engine_outputs }
        {^eng\d_(in_tdata|in_tvalid|out_tready)} { return engine_inputs }
        {^(ahb_|tap_|scan_|test_mode|fab_|ring_rst|trst)} { return other_ports }
        {^u_tile\d/eng_out} { return tile_engine_outputs }
        {^u_tile\d/eng_in} { return tile_engine_inputs }
        {^u_tile\d/} { return tile_other_pins }
        {/(SI|SE)$} { return flop_scan_inputs }
        {u_macro/} { return sram_pins }
        {^scan_lockup} { return lockup_latches }
        default { return flop_data_inputs }
    }
}

proc source_group {name} {
    switch -regexp -- $name {
        {^u_tile\d/(eng_out|eng_in_tready)} { return tile_engine_outputs }
        {^u_tile\d/spill} { return tile_spill_outputs }
        {^u_tile\d/} { return tile_other_outputs }
        {/} { return block_cells }
        default { return input_ports }
    }
}

# The pin or input port that drives a chain of hold buffers.
proc chain_source {inst} {
    while {1} {
        set net [[$inst findITerm A] getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            error "no driver ahead of hold buffer [$inst getName]"
        }
        if {![string match hold* [[$driver getInst] getName]]} {
            return [pin_name $driver]
        }
        set inst [$driver getInst]
    }
}

if {[info exists env(TREE_HOLD_BEFORE)]} {
    set file [open $env(TREE_HOLD_BEFORE)]
    set before [dict create]
    foreach name [split [string trim [read $file]] \n] {
        dict set before $name 1
    }
    close $file
    set padded [dict create]
    set sources [dict create]
    set source_pins [dict create]
    foreach name $hold_cells {
        if {[dict exists $before $name]} continue
        set inst [$block findInst $name]
        set source [chain_source $inst]
        dict lappend sources [source_group $source] $name
        dict lappend source_pins $source $name
        set frontier [list $inst]
        while {[llength $frontier]} {
            set frontier [lassign $frontier cell]
            set output [$cell findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                error "hold buffer [$cell getName] drives nothing"
            }
            set net [$output getNet]
            foreach bterm [$net getBTerms] {
                dict lappend padded [$bterm getName] $name
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                if {[string match hold* [[$iterm getInst] getName]]} {
                    lappend frontier [$iterm getInst]
                } else {
                    dict lappend padded [pin_name $iterm] $name
                }
            }
        }
    }
    set groups [dict create]
    dict for {pin cells} $padded {
        dict lappend groups [endpoint_group $pin] [llength [lsort -unique $cells]]
    }
    set file [open $out/padded.tsv w]
    dict for {pin cells} $padded {
        puts $file "$pin\t[endpoint_group $pin]\t[llength [lsort -unique $cells]]"
    }
    close $file
    set file [open $out/sources.tsv w]
    dict for {pin cells} $source_pins {
        puts $file "$pin\t[source_group $pin]\t[llength $cells]"
    }
    close $file
    dict for {group cells} $sources {
        puts [format "%s: %d new hold buffers behind %s, %d driving pins" $label [llength $cells] $group \
            [llength [lmap {pin cells} $source_pins { if {[source_group $pin] ne $group} continue; set pin }]]]
    }
    set new_cells [expr {[llength $hold_cells] - [dict size $before]}]
    puts [format "%s: %d new hold buffers pad %d pins" $label $new_cells [dict size $padded]]
    dict for {group counts} $groups {
        puts [format "%s: %s, %d pins padded, %d buffers reach them" $label $group [llength $counts] \
            [tcl::mathop::+ {*}$counts]]
    }
}

# HOLD ENDPOINTS UNDER THE MARGIN
# The ends that hold repair works on: min slack under its margin in any scene. Each has its launch and
# capture clock arrival at that scene, the launch at the first register or tile pin of the path.
proc launch_clock_pin {path} {
    set start [get_property $path startpoint]
    if {$start eq "NULL" || $start eq ""} {
        return ""
    }
    set inst [$start instance]
    if {$inst eq "NULL" || $inst eq ""} {
        return ""
    }
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL"} {
        return ""
    }
    if {[[$db_inst getMaster] getName] eq "ring_tile"} {
        return [get_pins [$db_inst getName]/ring_clk]
    }
    foreach iterm [$db_inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
            return [get_pins [pin_name $iterm]]
        }
    }
    return ""
}

set worst [dict create]
foreach scene [sta::scenes] {
    set scene_name [$scene name]
    foreach path [find_timing_paths -scenes $scene_name -path_delay min -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $hold_margin] {
        if {$path eq "NULL"} continue
        set pin [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {[dict exists $worst $pin] && [lindex [dict get $worst $pin] 0] <= $slack} continue
        set launch [launch_clock_pin $path]
        set corner [expr {[string match *FF $scene_name] ? "FF" : "SS"}]
        set launch_arrival NaN
        set launch_name port
        if {$launch ne ""} {
            set launch_name [get_full_name $launch]
            set launch_clock [get_name [get_property $path startpoint_clock]]
            set launch_arrival [lindex [clock_arrival $launch $scene_name $launch_clock] 0]
        }
        set capture [expr {[$path target_clk_delay] * 1e12}]
        dict set worst $pin [list $slack $scene_name $launch_name $launch_arrival $capture]
    }
}
set file [open $out/hold_ends.tsv w]
puts $file "endpoint\tgroup\tslack\tscene\tlaunch\tlaunch_arrival\tcapture_arrival"
set groups [dict create]
dict for {pin entry} $worst {
    lassign $entry slack scene_name launch_name launch_arrival capture
    puts $file [join [list $pin [endpoint_group $pin] [format %.1f $slack] $scene_name $launch_name \
        [expr {$launch_arrival eq "NaN" ? "-" : [format %.1f $launch_arrival]}] [format %.1f $capture]] \t]
    dict lappend groups [endpoint_group $pin] $entry
}
close $file
puts [format "%s: %d ends under the hold margin of %s ps" $label [dict size $worst] $hold_margin]
dict for {group entries} $groups {
    lassign [stats [lmap entry $entries { lindex $entry 0 }]] low mean high
    set line [format "%s: %s, %d ends, slack %.1f to %.1f ps, mean %.1f ps" $label $group [llength $entries] \
        $low $high $mean]
    set launches [lmap entry $entries { if {[lindex $entry 3] eq "NaN"} continue; lindex $entry 3 }]
    if {[llength $launches]} {
        append line [format ", launch mean %.1f ps" [lindex [stats $launches] 1]]
    }
    append line [format ", capture mean %.1f ps" [lindex [stats [lmap entry $entries { lindex $entry 4 }]] 1]]
    puts $line
}
