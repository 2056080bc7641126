source $env(FLOW_DIR)/setup.tcl
load_stage spares
bar_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# PORT BUFFERS
# A port whose net reaches logic gets a buffer of its own beside its pin, so that the outside meets one
# known load or driver. The port keeps its net, whose name the netlist gives the port, and the cells move
# to a new net behind the buffer. The buffers are kept from later repair. The clock is left to the tree.
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set logic 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set logic 0
            break
        }
        if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set logic 1
        }
    }
    if {!$logic} continue

    set inside [odb::dbNet_create $block port_net_$port_buffers]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inside
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] port_buffer_$port_buffers]
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inside
    } else {
        [$buffer findITerm A] connect $inside
        [$buffer findITerm Y] connect $net
    }
    set pin [$bterm getBBox]
    $buffer setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}] \
        [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr port_buffers
}
global_connect
detailed_placement
puts "cts: $port_buffers ports buffered"

# CLOCK TREE
# The tree runs on M4 to M6, so its wires are estimated on M5 and not at the platform's clock value,
# which is that of the lower layers and overstates the insertion delay by half.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
build_clock_tree $clock_root_buffer $clock_buffers $clock_max_skew $clock_max_slew
report_cts

# CLOCK GATES
# Each ICGx1 gates 64 flops, far more than it can drive, so the tree goes on behind every gate and the
# gate drives only the head of its own branch. The largest load left on a gate output is reported.
set gates 0
set widest 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set loads [llength [[[$inst findITerm GCLK] getNet] getITerms]]
    set widest [expr {max($widest, $loads - 1)}]
}
puts "cts: $gates clock gates, each driving at most $widest pins"

# PORT BUDGETS AND MODES AFTER THE TREE
# The constraints are read again so that the port delays count from the registers' mean clock arrival.
# Shift and capture join as scenes, so that hold on the scan paths is repaired too.
set ::clock_tree_built 1
add_modes {shift capture}
estimate_parasitics -placement
report_corners cts

# REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners cts
report_cells cts
save_stage cts
