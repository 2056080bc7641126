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
