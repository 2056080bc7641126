source $env(FLOW_DIR)/setup.tcl
source $env(FLOW_DIR)/top_timing.tcl
load_stage spares
bar_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ENGINE PORTS
# Placement timed the tiles against an ideal clock, took their outputs for late and buffered them, and
# the buffers were legalized into the channels, up to 40 um off. They are taken out, and each engine port
# gets its own port buffer below, in the band of rows between the block edge and its tile.
set detours {}
foreach bterm [$block getBTerms] {
    if {![string match eng* [$bterm getName]]} continue
    set net [$bterm getNet]
    while {[llength [$net getITerms]] == 1} {
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        lappend detours [$inst getName]
        set pin [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
        set net [[$inst findITerm $pin] getNet]
    }
}
if {[llength $detours]} {
    remove_buffers {*}$detours
}
puts "cts: [llength $detours] buffers taken off the engine ports"

# PORT BUFFERS
# Every port whose net reaches logic or a tile gets a buffer of its own beside its pin, kept from later
# repair. The clock ports are left to the trees. An input that reaches several tiles (test_mode) takes
# a stronger buffer, since its net spans the die and broke the slew limit once routed, which made the
# routed repair buffer some 3,000 other nets as well.
set port_buffers 0
set core [$block getCoreArea]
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

    # The port keeps its net, whose name the netlist gives the port, and the cells move to a new one.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] port_buffer_$port_buffers]
    set inside [odb::dbNet_create $block port_buffer_net_$port_buffers]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inside
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inside
        set tiles [llength [lmap iterm [$inside getITerms] {
            if {[[[$iterm getInst] getMaster] getName] ne "ring_tile"} continue
            set iterm }]]
        if {$tiles > 1} {
            $buffer swapMaster [[ord::get_db] findMaster $port_buffer_wide]
        }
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
puts "cts: $port_buffers ports buffered"

# A port buffer drives the whole net behind it, which for test_mode spans every tile. Repair buffers
# those nets, with a margin for the detours that routing adds, and the case-analysed ports too.
estimate_parasitics -placement
repair_port_nets -slew_margin $port_slew_margin
detailed_placement

# MACRO CLOCK PINS OFF
# The tree builder would put the SRAMs on the tiles' macro tree, where they are clocked far from the
# flops that they talk to. Their clock pins wait off the tree until it is built.
set ring_clock [[$block findBTerm ring_clk] getNet]
set macro_clocks {}
foreach iterm [$ring_clock getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $sram_macro} {
        lappend macro_clocks $iterm
    }
}
foreach iterm $macro_clocks {
    $iterm disconnect
}

# SPARE FLOP CLOCKS OFF
# The spare flops lie in clusters that are spread over the whole spine and its channels. As sinks they
# lengthened the tree and raised the skew at the flops from 49 to 66 ps, so they join the tree after it
# is built, each on the ungated leaf net of the nearest register of its own clock.
set spare_clocks {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    lappend spare_clocks [list $pin [[$pin getNet] getName]]
    $pin disconnect
}

# CLOCK TREES
# The tiles' views give their own insertion (max_clock_tree_path), so the tree reaches each tile pin
# early by that much and balances ring_clk at the flops. The wires are estimated on M5, where the trunks
# run, and not at the platform's clock value, which overstates the insertion by half.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
build_clock_tree $clock_root_buffer $clock_buffers $clock_max_skew $clock_max_slew
report_cts

# Timing from here on is that of the built trees, at both corners, in the stage's own mode.
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
estimate_parasitics -placement

proc mean_arrival {pins {clock ring_clk}} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [tcl::mathop::+ {*}[clock_arrival $pin SS $clock]] / 2}]
    }
    expr {$total / [llength $pins]}
}

# MACRO CLOCK PINS ON
# A macro needs 50 ps of hold on every input and is read through a register a cycle later, so it is
# clocked about sram_clock_lead ahead of the mean flop. Each macro gets a clock buffer of its own beside
# its clock pin, fed from the ungated register tree. Each of the tree's nets within reach is tried, and
# the one whose arrival at the macro comes closest to the aim is kept.
set top_flops {}
foreach pin [all_registers -clock ring_clk -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
        lappend top_flops $pin
    }
}
set flop_arrival [mean_arrival $top_flops]
set aim [expr {$flop_arrival - $sram_clock_lead}]
set ungated [get_nets -of_objects [get_pins -of_objects [get_cells clkbuf_*_ring_clk] -filter "direction == output"]]
set sram_buffer_master [[ord::get_db] findMaster [lindex $clock_buffers 1]]
foreach iterm $macro_clocks {
    set macro [$iterm getInst]
    set box [$iterm getBBox]
    set candidates {}
    foreach net $ungated {
        set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
        lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] x y
        set distance [ord::dbu_to_microns [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]]
        if {$distance <= $sram_clock_reach} {
            lappend candidates [get_full_name $net]
        }
    }
    if {![llength $candidates]} {
        error "no ring_clk tree net within $sram_clock_reach um of [$macro getName]"
    }

    set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_macro_[$macro getName]]
    set output [odb::dbNet_create $block clknet_macro_[$macro getName]]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$sram_buffer_master getWidth])}] \
        [expr {min([$box yMax] + [ord::microns_to_dbu $macro_halo], [$core yMax])}]
    $buffer setPlacementStatus PLACED
    set best ""
    set best_gap 1e9
    foreach candidate $candidates {
        connect_pin $candidate [$buffer getName]/A
        estimate_parasitics -placement
        set gap [expr {[mean_arrival [get_pins [$macro getName]/clk]] - $aim}]
        if {abs($gap) < abs($best_gap)} {
            set best_gap $gap
            set best $candidate
        }
        disconnect_pin $candidate [$buffer getName]/A
    }
    connect_pin $best [$buffer getName]/A
    set best [$block findNet $best]
    puts [format "cts: %s clocked from %s, %.1f ps off its aim" [$macro getName] [$best getName] $best_gap]
}
global_connect
detailed_placement
estimate_parasitics -placement

# SPARE FLOP CLOCKS ON
# A leaf net is ungated when the buffers above it lead to the clock port without a clock gate.
proc ungated_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [$net getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}
set leaves {}
set roots [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    if {![dict exists $roots [$net getName]]} {
        dict set roots [$net getName] [ungated_root $net]
    }
    set root [dict get $roots [$net getName]]
    if {$root eq ""} continue
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y $root $net]
}
set farthest 0
foreach entry $spare_clocks {
    lassign $entry pin root
    lassign [[$pin getInst] getLocation] x y
    set nearest 1e18
    set leaf NULL
    foreach candidate $leaves {
        lassign $candidate leaf_x leaf_y leaf_root leaf_net
        if {$leaf_root ne $root} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set leaf $leaf_net
        }
    }
    if {$leaf eq "NULL"} {
        error "no ungated $root leaf for [[$pin getInst] getName]"
    }
    $pin connect $leaf
    set farthest [expr {max($farthest, $nearest)}]
}
puts [format "cts: %d spare flops on the leaf of their nearest register, the farthest %.1f um away" \
    [llength $spare_clocks] [ord::dbu_to_microns $farthest]]
estimate_parasitics -placement

# TILE CLOCK PINS
# The tree builder balances each tile as one sink that its view's insertion makes early, but where the
# tiles land against the block's flops follows the trunk, which turns with the placement. One layout put
# the tiles' flops 25 ps ahead of the block's at FF and doubled the hold buffers behind the engine and
# spill outputs. Each tile pin is therefore aimed at the block's mean flop at both corners, a little
# after it, since the tiles launch more paths into the block than they capture from it.
# The tree is routed globally for the aim, as the next stage will route it.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route
estimate_parasitics -global_routing
check_tile_offsets cts_tree $tile_clock_limit 0
aim_tile_clocks cts $tile_clock_aim $tile_clock_limit $tile_clock_reach $tile_clock_drivers $tile_clock_delays
global_connect
detailed_placement
global_route
estimate_parasitics -global_routing
check_tile_offsets cts_aim $tile_clock_limit 0
estimate_parasitics -placement

# FABRIC CLOCK DELAY
# In shift the tester drives fab_clk with ring_clk as one synchronous pair. A chain of buffers at the
# root of the fab_clk tree brings its registers to the mean arrival of the ring_clk flops, which the
# crossings would otherwise need as hold padding. The fab_clk port budgets follow the tree.
set fabric_flops [all_registers -clock fab_clk -edge_triggered -clock_pins]
set fabric_port [[$block findBTerm fab_clk] getBBox]
for {set delay_buffers 0} {$delay_buffers < 20} {incr delay_buffers} {
    if {[mean_arrival $fabric_flops fab_clk] > $flop_arrival - 10.0} break
    insert_buffer -net fab_clk -buffer_cell $fabric_delay_buffer -buffer_name fab_clk_delay \
        -net_name fab_clk_delay -location [list [ord::dbu_to_microns [$fabric_port xMax]] \
        [ord::dbu_to_microns [$fabric_port yMin]]]
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: fab_clk delayed by %d buffers to %.1f ps, ring_clk flops at %.1f ps (SS)" $delay_buffers \
    [mean_arrival $fabric_flops fab_clk] $flop_arrival]

# PORT BUDGETS AND MODES AFTER THE TREE
# The constraints are read again so that the port delays count from the registers' mean clock arrival.
# The test modes join as scenes, so that hold on the scan paths is repaired too.
add_block_modes {shift capture mbist}
estimate_parasitics -placement
report_clock_arrivals cts
report_scenes cts

# FAST ENGINE INPUT BUFFERS
# An engine input reaches its tile through the port buffer alone, and the buffer is kept from repair, so
# the late inputs (the valid bits and the top data bits, 10 to 25 ps on global routes) cannot be mended
# by it. Their port buffers take the faster cell instead.
set fast_master [[ord::get_db] findMaster $port_buffer_fast]
set fast_ports {}
foreach path [find_timing_paths -scenes SS -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $port_buffer_fast_slack] {
    set start [get_full_name [get_property $path startpoint]]
    if {![string match eng*_in_* $start]} continue
    set net [[$block findBTerm $start] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match port_buffer_* [$inst getName]] && [[$inst getMaster] getName] ne $port_buffer_fast} {
            $inst setDoNotTouch 0
            $inst swapMaster $fast_master
            $inst setDoNotTouch 1
            lappend fast_ports $start
        }
    }
}
estimate_parasitics -placement
puts "cts: [llength $fast_ports] engine input port buffers made $port_buffer_fast"

# REPAIR
repair_timing -setup -setup_margin $setup_margin
raise_thresholds cts $slvt_target $slvt_limit_pct 0.5 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# TILE CLOCK TRIM
# The repair moves and sizes cells near the tree, which moved one tile by 6 ps against the block's
# flops, so each tile is aimed once more.
global_route
estimate_parasitics -global_routing
aim_tile_clocks cts $tile_clock_aim $tile_clock_limit $tile_clock_reach $tile_clock_drivers $tile_clock_delays 1
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_arrivals cts
report_scenes cts
report_cells cts

# The aim is judged on incremental routes, and a fresh global route can put a tile several ps further
# off (u_tile5 +13.9 ps at SS after three passes that left it 1.3 ps off the aim). A tile found off on
# the fresh routes is aimed again from them, twice at most, before the stage stops. Only those tiles are
# aimed again: aiming all eight moved tiles that were within 1 ps to 12 ps off, and left u_tile6 at +24.2
# ps after two rounds.
for {set check 1} {$check <= 3} {incr check} {
    global_route
    estimate_parasitics -global_routing
    check_tile_offsets cts_check$check $tile_clock_limit 0
    set off [tiles_off $tile_clock_limit]
    if {$check == 3 || ![llength $off]} break
    puts "cts_check$check: aimed again: [join $off {, }]"
    aim_tile_clocks cts $tile_clock_aim $tile_clock_limit $tile_clock_reach $tile_clock_drivers $tile_clock_delays 1 \
        $off
    global_connect
    detailed_placement
}
check_tile_offsets cts $tile_clock_stop
save_stage cts
