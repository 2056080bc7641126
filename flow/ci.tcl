source $env(FLOW_DIR)/setup.tcl
read_db $level_dir/$env(FLOW_STAGE).odb
set block [ord::get_db_block]
set faults 0

proc fault {text} {
    global faults
    puts "ci: FAIL $text"
    incr faults
}

# CONSTRAINTS
# Each query of the constraints is counted while they are read, so that a name that matches nothing fails.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::ci_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ::ci_QUERY {*}$args]]
        if {![llength $found] && "-quiet" ni $args} {
            fault "QUERY $args matches nothing in mode $::env(FLOW_MODE)"
        }
        return $found
    }]
}
read_sdc $env(FLOW_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ::ci_$query $query
}
source $platform/setRC.tcl
estimate_parasitics -placement

with_output_to_variable gaps { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
if {[string trim $gaps] ne ""} {
    fault "check_setup in mode $env(FLOW_MODE):\n$gaps"
}

# PLACEMENT AND MACROS
if {[catch {check_placement -verbose} message]} {
    fault "check_placement: $message"
}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro [$inst getName] is unplaced or outside the core"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        fault "macro [$inst getName] has orientation [$inst getOrient]"
    }
}

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fault "power grid of $net: $message"
    }
}

if {$faults} {
    puts "ci: $faults faults in mode $env(FLOW_MODE)"
    exit 1
}
puts "ci: clean in mode $env(FLOW_MODE)"
