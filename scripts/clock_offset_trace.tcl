source $env(FLOW_DIR)/setup.tcl
source $env(FLOW_DIR)/top_timing.tcl
source [file join [file dirname [info script]] clock_offset_paths.tcl]
set stage $env(OFFSET_STAGE)
set out $env(OFFSET_OUT)
set offset_corner $env(FLOW_CORNERS)
set offset_port ring_clk
if {[llength $offset_corner] != 1} {
    error "the trace times one corner a session, not $offset_corner"
}
file mkdir $out
set label "offset $stage $offset_corner"

# PARASITICS
# A routed stage is extracted as the final report and sign-off extract it. Earlier stages are estimated
# as the tree stage estimates them, the clock wires on the trunk layer.
read_db $level_dir/$stage.odb
source $platform/setRC.tcl
set parasitics $env(OFFSET_PARASITICS)
if {$parasitics eq "extracted"} {
    extract_routed $platform/rcx_patterns.rules
} elseif {$parasitics in {global_routing placement}} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_wire_rc -clock -layer $clock_wire_layer
    if {$parasitics eq "global_routing"} {
        set_global_routing_layer_adjustment $signal_layers $routing_adjustment
        global_route
    }
    estimate_parasitics -$parasitics
} else {
    error "OFFSET_PARASITICS must be extracted, global_routing or placement, not $parasitics"
}
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set block [ord::get_db_block]

# SINKS
# The block's own flops are those of the flow's offset check, the tiles and SRAM macros left out, and
# each tile counts by its clock pin.
set own_pins {}
foreach pin [all_registers -clock ring_clk -edge_triggered -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lappend own_pins $iterm
}
set tiles [lsort -dictionary [lmap pin [get_pins u_tile*/ring_clk] { get_full_name $pin }]]
if {![llength $own_pins] || ![llength $tiles]} {
    error "no own flops or no tile clock pins on ring_clk"
}

# FORK
# The last net that every own flop and every tile pin shares. Everything above it is common to both
# sides of an offset.
set shared [path_nets [lindex $own_pins 0]]
foreach iterm [concat $own_pins [lmap tile $tiles { $block findITerm $tile }]] {
    set nets [path_nets $iterm]
    set depth 0
    while {$depth < [llength $shared] && [lindex $shared $depth] eq [lindex $nets $depth]} {
        incr depth
    }
    set shared [lrange $shared 0 $depth-1]
}
if {![llength $shared]} {
    error "the own flops and the tiles share no clock net"
}
set fork_net [$block findNet [lindex $shared end]]
set fork [net_path $fork_net]
set trunk [dict get $fork arrival]
puts [format "%s: fork at %s, %d cells above it, trunk %.1f ps (wires %.1f, cells %.1f)" $label \
    [$fork_net getName] [dict get $fork cells] $trunk [dict get $fork wire] \
    [expr {[dict get $fork buffer] + [dict get $fork gate] + [dict get $fork aim]}]]
foreach entry [dict get $fork stages] {
    lassign $entry name master kind wire cell length
    puts [format "%s: trunk %s %s, wire in %.1f ps (%s), cell %.1f ps" $label $name $master $wire \
        [length_note $length] $cell]
}

# THE BLOCK'S OWN FLOPS
# Each part is the mean over the own flops of that part of their paths below the fork.
set own [dict create]
set own_masters [dict create]
set cell_counts {}
foreach iterm $own_pins {
    set parts [parts_below [sink_path $iterm] $fork]
    foreach part $offset_parts {
        dict lappend own $part [dict get $parts $part]
    }
    lappend cell_counts [dict get $parts cells]
    dict for {master values} [dict get $parts masters] {
        set own_masters [add_master $own_masters $master $values]
    }
}
set own_mean [expr {$trunk + [tcl::mathop::+ {*}[lmap part $offset_parts { mean [dict get $own $part] }]]}]
set check [own_flop_mean $offset_corner]
if {abs($own_mean - $check) > 0.005} {
    error [format "own flops: parts add up to %.2f ps, the flow's check reads %.2f ps" $own_mean $check]
}
puts [format "%s: own flops, %d pins, mean %.1f ps: trunk %.1f, below the fork %s, %.1f cells" $label \
    [llength $own_pins] $own_mean $trunk [join [lmap part $offset_parts {
        format "%s %.1f" $part [mean [dict get $own $part]] }] ", "] [mean $cell_counts]]
write_masters $out/masters_$offset_corner.tsv own $own_masters [llength $own_pins] $label

# TILES
# A tile's flops are its pin plus the midpoint of its view's min and max clock tree path at the pin's
# slew, as the flow's check takes them.
set file [open $out/parts_$offset_corner.tsv w]
puts $file "side\ttrunk\twire\tbuffer\tgate\taim\tview\tflops\tslew\tcells"
puts $file [join [list own [format %.2f $trunk] {*}[lmap part $offset_parts { format %.2f [mean [dict get $own $part]] }] \
    0.00 [format %.2f $own_mean] - [format %.2f [mean $cell_counts]]] \t]
set slews [open $out/slews_$offset_corner.tsv w]
foreach tile $tiles {
    set iterm [$block findITerm $tile]
    set pin [get_pins $tile]
    set path [sink_path $iterm]
    set parts [parts_below $path $fork]
    set slew [get_property $pin slew_max]
    lassign [tile_insertion $offset_corner $slew] inner_early inner_late
    set view [expr {($inner_early + $inner_late) / 2}]
    set flops [expr {[dict get $path arrival] + $view}]
    set check [tile_flop_mean $pin $offset_corner]
    if {abs($flops - $check) > 0.005} {
        error [format "%s: parts add up to %.2f ps, the flow's check reads %.2f ps" $tile $flops $check]
    }
    set name [lindex [split $tile /] 0]
    puts $file [join [list $name [format %.2f $trunk] {*}[lmap part $offset_parts { format %.2f [dict get $parts $part] }] \
        [format %.2f $view] [format %.2f $flops] [format %.2f $slew] [dict get $parts cells]] \t]
    puts $slews "$name\t$slew\t$inner_early\t$inner_late"
    puts [format "%s: %s pin %.1f ps at %.1f ps slew, view %.1f ps (%.1f to %.1f), flops %.1f ps, offset %+.1f ps" \
        $label $name [dict get $path arrival] $slew $view $inner_early $inner_late $flops [expr {$flops - $own_mean}]]
    set below [expr {![llength [dict get $fork stages]]}]
    foreach entry [dict get $path stages] {
        lassign $entry cell master kind wire delay length
        if {!$below} {
            set below [expr {$cell eq [lindex [dict get $fork stages] end 0]}]
            continue
        }
        puts [format "%s: %s branch %s %s (%s), wire in %.1f ps (%s), cell %.1f ps" $label $name $cell \
            $master $kind $wire [length_note $length] $delay]
    }
    puts [format "%s: %s branch wire to the pin %.1f ps (%s)" $label $name [dict get $path last_wire] \
        [length_note [dict get $path last_length]]]
}
close $slews
close $file
