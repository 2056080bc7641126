source $env(FLOW_DIR)/setup.tcl
if {[info exists env(CLASS_TOP)]} {
    source $env(FLOW_DIR)/top_timing.tcl
}
read_db $level_dir/$env(CLASS_STAGE).odb
source $platform/setRC.tcl
if {$env(CLASS_STAGE) eq "place"} {
    estimate_parasitics -placement
} else {
    extract_routed $platform/rcx_patterns.rules
    set ::clock_tree_built 1
}
read_sdc $env(FLOW_SDC)
set period [get_property [get_clocks ring_clk] period]

# CLASS FILE
# One class a line: name, then -from, -through and -to lists of ports, pins or register patterns ({} for
# any). Register patterns name cells, whose clock or data pins are taken.
proc objects {side patterns} {
    set found {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        set pins [get_pins -quiet $pattern]
        set cells [get_cells -quiet $pattern]
        if {[llength $ports]} {
            lappend found {*}$ports
        } elseif {[llength $pins]} {
            lappend found {*}$pins
        } elseif {[llength $cells]} {
            lappend found {*}$cells
        } else {
            error "class pattern $pattern matches nothing"
        }
    }
    return $found
}

proc owner {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    get_full_name [$pin instance]
}

proc describe {class path} {
    global period
    set start [get_property $path startpoint]
    set stop [get_property $path endpoint]
    set cells {}
    set wire 0.0
    set logic 0.0
    set fanout 0
    set previous ""
    set launch ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$launch eq ""} {
            set launch $arrival
        }
        if {$previous ne ""} {
            set step [expr {$arrival - $previous}]
            if {[get_property $pin direction] eq "input" && ![$pin is_top_level_port]} {
                set wire [expr {$wire + $step}]
            } else {
                set logic [expr {$logic + $step}]
            }
        }
        set previous $arrival
        set cell [owner $pin]
        if {$cell ne "" && $cell ni [list [owner $start] [owner $stop]] && $cell ni $cells} {
            lappend cells $cell
        }
        if {[get_property $pin direction] eq "output" || [$pin is_top_level_port]} {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net]} {
                set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                set fanout [expr {max($fanout, $loads)}]
            }
        }
    }
    puts [format "class: %-18s slack %7.1f ps, levels %2d, cells %.1f ps, wires %.1f ps, largest fanout %d, start arrival %.1f ps, from %s to %s" \
        $class [get_property $path slack] [llength $cells] $logic $wire $fanout $launch \
        [get_full_name $start] [get_full_name $stop]]
}

set file [open $env(CLASS_FILE)]
set count 0
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line class from through to
    set options {}
    if {[llength $from]} {
        lappend options -from [objects from $from]
    }
    if {[llength $through]} {
        lappend options -through [objects through $through]
    }
    if {[llength $to]} {
        lappend options -to [objects to $to]
    }
    set paths [find_timing_paths -path_delay max -group_path_count $env(CLASS_PATHS) -endpoint_path_count 1 \
        -sort_by_slack {*}$options]
    if {![llength $paths]} {
        error "class $class has no timed path"
    }
    foreach path $paths {
        describe $class $path
    }
    incr count
}
close $file
puts "classes: $count timed in mode $env(FLOW_MODE) at SS, stage $env(CLASS_STAGE), ring period $period ps"
