# PIN ARRIVALS
# The mean of the early and late arrival of the rising ring_clk edge, as the flow's offset check takes it,
# at the session's one corner. Each pin is timed once.
proc mean_arrival_at {pin} {
    global offset_arrivals offset_corner
    set name [get_full_name $pin]
    if {![dict exists $offset_arrivals $name]} {
        dict set offset_arrivals $name [expr {[tcl::mathop::+ {*}[clock_arrival $pin $offset_corner]] / 2}]
    }
    dict get $offset_arrivals $name
}
set offset_arrivals [dict create]

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A clock cell is a clock gate, a cell of the tile clock aim (clkbuf_aim*) or a buffer.
proc cell_kind {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return gate
    }
    if {[string match clkbuf_aim* [$inst getName]]} {
        return aim
    }
    return buffer
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    error "clock cell [$inst getName] has no clock input"
}

proc net_driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# CLOCK PATH BY NET
# For a clock net, the cells and wires from the clock port to its driver's output: the delay of each kind,
# the cell count and the driver's output arrival. A net that the port drives starts the path.
proc net_path {net} {
    global offset_paths offset_port
    set name [$net getName]
    if {[dict exists $offset_paths $name]} {
        return [dict get $offset_paths $name]
    }
    if {[llength [$net getBTerms]]} {
        set path [dict create arrival [mean_arrival_at [get_ports $offset_port]] stages {} cells 0 \
            wire 0.0 buffer 0.0 gate 0.0 aim 0.0 masters {}]
        dict set offset_paths $name $path
        return $path
    }
    set output [net_driver_iterm $net]
    if {$output eq "NULL"} {
        error "clock net $name has no driver"
    }
    set inst [$output getInst]
    set input [clock_input $inst]
    set path [net_path [$input getNet]]
    set input_arrival [mean_arrival_at [get_pins [iterm_name $input]]]
    set output_arrival [mean_arrival_at [get_pins [iterm_name $output]]]
    set wire [expr {$input_arrival - [dict get $path arrival]}]
    set cell [expr {$output_arrival - $input_arrival}]
    set kind [cell_kind $inst]
    dict set path arrival $output_arrival
    dict lappend path stages [list [$inst getName] [[$inst getMaster] getName] $kind $wire $cell \
        [wire_length [$input getNet]]]
    dict incr path cells
    dict set path wire [expr {[dict get $path wire] + $wire}]
    dict set path $kind [expr {[dict get $path $kind] + $cell}]
    dict set path masters [add_master [dict get $path masters] [[$inst getMaster] getName] \
        [list $cell 1 [get_property [get_nets [$net getName]] capacitance]]]
    dict set offset_paths $name $path
    return $path
}
set offset_paths [dict create]

# By master: the delay, the number of cells and the sum of the loads that they drive.
proc add_master {masters master values} {
    if {[dict exists $masters $master]} {
        set values [lmap old [dict get $masters $master] new $values { expr {$old + $new} }]
    }
    dict set masters $master $values
    return $masters
}

# The routed length of a net in um, 0 where it has no routed wire.
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    ord::dbu_to_microns [$wire getLength]
}

proc length_note {length} {
    expr {$length > 0 ? [format "net of %.0f um" $length] : "net not routed"}
}

# The path to a sink pin: its net's path and the last wire.
proc sink_path {iterm} {
    set path [net_path [$iterm getNet]]
    set arrival [mean_arrival_at [get_pins [iterm_name $iterm]]]
    set wire [expr {$arrival - [dict get $path arrival]}]
    dict set path wire [expr {[dict get $path wire] + $wire}]
    dict set path last_wire $wire
    dict set path last_length [wire_length [$iterm getNet]]
    dict set path arrival $arrival
    return $path
}

# The clock nets of a sink's path, from the port down.
proc path_nets {iterm} {
    set nets {}
    set net [$iterm getNet]
    while {1} {
        set nets [linsert $nets 0 [$net getName]]
        if {[llength [$net getBTerms]]} {
            return $nets
        }
        set net [[clock_input [[net_driver_iterm $net] getInst]] getNet]
    }
}

# PARTS
# The delay of each part below a net's driver: the part of the path after the fork.
set offset_parts {wire buffer gate aim}

proc parts_below {path fork} {
    set parts [dict create]
    foreach part $::offset_parts {
        dict set parts $part [expr {[dict get $path $part] - [dict get $fork $part]}]
    }
    dict set parts cells [expr {[dict get $path cells] - [dict get $fork cells]}]
    set masters [dict get $path masters]
    dict for {master values} [dict get $fork masters] {
        set masters [add_master $masters $master [lmap value $values { expr {-$value} }]]
    }
    dict set parts masters $masters
    return $parts
}

proc mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# Each master's cells on the mean path of a side: cells and delay a sink, and the mean load of a cell.
proc write_masters {path side masters sinks label} {
    set file [open $path w]
    puts $file "side\tmaster\tcells\tdelay\tload"
    foreach master [lsort [dict keys $masters]] {
        lassign [dict get $masters $master] delay count load
        if {$count < 0.5} continue
        puts $file [join [list $side $master [format %.3f [expr {double($count) / $sinks}]] [format %.2f [expr {$delay / $sinks}]] \
            [format %.2f [expr {$load / $count}]]] \t]
        puts [format "%s: %s %s, %.2f cells a sink, %.1f ps a sink, %.1f fF a cell" $label $side $master \
            [expr {double($count) / $sinks}] [expr {$delay / $sinks}] [expr {$load / $count}]]
    }
    close $file
}
