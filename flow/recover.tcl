source $env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage route
bar_cells
free_delay_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ROUTED TIMING BEFORE
# The wires are extracted again once the modes are in, since scenes added after an extraction have no
# parasitics until the next one.
extract_routed $platform/rcx_patterns.rules
add_modes {shift capture}
extract_routed $platform/rcx_patterns.rules
settle_mode_references recover {shift capture}
report_corners recover_before
report_cells recover_before

# SURPLUS HOLD BUFFERS
# Hold was padded on estimated wires, and the delay cells come out slower once their own wires are
# extracted, so many padded paths keep far more than the margin. A hold buffer is taken out where, in
# every scene, the worst hold path through it keeps hold_margin and a guard after losing its delay. The
# buffers with the most slack go first, and each later one is judged on the timing left by those before.
set hold_guard 2.0                       ;# ps, for the wires that the merged nets gain

proc hold_through {pin scene} {
    set path [find_timing_paths -through $pin -path_delay min -scenes $scene]
    if {![llength $path]} {
        return {}
    }
    set arrivals {}
    foreach point [get_property $path points] {
        dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    list [get_property $path slack] $arrivals
}

set candidates {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set slack [get_property [get_pins [$inst getName]/Y] slack_min]
    if {$slack > $hold_margin + $hold_guard} {
        lappend candidates [list $slack [$inst getName]]
    }
}

global_route -start_incremental
set removed 0
set removed_area 0.0
set touched {}
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    set name [lindex $candidate 1]
    set inst [$block findInst $name]
    set input [get_full_name [get_pins $name/A]]
    set output [get_full_name [get_pins $name/Y]]
    set keep 1
    foreach scene [sta::scenes] {
        set found [hold_through [get_pins $name/Y] [$scene name]]
        if {![llength $found]} continue
        lassign $found slack arrivals
        if {![dict exists $arrivals $input] || ![dict exists $arrivals $output]} {
            set keep 0
            break
        }
        set delay [expr {[dict get $arrivals $output] - [dict get $arrivals $input]}]
        if {$slack - $delay < $hold_margin + $hold_guard} {
            set keep 0
            break
        }
    }
    if {!$keep} continue
    set master [$inst getMaster]
    set removed_area [expr {$removed_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    lappend touched [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
    remove_buffers $name
    incr removed
}

# A hold buffer that must stay is swapped for a smaller delay cell where its paths keep the same margin,
# and swapped back where they don't.
set smaller {HB4xp67 HB3xp67 HB2xp67 HB1xp67}
set resized 0
set saved_area 0.0
set kept {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        lappend kept [list [get_property [get_pins [$inst getName]/Y] slack_min] $inst]
    }
}
foreach entry [lsort -real -decreasing -index 0 $kept] {
    set inst [lindex $entry 1]
    set name [$inst getName]
    if {![regexp {^(HB[1-4]xp67)_(ASAP7_75t_[RL])$} [[$inst getMaster] getName] -> size flavour]} continue
    set from [[$inst getMaster] getName]
    set area_from [expr {[ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
    set best $from
    foreach size [lrange $smaller [expr {[lsearch $smaller $size] + 1}] end] {
        replace_cell $name ${size}_$flavour
        set fits 1
        foreach scene [sta::scenes] {
            set found [hold_through [get_pins $name/Y] [$scene name]]
            if {[llength $found] && [lindex $found 0] < $hold_margin + $hold_guard} {
                set fits 0
                break
            }
        }
        if {!$fits} break
        set best ${size}_$flavour
    }
    replace_cell $name $best
    if {$best ne $from} {
        incr resized
        set saved_area [expr {$saved_area + $area_from - [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
        lappend touched [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
    }
}

# HOLD PADS ON LATE PATHS
# A hold buffer on a path within late_limit of missing setup at SS usually sits on a stem that a late
# path shares with short ones (eng_in_tvalid into the injection queue's head decode). It is taken out and
# its net is kept from the repair below, which then pads the short paths on their own branches. A pad
# that drives one pin has no branches behind it to take its place, and stays: at 833 ps, 67 such pads
# on the engine inputs were taken out and never put back, and hold at FF fell to -25 ps.
set late_limit 100.0                     ;# ps of setup slack
set shielded {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set name [$inst getName]
    if {[get_property [get_pins $name/Y] slack_max] >= $late_limit} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] + [llength [$output getBTerms]] <= 2} continue
    lappend touched [$input getName] [$output getName]
    lappend shielded [$input getName] [$output getName]
    remove_buffers $name
    puts "recover: took $name off a path with less than $late_limit ps of setup slack"
}

# The nets that lost or changed a buffer are routed again from scratch.
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts [format "recover: removed %d hold buffers of %d candidates, %.1f um2" $removed [llength $candidates] $removed_area]
puts [format "recover: gave %d hold buffers a smaller delay cell, %.1f um2" $resized $saved_area]

lassign [split $signal_layers -] bottom_layer top_layer
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
detailed_route {*}$route_options -output_drc $level_dir/recover_drc.rpt
puts "recover: [detailed_route_num_drvs] violations after routing"

# REPAIR ON EXTRACTED WIRES
# Whatever the removal and the new wires cost is mended here, with the clock tree as it is. Hold is
# aimed 2 ps over the margin, because sign-off's extraction read the engine inputs' hold 1.5 ps lower
# than the flow's.
set slew_margin 20                       ;# percent of the slew limit kept in hand
set signoff_offset 2.0                   ;# ps
# SLVT goes to the late cones first, so that hold repair finds the setup room that its pads take. On
# the engine inputs the same registers are late from eng_in_tvalid and early from eng_in_tdata, and the
# pads did not fit until then (head_dest_onehot, -14.9 ps at FF). Both flavours share outline and pins,
# so a swap needs no new wires.
raise_thresholds recover $slvt_target $slvt_limit_pct 0.5 0.0
set kept_nets {}
foreach name [lsort -unique $shielded] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
        lappend kept_nets $net
    }
}
repair_routed_eco $platform/rcx_patterns.rules $route_options $setup_margin [expr {$hold_margin + $signoff_offset}] \
    $slew_margin 1
foreach net $kept_nets {
    $net setDoNotTouch 0
}

# A shielded stem cannot be split, so an end that still misses hold behind one is padded once the
# shields are off, on its own branch where setup allows (eng_in_tdata[252] into head_dest_onehot, -11.3
# ps at FF, whose stem also feeds a load with 14 ps of setup).
set hold_worst [get_property [lindex [find_timing_paths -path_delay min] 0] slack]
if {$hold_worst < $hold_margin} {
    puts [format "recover: hold %.1f ps after the shielded repair, repaired again without the shields" $hold_worst]
    repair_routed_eco $platform/rcx_patterns.rules $route_options $setup_margin [expr {$hold_margin + $signoff_offset}] \
        $slew_margin 1
}
puts "recover: [detailed_route_num_drvs] violations after repair"

# BRANCH PADS
# The repair pads an end at its register pin or on a stem, and where setup is tight there it stops under
# the margin: in the injection queue's head decode, eng_in_tdata and eng_in_tvalid reach the same
# registers late at SS and early at FF (head_dest_onehot, 5.7 ps of hold at FF with 10 to 20 ps of setup
# at the pin). Such an end gets a delay cell in front of the one input pin of its path that has the most
# setup slack, so that only the paths through that pin are slowed. A plain LVT buffer is the pad, since
# the kit's delay cell took 47 ps at SS for 5 ps at FF there and left setup at 0.1 ps.
set pad_cell BUFx2_ASAP7_75t_L
set pad_setup_cost 25.0                  ;# ps at SS with its wire
set pads 0
for {set round 1} {$round <= 3} {incr round} {
    set wanted [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $hold_margin] {
        set slack [get_property $path slack]
        set best ""
        set best_setup -1e9
        foreach point [lrange [get_property $path points] 1 end-1] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "input"} continue
            if {[get_property $pin slack_min] > $slack + 0.5} continue
            set setup [get_property $pin slack_max]
            if {$setup > $best_setup} {
                set best [get_full_name $pin]
                set best_setup $setup
            }
        }
        if {$best eq "" || $best_setup < $pad_setup_cost + $setup_margin} {
            puts [format "recover: no pad for %s (hold %.1f ps, setup %.1f ps at its best pin)" \
                [get_full_name [get_property $path endpoint]] $slack $best_setup]
            continue
        }
        dict set wanted $best 1
    }
    if {![dict size $wanted]} break
    global_route -start_incremental
    foreach name [dict keys $wanted] {
        insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $name] -buffer_name hold_pad_$pads \
            -net_name hold_pad_net_$pads
        incr pads
    }
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$route_options -output_drc $level_dir/recover_pad_drc.rpt
    extract_routed $platform/rcx_patterns.rules
    puts [format "recover: pad round %d, %d pins padded, %d violations, hold %.1f ps" $round [dict size $wanted] \
        [detailed_route_num_drvs] [get_property [lindex [find_timing_paths -path_delay min] 0] slack]]
}
puts "recover: [check_antennas -report_file $level_dir/antenna.rpt] antenna violations"


# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage final

# ROUTED TIMING AFTER
extract_routed $platform/rcx_patterns.rules
report_corners recover
report_cells recover
