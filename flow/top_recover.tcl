source $env(FLOW_DIR)/setup.tcl
source $env(FLOW_DIR)/top_timing.tcl
set ::clock_tree_built 1

# TILE CLOCK TRIM
# The cells between a tile's clock pin and the first tree net that fans out serve that tile alone.
proc tile_chain {tile} {
    set block [ord::get_db_block]
    set net [[[$block findInst $tile] findITerm ring_clk] getNet]
    set cells {}
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} break
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} break
        lappend cells $driver
        set net [[$driver findITerm A] getNet]
    }
    return $cells
}

# Each step tries every other master on every cell of a tile's own chain, timed on the extracted
# wires, and keeps the one that brings the tile closest to the aim at both corners.
proc trim_tile_clocks {stage aim limit masters tolerance steps} {
    foreach corner $::env(FLOW_CORNERS) {
        dict set own $corner [own_flop_mean $corner]
    }
    set changed {}
    foreach tile [lsort [lmap pin [get_pins u_tile*/ring_clk] { lindex [split [get_full_name $pin] /] 0 }]] {
        set pin [get_pins $tile/ring_clk]
        set offsets [tile_offsets $pin $own]
        set first $offsets
        set chain [tile_chain $tile]
        for {set step 0} {$step < $steps && [aim_miss $offsets $aim] > $tolerance} {incr step} {
            set best [list [aim_score $offsets $aim $limit] {} {} $offsets]
            foreach cell $chain {
                set master [[$cell getMaster] getName]
                foreach trial $masters {
                    if {$trial eq $master} continue
                    $cell swapMaster [[ord::get_db] findMaster $trial]
                    set trial_offsets [tile_offsets $pin $own]
                    set score [aim_score $trial_offsets $aim $limit]
                    if {$score < [lindex $best 0] - 0.5} {
                        set best [list $score $cell $trial $trial_offsets]
                    }
                }
                $cell swapMaster [[ord::get_db] findMaster $master]
            }
            lassign $best score cell trial trial_offsets
            if {$cell eq ""} break
            puts [format "%s: %s %s from %s to %s, %s ps" $stage $tile [$cell getName] \
                [[$cell getMaster] getName] $trial [join [lmap value $trial_offsets { format %+.1f $value }] " / "]]
            $cell swapMaster [[ord::get_db] findMaster $trial]
            lappend changed $cell
            set offsets $trial_offsets
        }
        puts [format "%s: %s %.1f ps off the aim before the trim, %.1f ps after" $stage $tile \
            [aim_miss $first $aim] [aim_miss $offsets $aim]]
    }
    return [lsort -unique $changed]
}

load_stage route
bar_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ROUTED TIMING BEFORE
extract_routed $platform/rcx_patterns.rules
add_block_modes {shift capture mbist}
# Extraction fills in only the scenes that exist at the time, so the wires are extracted again once the
# further modes have theirs, or sizing would judge shift, capture and mbist without wires.
extract_routed $platform/rcx_patterns.rules
settle_mode_references recover {shift capture mbist}
report_scenes recover_before
report_cells recover_before

# RECOVERY
# Cells are sized down or given a slower threshold only where setup at SS keeps recover_setup_margin,
# which leaves the sign-off target in hand. The clock tree, port buffers, lockup latches and hold
# buffers stay as they are. Fill is taken out first and laid again after, and only the nets whose cells
# changed are routed again.
remove_fillers
set_dont_touch [get_cells {clkbuf_* port_buffer_* scan_lockup_* fab_clk_delay* hold*}]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# LONG NETS OVER THE SLEW LIMIT
# test_mode's net reaches every tile, and once routed it broke the slew limit (420 ps against 320, and
# 480 ps behind a stronger port buffer, since its wire dominates). Each net over the limit has its loads
# split by quadrant of the die, each group behind a buffer of its own at its centre. The centre is fed
# from the net's driver by a chain of repeaters no more than split_pitch apart, the first of them beside
# the driver, so that no wire of the net is longer than that. With one feed buffer half way instead,
# the feeds stood beside their centres, the driver's wire still crossed the die, and sign-off read
# 369 ps at a feed's input at SS.
# Case analysis holds test_mode and scan_en in every mode, and the timer then gives the constant nets
# behind them no slew, though sign-off checks it (369 ps on an inverter behind test_mode). The case
# analysis is lifted while the nets over the limit are listed.
set held_ports [get_ports {test_mode scan_en}]
unset_case_analysis $held_ports
with_output_to_variable text { report_check_types -max_slew -violators }
set_case_analysis 0 $held_ports
set split_nets {}
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
        lappend split_nets [get_full_name [get_nets -of_objects [get_pins $name]]]
    }
}
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set split_buffer BUFx4_ASAP7_75t_R
set split_pitch [ord::microns_to_dbu 50]
proc nearest_member {members x y} {
    set best {}
    set best_distance -1
    foreach member $members {
        lassign $member iterm member_x member_y
        set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best [list $member_x $member_y]
            set best_distance $distance
        }
    }
    return $best
}
# A repeater's aim over a tile or a macro would be legalized far from it (53 um for one), so each goes
# to the place of the standard cell nearest its aim. The places are kept one for each 5 um square.
set place_bin [ord::microns_to_dbu 5]
set cell_places [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    dict set cell_places [list [expr {$x / $place_bin}] [expr {$y / $place_bin}]] [list {} $x $y]
}
set cell_places [dict values $cell_places]
set splits 0
foreach name [lsort -unique $split_nets] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [$iterm getBBox]
            set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set groups [dict create]
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend groups [list [expr {$x > $middle_x}] [expr {$y > $middle_y}]] [list $iterm $x $y]
    }
    dict for {quadrant members} $groups {
        set loads [lmap member $members { get_pins [[[lindex $member 0] getInst] getName]/[[[lindex $member 0] getMTerm] getName] }]
        set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members]}]
        # The centre buffer goes to the load nearest its aim.
        lassign [nearest_member $members $x $y] x y
        set buffer [insert_buffer -buffer_cell $split_buffer -load_pins $loads -buffer_name split_$splits \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
        incr splits
        # The repeaters are laid from the centre back to the driver, each driving the one before it.
        set steps [expr {int(ceil(double(abs($x - $driver_x) + abs($y - $driver_y)) / $split_pitch))}]
        for {set step [expr {$steps - 1}]} {$step >= 0} {incr step -1} {
            if {[catch {get_full_name $buffer} buffer_name]} {
                set buffer_name [$buffer getName]
            }
            set aim_x [expr {$driver_x + ($x - $driver_x) * $step / $steps}]
            set aim_y [expr {$driver_y + ($y - $driver_y) * $step / $steps}]
            lassign [nearest_member $cell_places $aim_x $aim_y] place_x place_y
            set buffer [insert_buffer -buffer_cell $split_buffer -load_pins [get_pins $buffer_name/A] \
                -buffer_name split_$splits \
                -location [list [ord::dbu_to_microns $place_x] [ord::dbu_to_microns $place_y]]]
            incr splits
        }
    }
}
puts "recover: [llength [lsort -unique $split_nets]] nets over the slew limit split behind $splits buffers"
detailed_placement

# The split nets are held by case analysis in every mode that the repair times, so it would size their
# buffers down unseen (one was left a BUFx2 with 445 ps at a load's pin at SS).
set split_cells [get_cells -quiet split_*]
if {[llength $split_cells]} {
    set_dont_touch $split_cells
}
repair_timing -recover_power 100 -setup_margin $recover_setup_margin
detailed_placement
global_route -end_incremental
set resized 0
set removed 0
foreach {name master} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
    } elseif {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
}
puts "recover: $resized cells resized, $removed removed"
lassign [split $signal_layers -] lowest_layer highest_layer
detailed_route -bottom_routing_layer $lowest_layer -top_routing_layer $highest_layer \
    -output_drc $level_dir/recover_drc.rpt
puts "recover: [detailed_route_num_drvs] violations after detailed routing"
unset_dont_touch [get_cells {clkbuf_* fab_clk_delay* hold*}]
if {[llength $split_cells]} {
    unset_dont_touch $split_cells
}

# TILE CLOCKS ON EXTRACTED WIRES
# Extraction makes the block's own flops about 32 ps earlier at SS than the global routes that the tree
# stage aimed on, and the tiles' pins only 17 to 29 ps earlier, so the tiles end up to 19 ps late. The
# cells on each tile's own chain are resized or given the other threshold until the tile is back at the
# aim on the extracted wires, and only the nets of those cells are routed again.
set trim_masters {}
foreach drive {2 3 4 4f 5 6f 8 10 12f 16f} {
    foreach flavour {L R} {
        lappend trim_masters BUFx${drive}_ASAP7_75t_$flavour
    }
}
set trim_tolerance 2.0          ;# ps off the aim that a tile may keep untrimmed
for {set round 1} {$round <= 2} {incr round} {
    extract_routed $platform/rcx_patterns.rules
    check_tile_offsets recover_trim$round $tile_clock_limit 0
    global_route -start_incremental
    set trimmed [trim_tile_clocks recover_trim$round $tile_clock_aim $tile_clock_limit $trim_masters \
        $trim_tolerance 3]
    puts "recover_trim$round: [llength $trimmed] clock cells changed"
    if {![llength $trimmed]} {
        global_route -end_incremental
        break
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $lowest_layer -top_routing_layer $highest_layer \
        -output_drc $level_dir/recover_trim_drc.rpt
    puts "recover_trim$round: [detailed_route_num_drvs] violations after detailed routing"
}
extract_routed $platform/rcx_patterns.rules
check_tile_offsets recover $tile_clock_stop

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage recover

# ROUTED TIMING AFTER
extract_routed $platform/rcx_patterns.rules
with_output_to_variable text { report_check_types -max_slew -violators }
puts "recover: [regexp -all -line {\(VIOLATED\)} $text] max_slew violations after"
# The nets behind the held ports are counted again with the case analysis lifted, as sign-off counts
# them.
unset_case_analysis $held_ports
with_output_to_variable text { report_check_types -max_slew -violators }
set_case_analysis 0 $held_ports
puts "recover: [regexp -all -line {\(VIOLATED\)} $text] max_slew violations after, test_mode and scan_en free"
puts $text
report_scenes recover
report_cells recover
report_clock_arrivals recover
