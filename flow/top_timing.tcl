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
        read_sdc -mode $mode [mode_sdc $mode]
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
    tile_view_insertion [lsearch -inline $::env(FLOW_LIBS_$corner) *ring_tile_*.lib] $slew
}

proc tile_view_insertion {view slew} {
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
            if {$master eq "ring_tile"} continue
            if {$master eq $::sram_macro} {
                set group macro_pins
            } elseif {[string match DLL* $master]} {
                set group lockup_latches
            } else {
                set group top_flops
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

# TILE CLOCK OFFSET
# A tile's flops arrive at its clock pin plus the mean insertion of its view. Their mean is set against
# the mean arrival of the block's own ring_clk flops, at each corner, and a positive offset means that the
# tile's flops are clocked after the block's.
proc own_flop_mean {corner} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock ring_clk -edge_triggered -clock_pins] {
        set master [get_property [get_lib_cells -of_objects [$pin instance]] name]
        if {$master in [list ring_tile $::sram_macro]} continue
        set total [expr {$total + [tcl::mathop::+ {*}[clock_arrival $pin $corner]] / 2}]
        incr count
    }
    if {!$count} {
        error "no ring_clk flop of the block's own"
    }
    expr {$total / $count}
}

proc tile_flop_mean {pin corner} {
    lassign [clock_arrival $pin $corner] early late
    lassign [tile_insertion $corner [get_property $pin slew_max]] inner_early inner_late
    expr {($early + $late + $inner_early + $inner_late) / 2}
}

# Every tile's offset at every corner is printed, and the stage stops when one lies further than the
# limit from the block's own flops.
proc check_tile_offsets {stage limit {stop 1}} {
    foreach corner $::env(FLOW_CORNERS) {
        dict set own $corner [own_flop_mean $corner]
    }
    set faults {}
    foreach pin [lsort -dictionary [lmap pin [get_pins u_tile*/ring_clk] { get_full_name $pin }]] {
        set tile [lindex [split $pin /] 0]
        set line "$stage: offset of $tile"
        foreach corner $::env(FLOW_CORNERS) {
            set offset [expr {[tile_flop_mean [get_pins $pin] $corner] - [dict get $own $corner]}]
            append line [format ", %s %+.1f ps" $corner $offset]
            if {abs($offset) > $limit} {
                lappend faults [format "%s %+.1f ps at %s" $tile $offset $corner]
            }
        }
        puts $line
    }
    if {!$stop} {
        return
    }
    if {[llength $faults]} {
        error "$stage: tile flops off the block's own flops by more than $limit ps: [join $faults {, }]"
    }
    puts "$stage: every tile's flops within $limit ps of the block's own flops"
}

# Tiles whose flops lie more than limit off the block's own at any corner.
proc tiles_off {limit} {
    foreach corner $::env(FLOW_CORNERS) {
        dict set own $corner [own_flop_mean $corner]
    }
    set tiles {}
    foreach pin [lsort -dictionary [lmap pin [get_pins u_tile*/ring_clk] { get_full_name $pin }]] {
        foreach corner $::env(FLOW_CORNERS) {
            if {abs([tile_flop_mean [get_pins $pin] $corner] - [dict get $own $corner]) > $limit} {
                lappend tiles [lindex [split $pin /] 0]
                break
            }
        }
    }
    return $tiles
}

# TILE CLOCK AIM
# A tile's pin can stay on its net, with its leaf resized if the leaf drives that pin alone, or take a
# driver of its own beside the pin, fed from an ungated tree net within reach. Delay buffers can follow
# ahead of the pin. Each start and each delay buffer is timed once on placement estimates, and the
# delays are taken to add up. Placement estimates put a tile as much as 11 ps off its place on global
# routes, so the best few sums are built and timed again on global routes, and the best of those is
# kept. A leaf buffer that is left without loads is removed.
proc tile_offsets {pin own} {
    lmap corner $::env(FLOW_CORNERS) {
        expr {[tile_flop_mean $pin $corner] - [dict get $own $corner]}
    }
}

proc aim_miss {offsets aim} {
    tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset - $aim)} }]
}

# The miss, with any offset beyond the limit counted first.
proc aim_score {offsets aim limit} {
    set beyond [tcl::mathfunc::max 0 {*}[lmap offset $offsets { expr {abs($offset) - $limit} }]]
    expr {100 * $beyond + [aim_miss $offsets $aim]}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc new_clock_cell {master name net x y} {
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set output [odb::dbNet_create $block clknet_[string range $name 7 end]]
    $output setSigType CLOCK
    [$cell findITerm Y] connect $output
    return $cell
}

# Hangs the tile pin behind a chain of cells from the source net and returns its offsets. An empty
# driver leaves the pin on the source net.
proc build_tile_chain {iterm source driver delays x y} {
    set tile [[$iterm getInst] getName]
    set net $source
    set cells {}
    if {$driver ne ""} {
        lappend cells [new_clock_cell $driver clkbuf_aim${::aim_pass}_${tile}_0 $net $x $y]
        set net [[[lindex $cells end] findITerm Y] getNet]
    }
    set count 1
    foreach delay $delays {
        lappend cells [new_clock_cell $delay clkbuf_aim${::aim_pass}_${tile}_$count $net $x $y]
        set net [[[lindex $cells end] findITerm Y] getNet]
        incr count
    }
    $iterm disconnect
    $iterm connect $net
    return $cells
}

proc remove_tile_chain {iterm source cells} {
    $iterm disconnect
    $iterm connect $source
    foreach cell [lreverse $cells] {
        set output [[$cell findITerm Y] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
    }
}

proc timed_offsets {iterm own {parasitics placement}} {
    estimate_parasitics -$parasitics
    tile_offsets [get_pins [[$iterm getInst] getName]/ring_clk] $own
}

# A candidate is a driver (or resize:MASTER for the leaf), its source net, delay buffers and the
# driver's place. It is built and taken back inside an incremental session of the global router.
proc apply_candidate {iterm source leaf candidate x y} {
    lassign $candidate driver net chain place
    global_route -start_incremental
    if {[string match resize:* $driver]} {
        $leaf swapMaster [[ord::get_db] findMaster [string range $driver 7 end]]
        set driver ""
    }
    set cells [build_tile_chain $iterm $net $driver {} {*}$place]
    if {[llength $chain]} {
        set head [expr {[llength $cells] ? [[[lindex $cells end] findITerm Y] getNet] : $net}]
        $iterm disconnect
        $iterm connect $source
        lappend cells {*}[build_tile_chain $iterm $head "" $chain $x $y]
    }
    global_route -end_incremental
    return $cells
}

proc undo_candidate {iterm source leaf leaf_master cells} {
    global_route -start_incremental
    remove_tile_chain $iterm $source $cells
    if {$leaf_master ne ""} {
        $leaf swapMaster [[ord::get_db] findMaster $leaf_master]
    }
    global_route -end_incremental
}

proc aim_tile_clocks {stage aim limit reach drivers delays {passes 2} {only {}}} {
    for {set pass 1} {$pass <= $passes} {incr pass} {
        incr ::aim_pass
        aim_tile_pass $stage $aim $limit $reach $drivers $delays $only
    }
}
set ::aim_pass 0

proc aim_tile_pass {stage aim limit reach drivers delays {only {}}} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    estimate_parasitics -global_routing
    foreach corner $::env(FLOW_CORNERS) {
        dict set own_routed $corner [own_flop_mean $corner]
    }
    estimate_parasitics -placement
    foreach corner $::env(FLOW_CORNERS) {
        dict set own $corner [own_flop_mean $corner]
    }
    set tree_nets {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_*_ring_clk [$inst getName]]} continue
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend tree_nets [$output getNet]
        }
    }
    foreach tile [lsort [lmap inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "ring_tile"} continue
            $inst getName }]] {
        if {[llength $only] && $tile ni $only} continue
        set iterm [[$block findInst $tile] findITerm ring_clk]
        set box [$iterm getBBox]
        set tile_box [[$block findInst $tile] getBBox]
        set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
        set y [expr {[$box yMin] <= [$tile_box yMin] ? [$tile_box yMin] - 1000 : [$tile_box yMax] + 1000}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1000)}]
        set source [$iterm getNet]

        # Starts: the pin on its own net, or a driver on a tree net whose arrival at the first corner
        # leaves room for it, the twenty nearest to a driver's typical delay. An earlier net with slow delay
        # buffers behind it moves a tile later at SS than at FF, which a tile on a fast leaf needs.
        set before [timed_offsets $iterm $own]
        set starts [list [list {} $source $before [list $x $y]]]
        set corner [lindex $::env(FLOW_CORNERS) 0]
        set pin [get_pins $tile/ring_clk]
        set needed [expr {[tile_flop_mean $pin $corner] - [dict get $own $corner] - $aim}]
        set pin_arrival [tcl::mathop::+ {*}[clock_arrival $pin $corner]]
        # A corner tile that the tree leaves late can have no earlier net near it, and only then are the
        # nets up to the far reach tried.
        foreach distance $reach {
            set nets {}
            set reached 0
            foreach net $tree_nets {
                set driver [net_driver $net]
                lassign [$driver getLocation] dx dy
                if {[ord::dbu_to_microns [expr {abs($dx - $x) + abs($dy - $y)}]] > $distance} continue
                incr reached
                set arrival [tcl::mathop::+ {*}[clock_arrival [get_pins [$driver getName]/Y] $corner]]
                set lead [expr {($pin_arrival - $arrival) / 2 - $needed}]
                if {$lead >= 10 && $lead <= 90} {
                    lappend nets [list [expr {abs($lead - 30)}] $net]
                }
            }
            puts [format "%s: %s has %d tree nets within %.0f um, %d of them with 10 to 90 ps of lead" $stage \
                $tile $reached $distance [llength $nets]]
            if {[llength $nets]} break
        }
        foreach entry [lrange [lsort -real -index 0 $nets] 0 19] {
            set net [lindex $entry 1]
            lassign [[net_driver $net] getLocation] source_x source_y
            set places [list [list $x $y] [list [expr {($x + $source_x) / 2}] [expr {($y + $source_y) / 2}]]]
            foreach driver $drivers {
                foreach place $places {
                    set cells [build_tile_chain $iterm $net $driver {} {*}$place]
                    lappend starts [list $driver $net [timed_offsets $iterm $own] $place]
                    remove_tile_chain $iterm $source $cells
                }
            }
        }

        # A leaf that drives this pin alone can also change its size.
        set leaf [net_driver $source]
        set leaf_master ""
        if {$leaf ne "NULL" && [llength [$source getITerms]] == 2 && [string match clkbuf_* [$leaf getName]]} {
            set leaf_master [[$leaf getMaster] getName]
            foreach driver $drivers {
                if {$driver eq $leaf_master} continue
                $leaf swapMaster [[ord::get_db] findMaster $driver]
                lappend starts [list resize:$driver $source [timed_offsets $iterm $own] [list $x $y]]
            }
            $leaf swapMaster [[ord::get_db] findMaster $leaf_master]
        }

        # Each delay buffer once, on the tile's own net.
        set steps {}
        foreach delay $delays {
            set cells [build_tile_chain $iterm $source "" [list $delay] $x $y]
            set offsets [timed_offsets $iterm $own]
            lappend steps [list $delay [lmap after $offsets first $before { expr {$after - $first} }]]
            puts [format "%s: %s behind %s adds %s ps" $stage $tile $delay [join [lmap value [lindex $steps end 1] { format %.1f $value }] " and "]]
            remove_tile_chain $iterm $source $cells
        }
        set chains [list {}]
        foreach first $steps {
            lappend chains [list $first]
            foreach second $steps {
                lappend chains [list $first $second]
                foreach third $steps {
                    lappend chains [list $first $second $third]
                }
            }
        }

        # The trials on placement estimates are ranked with the difference that global routes make to
        # the tile as it stands, and the best few are built and timed on global routes.
        set routed_before [timed_offsets $iterm $own_routed global_routing]
        set bias [lmap routed $routed_before placed $before { expr {$routed - $placed} }]
        set ranked {}
        foreach start $starts {
            lassign $start driver net offsets place
            foreach chain $chains {
                set sum [lmap value $offsets delta $bias { expr {$value + $delta} }]
                foreach step $chain {
                    set sum [lmap value $sum delta [lindex $step 1] { expr {$value + $delta} }]
                }
                lappend ranked [list [aim_score $sum $aim $limit] [llength $chain] \
                    [list $driver $net [lmap step $chain { lindex $step 0 }] $place]]
            }
        }
        set ranked [lsort -real -index 0 [lsort -integer -index 1 $ranked]]
        set best [list [aim_score $routed_before $aim $limit] [list {} $source {} [list $x $y]] $routed_before]
        foreach entry [lrange $ranked 0 5] {
            set candidate [lindex $entry 2]
            set cells [apply_candidate $iterm $source $leaf $candidate $x $y]
            set offsets [timed_offsets $iterm $own_routed global_routing]
            undo_candidate $iterm $source $leaf $leaf_master $cells
            set score [aim_score $offsets $aim $limit]
            if {$score < [lindex $best 0] - 0.5} {
                set best [list $score $candidate $offsets]
            }
        }
        lassign $best score candidate after
        lassign $candidate driver net chain
        apply_candidate $iterm $source $leaf $candidate $x $y
        if {[string match resize:* $driver]} {
            puts "$stage: [$leaf getName] resized from $leaf_master to [string range $driver 7 end]"
        }
        puts [format "%s: %s from %s by %s, %.1f ps off the aim on global routes before, %.1f ps after" \
            $stage:$::aim_pass $tile [$net getName] [expr {[llength $driver$chain] ? [join [concat $driver $chain] " and "] : "its net alone"}] \
            [aim_miss $routed_before $aim] [aim_miss $after $aim]]
    }
    estimate_parasitics -placement

    # Tree cells left without loads, back along the chains that fed them.
    global_route -start_incremental
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![string match clkbuf_* [$inst getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
            puts "$stage: [$inst getName] removed, left without loads"
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            set removed 1
        }
    }
    global_route -end_incremental
}
