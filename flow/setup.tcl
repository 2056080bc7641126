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

# Same bars as synthesis, so that repair keeps every register scannable.
proc bar_cells {} {
    set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* DFFHQN* DFFLQN* ICG* *x1p*_ASAP7* *xp*_ASAP7* TAPCELL* FILLER* DECAP*}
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
        read_sdc -mode $mode [file join [file dirname $::env(FLOW_SDC)] ring_tile_$mode.sdc]
    }
    set_mode func
}
