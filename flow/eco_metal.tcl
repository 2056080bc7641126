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

proc eco_net {net_name} {
    if {[[ord::get_db_block] findNet $net_name] eq "NULL"} {
        error "eco: no net $net_name"
    }
    return $net_name
}

# The input pins on a net, each as an instance and pin name.
proc eco_loads {net_name} {
    set loads {}
    foreach iterm [[[ord::get_db_block] findNet [eco_net $net_name]] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
    if {![llength $loads]} {
        error "eco: net $net_name has no load"
    }
    return $loads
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

source $env(FLOW_DIR)/eco_timing.tcl

set moved_pins [lmap move $moves { join [lrange $move 0 1] / }]
report_pins before $moved_pins

# RECONNECTION
# Each spare pin leaves its tie net, and each moved pin leaves its net, so those nets are routed again
# too. The spares keep their dont_touch.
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

# PATCHED DATABASE
# The touched nets lose their wires here and are routed in a session of their own, in which every other
# net is held as it is. Their names go to that session in a list.
foreach net_name $touched {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
save_stage eco_patched
set file [open $level_dir/eco_nets.txt w]
puts $file [join $touched \n]
close $file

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
set file [open $level_dir/eco_pins.txt w]
puts $file [join $moved_pins \n]
close $file
puts [format "eco: run time %.1f s" [expr {([clock milliseconds] - $start_time) / 1000.0}]]
