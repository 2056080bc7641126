set top $env(CHECK_TOP)
set part $env(CHECK_PART)
set dump [open $env(CHECK_DUMP) w]

# Each step that must read without a warning stands between two markers, which the judge looks for.
proc step {name body} {
    puts "handoff-step: begin $name"
    if {[catch {uplevel 1 $body} message]} {
        puts "handoff-step: error in $name: $message"
        exit 1
    }
    puts "handoff-step: end $name"
}

proc read_design {} {
    global env top
    foreach lib $env(CHECK_LIBS) {
        read_liberty $lib
    }
    step netlist {
        read_verilog $env(CHECK_NETLIST)
        link_design $top
    }
}

# NETLIST PORTS
# A port counts as timed in the mode, late and early apart, when it reaches a cell pin and a constrained
# path starts or ends at it. The timer gives a finite slack even to a port that reaches nothing.
if {$part eq "netlist"} {
    read_design
    step constraints {
        read_sdc $env(CHECK_SDC)
    }
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set net [get_nets -quiet $name]
        set reached [expr {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 0}]
        set late [expr {$reached && [get_property $port slack_max] < 1e20}]
        set early [expr {$reached && [get_property $port slack_min] < 1e20}]
        puts $dump "port $name [get_property $port direction] $late $early [expr {$name in $clock_ports}]"
    }
}

# LIBERTY PINS AND ARCS
if {$part eq "liberty"} {
    step liberty {
        read_liberty $env(CHECK_LIBERTY)
    }
    set cell [sta::find_liberty_cell $top]
    if {$cell eq "NULL" || $cell eq ""} {
        puts "handoff-step: error in liberty: no cell $top"
        exit 1
    }
    foreach pin [get_lib_pins $top/*] {
        if {[$pin is_bus]} continue
        puts $dump "pin [get_name $pin] [get_property $pin direction]"
    }
    # Clock tree arcs have no start pin.
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        set from_name [expr {$from eq "NULL" ? "-" : [get_name $from]}]
        puts $dump "arc $from_name [get_name [$arc_set to]] [string map {" " _} [$arc_set role]]"
    }
}

# LEF PINS, SHAPES AND OBSTRUCTIONS
if {$part eq "lef"} {
    step lef {
        read_lef $env(CHECK_TECH_LEF)
        read_lef $env(CHECK_LEF)
    }
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL" || $master eq ""} {
        puts "handoff-step: error in lef: no macro $top"
        exit 1
    }
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    puts $dump "size [expr {double([$master getWidth]) / $unit}] [expr {double([$master getHeight]) / $unit}]"
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} continue
                set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $unit} }]
                puts $dump "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [$layer getName] $corners"
            }
        }
    }
    foreach box [$master getObstructions] {
        puts $dump "obs [[$box getTechLayer] getName]"
    }
}

# CONSTRAINTS ALONE
if {$part eq "sdc"} {
    read_design
    step constraints {
        read_sdc $env(CHECK_SDC)
    }
}

close $dump
puts "handoff-step: done $part"
