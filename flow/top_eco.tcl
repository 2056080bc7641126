source $env(FLOW_DIR)/setup.tcl
source $env(FLOW_DIR)/top_timing.tcl
set ::clock_tree_built 1
# THRESHOLD RECOVERY
# The cells that routing repair gave the faster threshold draw up to a fifth more internal power than
# their slower twins, which have the same outline and pins, so the swap needs no new wires. A cell takes
# its slower twin where setup at SS keeps threshold_setup_margin through it, and hold through it keeps
# its value or threshold_hold_floor, on the extracted wires. The clock network, port buffers, lockup
# latches, spares, hold buffers and registers stay as they are.
set threshold_setup_margin 40.0   ;# ps, 6 above the worst setup end here and 10 above the block's goal
set threshold_hold_floor 20.0     ;# ps
proc worst_slack {pins property} {
    tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin $property }]
}
proc recover_thresholds {stage setup_margin hold_floor} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} continue
        set name [$inst getName]
        if {[regexp {^(clkbuf_|fab_clk_delay|scan_lockup_|port_buffer_|spare_|hold)} $name]} continue
        if {[$inst isDoNotTouch] || [$master isSequential] || [$master getType] ne "CORE"} continue
        set twin [$db findMaster ${base}_ASAP7_75t_R]
        if {$twin eq "NULL"} continue
        set outputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
                lappend outputs [get_pins $name/[[$iterm getMTerm] getName]]
            }
        }
        if {![llength $outputs]} continue
        if {[llength [concat {*}[lmap pin $outputs { get_property $pin clocks }]]]} continue
        set setup [worst_slack $outputs slack_max]
        if {$setup < $setup_margin} continue
        lappend candidates [list $inst $twin $outputs $setup [worst_slack $outputs slack_min]]
    }
    puts "$stage: [llength $candidates] cells of the faster threshold keep $setup_margin ps of setup"
    set swapped 0
    set kept 0
    foreach candidate [lsort -real -decreasing -index 3 $candidates] {
        lassign $candidate inst twin outputs setup hold
        set master [$inst getMaster]
        $inst swapMaster $twin
        if {[worst_slack $outputs slack_max] < $setup_margin
            || [worst_slack $outputs slack_min] < min($hold, $hold_floor)} {
            $inst swapMaster $master
            incr kept
        } else {
            incr swapped
        }
    }
    puts "$stage: $swapped cells take the slower threshold, $kept keep the faster for their setup or hold"
}

if {![info exists eco_hold_margin]} {
    error "eco: the settings of $level give no eco_hold_margin, measured on its routed layout"
}
load_stage recover
bar_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ROUTED TIMING BEFORE
# The modes' constraints are read once the wires are extracted, so that the port budgets count from the
# registers' extracted mean arrival, as sign-off takes it.
extract_routed $platform/rcx_patterns.rules
add_block_modes {shift capture mbist}
# Extraction fills in only the scenes that exist at the time, so the wires are extracted again once the
# further modes have theirs. Without that, shift, capture and mbist were timed without wires, and the
# routed hold repair padded about 1,700 ends at FF that keep their margin on the extracted wires.
extract_routed $platform/rcx_patterns.rules
settle_mode_references eco {shift capture mbist}
report_scenes eco_before
set violations 0
foreach check {max_slew max_capacitance} {
    with_output_to_variable text { report_check_types -$check -violators }
    set count [regexp -all -line {\(VIOLATED\)} $text]
    puts "eco: $count $check violations before"
    incr violations $count
}

# SLVT ON THE EXTRACTED WIRES
# Ahead of the hold repair, which pads the short branches that the swaps speed up. The derivative's ring
# link from u_tile7 to u_tile0 crosses the block through 17 repeaters and met its setup goal of +30 ps
# by 0.03 ps (so-reset-1), then missed it by 0.04 ps (so-split-1), while this timer read it at +27.2 ps.
# Its paths under eco_slvt_target therefore take SLVT here. The target stands here and not in the
# derivative's settings, which every stage reads, so that only this stage is run again.
set eco_slvt_target $slvt_target
if {$level eq "monkfish_ring_wide"} {
    set eco_slvt_target 34.0    ;# ps at SS
}
raise_thresholds eco $eco_slvt_target $slvt_limit_pct 0.5 0.0

# REPAIR
# The last hold misses and the slew of long nets are mended on the extracted wires. Fill is taken out
# first, so that the new buffers find room, and laid again after.
remove_fillers
lassign [split $signal_layers -] lowest_layer highest_layer
set route_options [list -bottom_routing_layer $lowest_layer -top_routing_layer $highest_layer]
# The routed repair of slew and capacitance runs only where a pin breaks its limit. With every pin
# within its limits, it still buffered 2,700 nets (long wires and nets into the tiles), which cost 11 ps
# of setup and 0.8 mW, so hold alone is repaired then and the touched nets are routed again.
if {$violations} {
    repair_routed_eco $platform/rcx_patterns.rules $route_options $setup_margin $hold_margin $eco_slew_margin
} else {
    # Plain hold repair also padded 274 ends that met the margin narrowly (285 buffers, 0.06 mW), so only
    # the ends under eco_hold_margin are padded. The margin keeps the block's hold goal of 12.1 ps at
    # sign-off, with room for the ports' reference register: in the router the constraints' helper takes
    # the register nearest the mean arrival of the rising edge, in sign-off the one nearest the mean of
    # the midpoints between the earliest and latest arrival of either edge, which on the 1.4 layout lay
    # 2.2 ps earlier at FF. A scan input read at +15.1 ps in a session of FF alone was +12.2 ps in
    # sign-off.
    global_route -start_incremental
    repair_hold_misses $eco_hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$route_options -output_drc $level_dir/eco_drc.rpt
}
puts "eco: [detailed_route_num_drvs] violations after repair"
puts "eco: [check_antennas -report_file $level_dir/antenna.rpt] antenna violations"

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

extract_routed $platform/rcx_patterns.rules
recover_thresholds eco $threshold_setup_margin $threshold_hold_floor
save_stage final

# ROUTED TIMING AFTER
# The threshold recovery changed no wire, so the extraction above still holds.
report_clock_arrivals eco
check_tile_offsets eco $tile_clock_limit 0
report_scenes eco
report_cells eco
foreach check {max_slew max_capacitance} {
    with_output_to_variable text { report_check_types -$check -violators }
    puts "eco: [regexp -all -line {\(VIOLATED\)} $text] $check violations after"
}
