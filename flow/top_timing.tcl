# MODES
# The stage's own constraints become mode func, and each further mode joins it with a scene at every
# corner, so that repair sees the paths of all modes. Mode func is named first, since the first mode
# named takes over the constraints of the default one.
proc add_block_modes {modes} {
    read_sdc -mode func $::env(FLOW_SDC)
    foreach mode $modes {
        set_mode $mode
        foreach corner $::env(FLOW_CORNERS) {
            define_scene ${mode}_$corner -mode $mode -liberty $::env(FLOW_LIBS_$corner)
        }
        read_sdc -mode $mode [file join [file dirname $::env(FLOW_SDC)] ${::level}_$mode.sdc]
    }
    set_mode func
}

# SLACK BY SCENE
proc report_scenes {stage} {
    foreach scene [sta::scenes] {
        set name [$scene name]
        set line "$stage: $name"
        foreach {delay label} {max setup min hold} {
            set worst [find_timing_paths -scenes $name -path_delay $delay -sort_by_slack -group_path_count 1]
            set failing [find_timing_paths -scenes $name -path_delay $delay -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0]
            set total [tcl::mathop::+ 0.0 {*}[lmap path $failing { get_property $path slack }]]
            append line [format ", %s WNS %.1f ps, TNS %.1f ps (%d ends)" $label \
                [get_property [lindex $worst 0] slack] $total [llength $failing]]
        }
        puts $line
    }
}

# CLOCK ARRIVALS
# Arrivals of the rising ring_clk edge, early and late with derates, at the scene of each corner in mode
# func. A tile's flops are its clock pin plus the tile's own insertion, which its timing view gives as
# min_clock_tree_path and max_clock_tree_path. Skew is the spread of the flops' mean arrivals, the top's
# flops and the earliest and latest flops inside each tile together.
proc clock_arrival {pin scene {clock ring_clk}} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
        error "no $clock arrival at [get_full_name $pin]"
    }
    list $early $late
}

proc tile_insertion {corner slew} {
    set view [lsearch -inline $::env(FLOW_LIBS_$corner) *ring_tile_*.lib]
    set file [open $view]
    set text [read $file]
    close $file
    set pin [string range $text [string first {pin("ring_clk")} $text] end]
    set pin [string range $pin 0 [string first {pin("} $pin 10]]
    set found {}
    foreach {match kind template values} [regexp -all -inline \
            {(min|max)_clock_tree_path;\s*cell_rise\(template_(\d+)\) \{\s*values\("([^"]+)"} $pin] {
        regexp "template_$template\\) .\\s*variable_1 : input_net_transition;\\s*index_1\\(\"(\[^\"\]+)\"" \
            $text -> index
        set index [split $index ,]
        set values [split $values ,]
        set at 0
        while {$at < [llength $index] - 2 && $slew > [lindex $index $at+1]} {
            incr at
        }
        lassign [lrange $index $at $at+1] x0 x1
        lassign [lrange $values $at $at+1] y0 y1
        dict set found $kind [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    if {[dict size $found] != 2} {
        error "$view gives no clock tree path of ring_clk"
    }
    list [dict get $found min] [dict get $found max]
}

proc report_clock_arrivals {stage} {
    foreach corner $::env(FLOW_CORNERS) {
        set groups [dict create]
        set spread {}
        foreach pin [get_pins u_tile*/ring_clk] {
            lassign [clock_arrival $pin $corner] early late
            set slew [get_property $pin slew_max]
            lassign [tile_insertion $corner $slew] inner_early inner_late
            dict lappend groups tile_pins [list $early $late]
            dict lappend groups tile_flops [list [expr {$early + $inner_early}] [expr {$late + $inner_late}]]
            set middle [expr {($early + $late) / 2}]
            lappend spread [expr {$middle + $inner_early}] [expr {$middle + $inner_late}]
        }
        foreach pin [all_registers -clock ring_clk -clock_pins] {
            set master [get_property [get_lib_cells -of_objects [$pin instance]] name]
            switch -glob $master {
                ring_tile { continue }
                fakeram_* { set group macro_pins }
                DLL* { set group lockup_latches }
                default { set group top_flops }
            }
            dict lappend groups $group [clock_arrival $pin $corner]
        }
        dict for {group arrivals} $groups {
            set early [tcl::mathfunc::min {*}[lmap arrival $arrivals { lindex $arrival 0 }]]
            set late [tcl::mathfunc::max {*}[lmap arrival $arrivals { lindex $arrival 1 }]]
            set middles [lmap arrival $arrivals { expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2} }]
            if {$group eq "top_flops"} {
                lappend spread {*}$middles
            }
            puts [format "%s: %s %s, %d pins, %.1f to %.1f ps, mean %.1f ps" $stage $corner $group \
                [llength $arrivals] $early $late [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]]
        }
        puts [format "%s: %s skew at the flops %.1f ps" $stage $corner \
            [expr {[tcl::mathfunc::max {*}$spread] - [tcl::mathfunc::min {*}$spread]}]]
    }
}

# THE BLOCK'S OWN CELLS
# The tiles and the SRAM macros count apart, so that the hold buffers' share is that of the spine's own
# cell area. Hold repair names its buffers hold*.
proc report_own_cells {stage} {
    set area 0.0
    set hold_area 0.0
    set cells 0
    set holds 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set area [expr {$area + $cell_area}]
        incr cells
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + $cell_area}]
            incr holds
        }
    }
    puts [format "%s: own cells %d, %.1f um2, hold buffers %d, %.1f um2 (%.1f%% of own cell area)" $stage \
        $cells $area $holds $hold_area [expr {100 * $hold_area / $area}]]
}
