source $env(FLOW_DIR)/setup.tcl
set start_time [clock milliseconds]
read_db $env(ECO_START)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# DESCRIPTION
# The change file names each gate by its spare kind and its pins' nets, and each pin of a frozen cell that
# moves to another net. A net that the design lacks is created.
set gates {}
set moves {}

proc eco_net_of {inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco: no pin $inst_name/$pin_name"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "eco: $inst_name/$pin_name is not connected"
    }
    return [$net getName]
}

proc eco_gate {kind args} {
    global gates
    if {![llength $args] || [llength $args] % 2} {
        error "eco: a $kind gate needs pairs of pin and net"
    }
    lappend gates [list $kind $args]
}

proc eco_connect {inst_name pin_name net_name} {
    global moves
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        error "eco: no pin $inst_name/$pin_name"
    }
    lappend moves [list $inst_name $pin_name $net_name]
}

source $env(ECO_CHANGE)
if {![llength $gates] && ![llength $moves]} {
    error "eco: $env(ECO_CHANGE) changes nothing"
}

# WIRES BEFORE
# Every net's shapes are kept by layer, so that the end can name each net and layer that routing changed.
# A via counts on its cut layer and on the two metals of its enclosures.
set shape_iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]

proc wire_layers {net} {
    global shape_iterator shape
    set layers [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            foreach via_box [$via getBoxes] {
                dict lappend layers [[$via_box getTechLayer] getName] [list [$via getName] {*}$box]
            }
        } else {
            dict lappend layers [[$shape getTechLayer] getName] $box
        }
    }
    return $layers
}

set wires_before [dict create]
foreach net [$block getNets] {
    dict set wires_before [$net getName] [wire_layers $net]
}

# PLACES
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_place {iterm} {
    set box [$iterm getBBox]
    if {[$box xMin] == [$box xMax]} {
        set box [[$iterm getInst] getBBox]
    }
    centre $box
}

proc manhattan_um {a b} {
    ord::dbu_to_microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# FREE SPARES
# A spare is free while none of its outputs is connected.
proc free_spares {kind} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^spare_\\d+_\\d+_${kind}_\\d+\$" [$inst getName]]} continue
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set free 0
            }
        }
        if {$free} {
            lappend found $inst
        }
    }
    return $found
}

# MAPPING
# Gates are mapped in the order of the description. Each goes to the free spare of its kind nearest to
# the pins that the change moves onto its nets and to the gates mapped before it on those nets. A gate
# with neither is placed by the frozen pins of its nets.
set taken {}
set mapped {}
foreach gate $gates {
    lassign $gate kind connections
    set near {}
    set far {}
    foreach {pin net_name} $connections {
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                lappend far [pin_place $iterm]
            }
        }
        foreach move $moves {
            lassign $move inst_name move_pin move_net
            if {$move_net eq $net_name} {
                lappend near [pin_place [[$block findInst $inst_name] findITerm $move_pin]]
            }
        }
        foreach earlier $mapped {
            lassign $earlier spare earlier_connections
            foreach {earlier_pin earlier_net} $earlier_connections {
                if {$earlier_net eq $net_name} {
                    lappend near [centre [$spare getBBox]]
                }
            }
        }
    }
    set places [expr {[llength $near] ? $near : $far}]
    if {![llength $places]} {
        error "eco: a $kind gate joins no pin of the design"
    }
    set anchor [list [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}] \
        [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]]
    set best NULL
    set best_distance 1e12
    foreach spare [free_spares $kind] {
        if {$spare in $taken} continue
        set distance [manhattan_um [centre [$spare getBBox]] $anchor]
        if {$distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco: no free spare of kind $kind is left"
    }
    lappend taken $best
    lappend mapped [list $best $connections]
    puts [format "eco: gate %d (%s) on %s (%s), %.2f um from the centre of its pins" [llength $mapped] $kind \
        [$best getName] [[$best getMaster] getName] $best_distance]
}

# TIMING BEFORE
# The moved pins are timed on the frozen wires, setup at SS and hold at FF in mode func, as sign-off takes
# them. Extraction leaves the wires as they are.
set ::clock_tree_built 1
extract_routed $platform/rcx_patterns.rules
read_sdc $env(FLOW_SDC)

proc report_pins {stage pins} {
    foreach pin $pins {
        set setup [find_timing_paths -through [get_pins $pin] -scenes SS -path_delay max]
        set hold [find_timing_paths -through [get_pins $pin] -scenes FF -path_delay min]
        if {![llength $setup] || ![llength $hold]} {
            error "eco: no timed path through $pin"
        }
        puts [format "eco: %s %s setup %.1f ps at SS, hold %.1f ps at FF" $stage $pin \
            [get_property [lindex $setup 0] slack] [get_property [lindex $hold 0] slack]]
    }
}

set moved_pins [lmap move $moves { join [lrange $move 0 1] / }]
report_pins before $moved_pins

# RECONNECTION
# The router follows the edits from here on. Each spare pin leaves its tie net, and each moved pin leaves
# its net, so those nets are routed again too. The spares keep their dont_touch.
global_route -start_incremental
set touched {}

proc move_pin {iterm net_name} {
    global block touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend touched [$old getName]
        $iterm disconnect
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        puts "eco: net $net_name created"
    }
    $iterm connect $net
    lappend touched $net_name
}

foreach entry $mapped {
    lassign $entry spare connections
    set kept [$spare isDoNotTouch]
    $spare setDoNotTouch 0
    foreach {pin net_name} $connections {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: [$spare getName] has no pin $pin"
        }
        move_pin $iterm $net_name
    }
    $spare setDoNotTouch $kept
}
foreach move $moves {
    lassign $move inst_name pin net_name
    move_pin [[$block findInst $inst_name] findITerm $pin] $net_name
}
set touched [lsort -unique $touched]

# ROUTING OF THE CHANGED NETS
# Only the touched nets lose their wires. Every other net keeps its wires as they are in the database.
foreach net_name $touched {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $level_dir/eco_drc.rpt
set violations [detailed_route_num_drvs]
puts "eco: $violations violations after routing"
if {$violations > 0} {
    error "eco: routing left $violations violations ($level_dir/eco_drc.rpt)"
}

save_stage final

# REPORT
foreach entry $mapped {
    lassign $entry spare connections
    set location [lmap value [centre [$spare getBBox]] { ord::dbu_to_microns $value }]
    puts [format "eco: cell %s (%s) at %.3f %.3f um" [$spare getName] [[$spare getMaster] getName] {*}$location]
    foreach {pin net_name} $connections {
        set spare_pin [$spare findITerm $pin]
        foreach iterm [[$block findNet $net_name] getITerms] {
            if {[[$iterm getInst] getName] eq [$spare getName]} continue
            puts [format "eco: pin %s to %s on net %s, %.2f um" [pin_name $iterm] [pin_name $spare_pin] $net_name \
                [manhattan_um [pin_place $iterm] [pin_place $spare_pin]]]
        }
    }
}
puts "eco: nets changed [join $touched {, }]"

set rerouted {}
set layers_touched {}
foreach net [$block getNets] {
    set name [$net getName]
    set before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : {}}]
    set after [wire_layers $net]
    set changed {}
    foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        set old [expr {[dict exists $before $layer] ? [lsort [dict get $before $layer]] : {}}]
        set new [expr {[dict exists $after $layer] ? [lsort [dict get $after $layer]] : {}}]
        if {$old ne $new} {
            lappend changed $layer
        }
    }
    if {![llength $changed]} continue
    lappend rerouted $name
    lappend layers_touched {*}$changed
    set kind [expr {$name in $touched ? "changed" : "neighbour"}]
    puts "eco: wires of $kind net $name changed on [join [lsort -dictionary $changed] {, }]"
}
set others [llength [lmap name $rerouted { if {$name in $touched} continue; set name }]]
puts "eco: [llength $rerouted] nets rerouted, $others of them not changed by the description"
puts "eco: layers touched [join [lsort -dictionary -unique $layers_touched] {, }]"
if {$others > 0} {
    error "eco: the router moved $others nets that the change does not touch"
}

# TIMING AFTER
extract_routed $platform/rcx_patterns.rules
report_pins after $moved_pins
foreach entry $mapped {
    set spare [lindex $entry 0]
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            report_checks -through [get_pins [pin_name $iterm]] -scenes SS -path_delay max -format full -digits 1
        }
    }
}
puts [format "eco: run time %.1f s" [expr {([clock milliseconds] - $start_time) / 1000.0}]]
