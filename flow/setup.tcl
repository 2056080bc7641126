# Sourced by every layout stage: kit views, design settings and the stage's file names.
set platform $env(FLOW_PLATFORM_DIR)
set level $env(FLOW_LEVEL)
set level_dir $env(FLOW_LEVEL_DIR)
source $env(FLOW_SETTINGS)
source $env(FLOW_HOOKS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $env(FLOW_CELL_LEFS) {
    read_lef $lef
}

# From the clock tree on, a stage times its corners together, each with its own Liberty files.
if {[info exists env(FLOW_CORNERS)]} {
    define_corners {*}$env(FLOW_CORNERS)
    foreach corner $env(FLOW_CORNERS) {
        foreach lib $env(FLOW_LIBS_$corner) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $env(FLOW_LIBS) {
        read_liberty $lib
    }
}

# Same bars as synthesis, so that repair keeps every register scannable. SLVT comes only from the
# threshold stages.
proc bar_cells {} {
    set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* DFFHQN* DFFLQN* ICG* *x1p*_ASAP7* *xp*_ASAP7* TAPCELL* FILLER* DECAP*
        *_ASAP7_75t_SL}
}

# The kit's delay cells serve hold repair in RVT and LVT. An SLVT delay cell buys less delay for more
# leakage.
proc free_delay_cells {} {
    foreach size {1 2 3 4} {
        foreach flavour {R L} {
            unset_dont_use HB${size}xp67_ASAP7_75t_$flavour
        }
    }
}

proc save_stage {name} {
    global level_dir
    write_db $level_dir/$name.odb
    write_def $level_dir/$name.def
}

proc load_stage {name} {
    global level_dir platform
    read_db $level_dir/$name.odb
    read_sdc $::env(FLOW_SDC)
    source $platform/setRC.tcl
}

# SUMMARIES
# Cells leave out taps and fill. Hold buffers are the cells that hold repair adds, which it names hold*.
proc report_cells {stage} {
    set counts [dict create R 0 L 0 SL 0]
    set area 0.0
    set tap_area 0.0
    set hold_count 0
    set hold_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[string match TAPCELL* [$master getName]]} {
            set tap_area [expr {$tap_area + $cell_area}]
            continue
        }
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set area [expr {$area + $cell_area}]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
        }
        if {[string match hold* [$inst getName]]} {
            incr hold_count
            set hold_area [expr {$hold_area + $cell_area}]
        }
    }
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    puts [format "%s: cells %d, area %.1f um2, utilization %.1f%%, SLVT %d (%.1f%% of cells)" $stage $cells $area \
        [expr {100 * ($area + $tap_area) / $core_area}] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
    puts [format "%s: hold buffers %d, %.1f um2 (%.1f%% of cell area)" $stage $hold_count $hold_area \
        [expr {100 * $hold_area / $area}]]
}

# Insertion is the latest arrival at a register's clock pin and skew the spread of arrivals, both with derates.
# The clock is the same in every mode, so it is given for the scenes of the stage's own mode, which are
# named by their corner alone.
proc report_corners {stage} {
    foreach scene [sta::scenes] {
        set name [$scene name]
        set setup_paths [find_timing_paths -scenes $name -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0]
        set tns [tcl::mathop::+ 0.0 {*}[lmap path $setup_paths { get_property $path slack }]]
        set setup [get_property [lindex [find_timing_paths -scenes $name -path_delay max] 0] slack]
        set hold [get_property [lindex [find_timing_paths -scenes $name -path_delay min] 0] slack]
        set line [format "%s: %s, WNS %.1f ps, TNS %.1f ps (%d ends), hold %.1f ps" $stage $name $setup $tns \
            [llength $setup_paths] $hold]
        if {[string first _ $name] < 0} {
            with_output_to_variable latency { report_clock_latency -scenes $name -clocks ring_clk -digits 1 }
            regexp -line {^\s*([-\d.]+)\s+([-\d.]+) latency$} $latency -> early late
            append line [format ", insertion %.1f ps, skew %.1f ps" $late [expr {$late - $early}]]
        }
        puts $line
    }
}

# MODES
# A mode's file is the stage's functional one with the mode's name in place of func, so that the grade of
# the stage's constraints carries over to every mode.
proc mode_sdc {mode} {
    set sdc [regsub {_func\.sdc$} $::env(FLOW_SDC) _$mode.sdc]
    if {$sdc eq $::env(FLOW_SDC) || ![file exists $sdc]} {
        error "no constraints of mode $mode beside $::env(FLOW_SDC)"
    }
    return $sdc
}

# A mode's constraints pick their port reference (at_mean_arrival) from the arrivals of every scene at
# the time they are read. Once every scene has its extracted wires, each mode's file is read again, so
# that all modes count their ports from the same register, as func does.
proc settle_mode_references {stage modes} {
    set_mode func
    read_sdc -mode func $::env(FLOW_SDC)
    foreach mode $modes {
        set_mode $mode
        read_sdc -mode $mode [mode_sdc $mode]
    }
    set_mode func
    puts "$stage: every mode counts its ports from [get_full_name [lindex [at_mean_arrival ring_clk] end]]"
}

# The stage's own constraints become mode func, and each further mode joins it with a scene at every
# corner, so that repair sees the paths of all modes. Mode func is named first, since the first mode
# named takes over the constraints of the default one.
proc add_modes {modes} {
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

# SLVT ON LATE CONES
# Cells on setup paths under the target take their SLVT twin, worst paths first. A swap is kept only where
# the worst setup slack through the cell gains at least gain ps and hold through it keeps its value or
# hold_floor, and SLVT stays within limit_pct of the cells. Ahead of a hold repair the floor is 0, since
# the repair pads the short branches that the swap speeds up, while setup has no such remedy. Clock,
# scan-lockup, spare and hold cells keep their threshold. Port buffers are kept from repair but may
# change threshold, since the twin keeps their pins: the tile's through path from ring_rst_early to
# eng_out_tvalid ends in one.
proc swap_slack {pins property} {
    tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin $property }]
}

proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
        incr cells
        if {$flavour eq "SL"} {
            incr slvt
        }
    }
    list $slvt $cells
}

proc raise_thresholds {stage target limit_pct {gain 0.5} {hold_floor 10.0} {rounds 20}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    lassign [slvt_share] slvt cells
    set limit [expr {int($limit_pct * $cells / 100.0)}]
    set tried [dict create]
    set kept 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
            -slack_max $target -sort_by_slack]
        if {![llength $paths]} break
        set before $kept
        set names {}
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
                set name [get_full_name [$pin instance]]
                if {![dict exists $tried $name]} {
                    dict set tried $name 1
                    lappend names $name
                }
            }
        }
        foreach name $names {
            if {[regexp {^(clkbuf_|fab_clk_delay|scan_lockup_|spare_|hold)} $name]} continue
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ([$inst isDoNotTouch] && ![string match port_buffer_* $name])} continue
            set master [$inst getMaster]
            if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base]} continue
            if {[$master isSequential] || [$master getType] ne "CORE"} continue
            set twin [$db findMaster ${base}_ASAP7_75t_SL]
            if {$twin eq "NULL"} continue
            if {$slvt >= $limit} break
            set outputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend outputs [get_pins $name/[[$iterm getMTerm] getName]]
                }
            }
            set setup [swap_slack $outputs slack_max]
            set hold [swap_slack $outputs slack_min]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster $twin
            if {[swap_slack $outputs slack_max] < $setup + $gain
                || [swap_slack $outputs slack_min] < min($hold, $hold_floor)} {
                $inst swapMaster $master
            } else {
                incr slvt
                incr kept
            }
            $inst setDoNotTouch $held
        }
        puts [format "%s: round %d, %d ends under %.1f ps, %d cells tried, %d kept" $stage $round [llength $paths] \
            $target [llength $names] [expr {$kept - $before}]]
        if {$kept == $before || $slvt >= $limit} break
    }
    set worst [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0] slack]
    puts [format "%s: %d cells took SLVT, %d of %d cells SLVT (%.1f%%, limit %.0f%%), worst setup %.1f ps" \
        $stage $kept $slvt $cells [expr {100.0 * $slvt / $cells}] $limit_pct $worst]
}
