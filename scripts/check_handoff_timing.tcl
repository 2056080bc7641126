set part $env(CHECK_PART)
set patterns $env(CHECK_PORTS)

proc write_slacks {file_name patterns} {
    set out [open $file_name w]
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            puts $out "[get_full_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
        }
    }
    close $out
}

# ROUTED BLOCK
# The block's final database with extracted wires and the functional constraints without driving cells,
# as the timing model was written. The constraints are read before the clocks are marked as built, so
# that every port budget counts from the clock's edge at its block pin, as a model's arcs do. The
# constraints are then written out for the model's session.
if {$part eq "routed"} {
    source $env(FLOW_DIR)/setup.tcl
    read_db $level_dir/final.odb
    source $platform/setRC.tcl
    extract_routed $env(CHECK_RULES)
    read_sdc $env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    write_slacks $env(CHECK_OUT) $patterns
    write_sdc -digits 4 $env(CHECK_WRITTEN_SDC)
}

# TIMING MODEL
# A wrapper holds one instance of the model, its ports wired straight to the model's pins. It takes the
# routed session's constraints on ports and clocks, the clocks propagated so that the model's clock tree
# arcs count. With CHECK_DERATES at 1 the model also takes the global derates, as a parent applies its own
# to the model's delay arcs; the derates on the SRAM cells have nothing to match in the wrapper.
if {$part eq "model"} {
    set top $env(CHECK_TOP)
    read_liberty $env(CHECK_LIBERTY)

    set netlist [open $env(CHECK_NETLIST)]
    set declarations {}
    set names {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
            lappend declarations "  $direction $range$name;"
            lappend names $name
        } elseif {[regexp {^\s*[A-Za-z_\\]\S*\s+\S+\s*\(} $line] && [llength $names]} {
            break
        }
    }
    close $netlist
    set wrapper [open $env(CHECK_WRAPPER) w]
    puts $wrapper "module handoff_wrapper ([join $names {, }]);"
    puts $wrapper [join $declarations \n]
    puts $wrapper "  $top u_block ([join [lmap name $names { string cat ".$name" "($name)" }] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $env(CHECK_WRAPPER)
    link_design handoff_wrapper

    set sdc [open $env(CHECK_WRITTEN_SDC)]
    set text [string map [list "\\\n" " "] [read $sdc]]
    close $sdc
    set kept 0
    foreach command [split $text \n] {
        set word [lindex [split [string trim $command]] 0]
        if {$word in {"" "#" current_design}} continue
        if {$word eq "set_timing_derate" && !$env(CHECK_DERATES)} continue
        if {[string index $word 0] eq "#"} continue
        if {[regexp {get_pins|get_cells|get_lib_cells|get_nets} $command]} continue
        eval $command
        incr kept
    }
    puts "model: $kept constraints taken from the routed session"
    write_slacks $env(CHECK_OUT) $patterns
}
