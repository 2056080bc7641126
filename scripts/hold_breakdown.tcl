set level $env(HOLD_LEVEL)
set database $env(HOLD_DB)
set parasitics $env(HOLD_PARASITICS)
set libs $env(HOLD_LIBS)
set slow_libs [expr {[info exists env(HOLD_LIBS_SS)] ? $env(HOLD_LIBS_SS) : {}}]
set modes $env(HOLD_MODES)
set out $env(HOLD_OUT)

proc stop {text} {
    puts "holdbuf: $::level FAIL, $text"
    exit 1
}

# INPUTS
set sdcs [lmap mode $modes { file join $env(HOLD_SDC_DIR) ${level}$env(HOLD_SDC_TAG)_$mode.sdc }]
set inputs [list $database $env(HOLD_SETTINGS) {*}$env(HOLD_LEFS) {*}$libs {*}$slow_libs {*}$sdcs]
if {$parasitics ne "global_routing"} {
    lappend inputs $parasitics
}
set missing [lmap file $inputs { if {[file readable $file]} continue; set file }]
if {[llength $missing]} {
    stop "missing [join $missing {, }]"
}
file mkdir $out
source $env(HOLD_SETTINGS)
set tile_view [lsearch -inline $libs *ring_tile_*.lib]
if {$level ne "ring_tile" && $tile_view eq ""} {
    stop "no timing view of ring_tile among the libraries"
}

foreach lef $env(HOLD_LEFS) {
    read_lef $lef
}
foreach lib [concat $libs $slow_libs] {
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

# MODES AT FF
# Every mode is a scene of its own. Extracted parasitics are read before the constraints, since the port
# budgets take their reference register from the arrivals, as in sign-off. With global_routing the level
# is routed globally after the constraints are read, as the global route stage does. With SS libraries
# the session also holds an SS scene of each mode, as the flow's stages do, so that the reference
# registers are chosen over both corners. Only the FF scenes are reported.
set ::clock_tree_built 1
set spef_option {}
if {$parasitics ne "global_routing"} {
    read_spef -name extracted $parasitics
    set spef_option {-spef extracted}
}
foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_FF -mode $mode -liberty $libs {*}$spef_option
    if {[llength $slow_libs]} {
        define_scene ${mode}_SS -mode $mode -liberty $slow_libs {*}$spef_option
    }
    read_sdc -mode $mode [file join $env(HOLD_SDC_DIR) ${level}$env(HOLD_SDC_TAG)_$mode.sdc]
}
set scenes [lmap mode $modes { format %s_FF $mode }]
if {$parasitics eq "global_routing"} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            stop "global_routing needs a database before detailed routing, and [$net getName] is routed"
        }
    }
    source $env(HOLD_PLATFORM)/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_wire_rc -clock -layer $clock_wire_layer
    set_global_routing_layer_adjustment $signal_layers $routing_adjustment
    global_route
    estimate_parasitics -global_routing
    puts "holdbuf: $level parasitics from global routing, scenes [join [lmap scene [sta::scenes] { $scene name }] {, }]"
} else {
    with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        stop "no parasitic annotation report"
    }
    puts "holdbuf: $level parasitics from $parasitics, $unannotated unannotated drivers, scenes [join [lmap scene [sta::scenes] { $scene name }] {, }]"
}

# CELLS
# The area basis is that of the share check: taps, fill and decap are left out, and so are the tiles and
# SRAMs at the block. Hold repair names its buffers hold*. A delay cell under another name counts too.
# Names are kept as the timer gives them, without the database's escapes.
set cell_area 0.0
set hold_cells [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    dict set masters $name $master
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* $name] || [string match HB* [$master getName]]} {
        dict set hold_cells $name $area
    }
}
if {$cell_area <= 0} {
    stop "no standard cells in $database"
}

# PIN KINDS
proc pin_kind {name} {
    if {[string first / $name] < 0} {
        return port
    }
    set inst [string range $name 0 [string last / $name]-1]
    if {![dict exists $::masters $inst]} {
        return other
    }
    set master [[dict get $::masters $inst] getName]
    if {$master eq "ring_tile"} {
        return tile
    }
    if {[[dict get $::masters $inst] isBlock]} {
        return macro
    }
    if {[string match DLL* $master] && [string match scan_lockup* $inst]} {
        return lockup
    }
    if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
        return register
    }
    if {[string match ICG* $master]} {
        return gate
    }
    return other
}

# The interface of a tile port, at the tile's own ports and at a tile instance's pins.
proc tile_interface {name} {
    set name [lindex [split $name /] end]
    switch -regexp -- $name {
        {^eng_} { return engine }
        {^ring_(in|out)_} { return ring }
        {^(spill|refill)_} { return spill }
        {^(scan_|test_mode)} { return scan }
        {^ring_rst} { return reset }
        {^(cfg_|stop_id)} { return config }
        {^stat_} { return status }
        default { return other }
    }
}

proc block_interface {name} {
    switch -regexp -- $name {
        {^eng\d_} { return engine }
        {^ahb_} { return ahb }
        {^(tap_|tck|trst)} { return tap }
        {^(scan_|test_mode)} { return scan }
        {_rst} { return reset }
        default { return other }
    }
}

# A path is sorted by its ends. A lockup latch at either end makes it a lockup path. At the tile a port
# at either end makes it a boundary path, named by the output port if there is one. At the block a tile
# pin does so first, then a port of the block. Of the paths inside the level, those into or out of an
# SRAM stand apart.
proc path_class {start end} {
    set start_kind [pin_kind $start]
    set end_kind [pin_kind $end]
    if {"lockup" in [list $start_kind $end_kind]} {
        return scan_lockup
    }
    if {$::level eq "ring_tile"} {
        if {$end_kind eq "port"} {
            return port_out_[tile_interface $end]
        }
        if {$start_kind eq "port"} {
            return port_in_[tile_interface $start]
        }
    } else {
        if {$end_kind eq "tile"} {
            return tile_in_[tile_interface $end]
        }
        if {$start_kind eq "tile"} {
            return tile_out_[tile_interface $start]
        }
        if {$end_kind eq "port"} {
            return port_out_[block_interface $end]
        }
        if {$start_kind eq "port"} {
            return port_in_[block_interface $start]
        }
    }
    if {[string match */SI $end] && $start_kind eq "register"} {
        return scan_shift
    }
    if {$end_kind eq "macro"} {
        return internal_sram_in
    }
    if {$start_kind eq "macro"} {
        return internal_sram_out
    }
    return internal
}

# CLOCK ARRIVALS
# A tile's flops sit behind its clock pin by the insertion that its FF view gives, the middle of the
# view's least and greatest clock tree path at the pin's slew.
proc tile_insertion {slew} {
    set file [open $::tile_view]
    set text [read $file]
    close $file
    set pin [string range $text [string first {pin("ring_clk")} $text] end]
    set pin [string range $pin 0 [string first {pin("} $pin 10]]
    set found {}
    foreach {match kind template values} [regexp -all -inline \
            {(min|max)_clock_tree_path;\s*cell_rise\(template_(\d+)\) \{\s*values\("([^"]+)"} $pin] {
        if {![regexp "lu_table_template\\(template_$template\\) .\\s*variable_1 : input_net_transition;\\s*index_1\\(\"(\[^\"\]+)\"" \
                $text -> index]} {
            stop "no template_$template in $::tile_view"
        }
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
        stop "$::tile_view gives no clock tree path of ring_clk"
    }
    expr {([dict get $found min] + [dict get $found max]) / 2}
}

set insertions [dict create]
if {$level ne "ring_tile"} {
    set_mode [lindex $modes 0]
    foreach pin [get_pins u_tile*/ring_clk] {
        set name [get_full_name $pin]
        dict set insertions [lindex [split $name /] 0] [tile_insertion [get_property $pin slew_max]]
    }
    if {[dict size $insertions] != 8} {
        stop "[dict size $insertions] tile clock pins, not 8"
    }
    set values [dict values $insertions]
    puts [format "holdbuf: %s insertion inside the tiles at FF %.1f to %.1f ps" $level [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values]]
}

# The clock offset of a hold check is its capture clock arrival (late) less its launch clock arrival
# (early) and the reconvergence credit, each as a network delay. An input port launches at the reference
# register of its clock, which the output ports of the same clock are captured at. A tile pin adds the
# insertion inside the tile.
# A register behind an inverted clock sees its rising pin edge half a period late, so the launch arrival
# is taken modulo half the period. That holds while every insertion is under half a period.
set arrivals [dict create]
proc launch_arrival {scene pin clock} {
    if {![dict exists $::arrivals $scene,$pin]} {
        set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
        set arrival [get_property [get_pins $pin] arrival_min_rise]
        dict set ::arrivals $scene,$pin [expr {$arrival - $half * floor($arrival / $half)}]
    }
    dict get $::arrivals $scene,$pin
}

# Whether a register's launch and capture clock pins hang from the same clock net, that is one leaf of
# the tree.
proc same_leaf {launch capture} {
    if {[string first / $launch] < 0 || [string first / $capture] < 0} {
        return -
    }
    set nets [lmap pin [list $launch $capture] { get_full_name [get_nets -of_objects [get_pins $pin]] }]
    expr {[lindex $nets 0] eq [lindex $nets 1]}
}

proc instance_of {pin} {
    string range $pin 0 [string last / $pin]-1
}

# HOLD PATHS
# The worst hold path to every endpoint in each mode at FF. A path that passes hold cells is padded, and
# its padding is the delay from the pin ahead of each run of hold cells to the pin after it, so that its
# slack without them is estimated as the slack less that delay.
set worst [dict create]
foreach scene $scenes {
    set_mode [string range $scene 0 end-3]
    set entries {}
    set references [dict create]
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000000 -endpoint_path_count 1] {
        if {[$path is_unconstrained]} continue
        set end [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
        set path_pins [lmap pin [[$path path] pins] { get_full_name $pin }]
        set cells [lsort -unique [lmap pin $path_pins {
            if {![dict exists $hold_cells [instance_of $pin]]} continue
            instance_of $pin
        }]]
        set launch_pin ""
        set at [lsearch -exact $path_pins $start]
        if {[pin_kind $start] ne "port" && $at >= 0 && $at + 1 < [llength $path_pins]} {
            set launch_pin [lindex $path_pins $at+1]
        }
        set clock ""
        catch { set clock [get_name [get_property $path startpoint_clock]] }
        set capture_pin ""
        catch { set capture_pin [get_full_name [[$path target_clk_path] pin]] }
        if {[pin_kind $end] eq "port" && $clock ne ""} {
            dict set references $clock $capture_pin
        }
        set padding 0.0
        if {[llength $cells]} {
            set points [get_property $path points]
            set before ""
            for {set at 0} {$at < [llength $points]} {incr at} {
                set name [get_full_name [get_property [lindex $points $at] pin]]
                set held [dict exists $hold_cells [instance_of $name]]
                if {$held && $before eq "" && $at > 0} {
                    set before [get_property [lindex $points $at-1] arrival]
                } elseif {!$held && $before ne ""} {
                    set padding [expr {$padding + [get_property [lindex $points $at] arrival] - $before}]
                    set before ""
                }
            }
        }
        lappend entries [dict create end $end slack [get_property $path slack] scene $scene start $start \
            class [path_class $start $end] cells $cells padding $padding clock $clock launch $launch_pin capture_pin $capture_pin \
            capture [expr {[$path target_clk_delay] * 1e12}] credit [expr {[$path check_crpr] * 1e12}]]
    }
    foreach entry $entries {
        set end [dict get $entry end]
        if {[dict exists $worst $end] && [dict get $worst $end slack] <= [dict get $entry slack]} continue
        set launch [dict get $entry launch]
        if {$launch eq "" && [dict exists $references [dict get $entry clock]]} {
            set launch [dict get $references [dict get $entry clock]]
        }
        set offset NaN
        if {$launch ne "" && [dict get $entry clock] ne ""} {
            set offset [expr {[dict get $entry capture] - [launch_arrival $scene $launch [dict get $entry clock]] + [dict get $entry credit]}]
            foreach {pin sign} [list [dict get $entry start] -1 $end 1] {
                if {[pin_kind $pin] eq "tile"} {
                    set offset [expr {$offset + $sign * [dict get $insertions [lindex [split $pin /] 0]]}]
                }
            }
        }
        dict set worst $end [dict merge $entry [dict create offset $offset leaf [same_leaf [dict get $entry launch] \
            [dict get $entry capture_pin]]]]
    }
    puts "holdbuf: $level $scene, [llength $entries] hold checks, port references [join [lmap {clock pin} $references { list $clock $pin }] {, }]"
}
if {![dict size $worst]} {
    stop "no hold checks"
}

# HOLD CELLS BY CLASS
# A hold cell takes the class of the worst path that passes it. One that no endpoint's worst path passes
# is given the worst path through its output, and one without any timed path stays unclassified.
set classes [dict create]
dict for {end entry} $worst {
    foreach cell [dict get $entry cells] {
        if {[dict exists $classes $cell] && [lindex [dict get $classes $cell] 0] <= [dict get $entry slack]} continue
        dict set classes $cell [list [dict get $entry slack] [dict get $entry class] $end]
    }
}
set through 0
set unclassified {}
foreach cell [dict keys $hold_cells] {
    if {[dict exists $classes $cell]} continue
    incr through
    set output [[$block findInst $cell] findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        lappend unclassified $cell
        continue
    }
    set found {}
    foreach path [find_timing_paths -path_delay min -through [get_pins $cell/Y] -scenes $scenes \
            -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
        if {[$path is_unconstrained]} continue
        set slack [get_property $path slack]
        if {[llength $found] && [lindex $found 0] <= $slack} continue
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set found [list $slack [path_class $start $end] $end]
    }
    if {[llength $found]} {
        dict set classes $cell $found
    } else {
        lappend unclassified $cell
    }
}
puts "holdbuf: $level [dict size $hold_cells] hold cells, [expr {[dict size $hold_cells] - $through}] on an endpoint's worst path, $through placed by the worst path through them"

# FIGURES BY CLASS
proc stats {values} {
    set values [lmap value $values { if {$value eq "NaN"} continue; set value }]
    if {![llength $values]} {
        return {0 NaN NaN NaN}
    }
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / $count}]
    set squares [tcl::mathop::+ 0.0 {*}[lmap value $values { expr {($value - $mean) ** 2} }]]
    list $count $mean [expr {sqrt($squares / $count)}] [tcl::mathfunc::min {*}$values]
}

proc field {value} {
    expr {$value eq "NaN" ? "-" : [format %.1f $value]}
}

set file [open $out/hold_cells.tsv w]
puts $file "cell\tarea_um2\tclass\tworst_slack_ps\tendpoint"
set class_cells [dict create]
foreach cell [lsort [dict keys $hold_cells]] {
    if {$cell in $unclassified} {
        puts $file "$cell\t[dict get $hold_cells $cell]\tunclassified\t-\t-"
        continue
    }
    lassign [dict get $classes $cell] slack class end
    dict lappend class_cells $class $cell
    puts $file [join [list $cell [format %.4f [dict get $hold_cells $cell]] $class [format %.1f $slack] $end] \t]
}
close $file

set file [open $out/hold_paths.tsv w]
puts $file "endpoint\tclass\tscene\tstart\tslack_ps\toffset_ps\thold_cells\tpadding_ps\tsame_leaf"
set class_paths [dict create]
dict for {end entry} $worst {
    set padded [expr {[llength [dict get $entry cells]] > 0}]
    dict lappend class_paths [dict get $entry class],$padded $entry
    puts $file [join [list $end [dict get $entry class] [dict get $entry scene] [dict get $entry start] \
        [format %.1f [dict get $entry slack]] [field [dict get $entry offset]] [llength [dict get $entry cells]] \
        [format %.1f [dict get $entry padding]] [dict get $entry leaf]] \t]
}
close $file

set names [lsort -unique [concat [dict keys $class_cells] [lmap key [dict keys $class_paths] { lindex [split $key ,] 0 }]]]
foreach class $names {
    set cells [expr {[dict exists $class_cells $class] ? [dict get $class_cells $class] : {}}]
    set area [tcl::mathop::+ 0.0 {*}[lmap cell $cells { dict get $hold_cells $cell }]]
    set padded [expr {[dict exists $class_paths $class,1] ? [dict get $class_paths $class,1] : {}}]
    set unpadded [expr {[dict exists $class_paths $class,0] ? [dict get $class_paths $class,0] : {}}]
    set paths [llength $padded]
    lassign [stats [lmap entry $padded { dict get $entry offset }]] - offset_mean offset_spread
    lassign [stats [lmap entry $padded { dict get $entry slack }]] - slack_mean - slack_min
    lassign [stats [lmap entry $padded { expr {[dict get $entry slack] - [dict get $entry padding]} }]] - bare_mean - bare_min
    lassign [stats [lmap entry $padded {
        if {[dict get $entry offset] eq "NaN"} continue
        expr {[dict get $entry slack] - [dict get $entry padding] + [dict get $entry offset]}
    }]] \
        - intrinsic_mean - intrinsic_min
    set others [llength $unpadded]
    lassign [stats [lmap entry $unpadded { dict get $entry offset }]] - others_mean others_spread
    lassign [stats [lmap entry $unpadded { dict get $entry slack }]] - others_slack_mean - others_slack_min
    set padded_under [llength [lmap entry $padded { if {[dict get $entry slack] >= $hold_margin} continue; set entry }]]
    set unpadded_under [llength [lmap entry $unpadded { if {[dict get $entry slack] >= $hold_margin} continue; set entry }]]
    set padded_leaf [llength [lmap entry $padded { if {[dict get $entry leaf] ne 1} continue; set entry }]]
    set unpadded_leaf [llength [lmap entry $unpadded { if {[dict get $entry leaf] ne 1} continue; set entry }]]
    puts [format "holdbuf: %s %s count %d area %.2f pct %.2f offset_mean_ps %s offset_spread_ps %s padded_paths %d slack_mean_ps %s slack_min_ps %s bare_slack_mean_ps %s bare_slack_min_ps %s zero_offset_slack_mean_ps %s unpadded_paths %d unpadded_offset_mean_ps %s unpadded_offset_spread_ps %s unpadded_slack_mean_ps %s padded_same_leaf %d unpadded_same_leaf %d padded_under_margin %d unpadded_under_margin %d" \
        $level $class [llength $cells] $area [expr {100 * $area / $cell_area}] [field $offset_mean] [field $offset_spread] \
        $paths [field $slack_mean] [field $slack_min] [field $bare_mean] [field $bare_min] [field $intrinsic_mean] \
        $others [field $others_mean] [field $others_spread] [field $others_slack_mean] $padded_leaf $unpadded_leaf \
        $padded_under $unpadded_under]
}

# JUDGEMENT
set hold_area [tcl::mathop::+ 0.0 {*}[dict values $hold_cells]]
puts [format "holdbuf: %s total count %d area %.2f pct %.2f of %.1f um2, margin %s ps" $level [dict size $hold_cells] \
    $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area $hold_margin]
if {[llength $unclassified]} {
    puts "holdbuf: $level [llength $unclassified] unclassified: [join [lrange [lsort $unclassified] 0 19] {, }]"
    stop "[llength $unclassified] hold cells on no timed path"
}
puts "holdbuf: $level PASS"
