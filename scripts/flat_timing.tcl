set started [clock seconds]
set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set out $env(FLAT_OUT)
set name ${mode}_$corner
set failures 0

proc judge {text pass} {
    global mode corner failures
    puts "flat: $mode $corner $text [expr {$pass ? "PASS" : "FAIL"}]"
    if {!$pass} {
        incr failures
    }
}

proc stop {text} {
    judge $text 0
    puts "flat: $::mode $::corner FAIL"
    exit 1
}

# OpenSTA prints some reports past with_output_to_variable, so they are caught through its redirect.
proc captured {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$status} {
        error $message
    }
    return $text
}

# LIMITS
# The specification's targets, in ps.
set block_insertion_limit 595
set tile_insertion_limit 350
set block_skew_limit 100
set tile_skew_limit 80
set setup_uncertainty 30
set hold_uncertainty 8
set unannotated_limit_pct 2.0

# STAGE
# Before the clock tree the clocks are ideal and hold is not yet repaired, so a run on the placed levels
# judges setup against placement's target of 5% of the ring period and only prints hold, insertion and
# skew.
set placed [expr {[info exists env(FLAT_STAGE)] && $env(FLAT_STAGE) eq "place"}]
set setup_floor [expr {$placed ? -47.0 : 0.0}]

proc clock_judge {text pass} {
    if {$::placed} {
        puts "flat: $::mode $::corner $text, not judged before the clock tree"
    } else {
        judge $text $pass
    }
}

# INPUTS
set tile_netlist $env(FLAT_TILE_RUN)/layout/final.v
set top_netlist $env(FLAT_TOP_RUN)/layout/final.v
set tile_spef $env(FLAT_TILE_RUN)/parasitics/$corner.spef
set top_spef $env(FLAT_TOP_RUN)/parasitics/$corner.spef
set sdc $env(FLAT_SDC)
set inputs [list {*}$env(FLAT_LIBS) $tile_netlist $top_netlist $tile_spef $top_spef $sdc]
set missing [lmap file $inputs { if {[file readable $file]} continue; set file }]
if {[llength $missing]} {
    stop "inputs: missing [join $missing {, }]"
}
file mkdir $out

# LINK
foreach lib $env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $tile_netlist
read_verilog $top_netlist
set top [expr {[info exists env(FLAT_TOP)] ? $env(FLAT_TOP) : "monkfish_ring"}]
log_begin $out/${name}_link.log
link_design $top
log_end
set file [open $out/${name}_link.log]
set unresolved [regexp -all -line {not found} [read $file]]
close $file
set tiles [lsort [lmap cell [get_cells -filter "ref_name == ring_tile" *] { get_full_name $cell }]]
set modules [llength [lmap tile $tiles { if {![get_property [get_cells $tile] is_hierarchical]} continue; set tile }]]
set cells [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]
judge "link: $cells cells, [llength $tiles] tiles of which $modules linked as modules, $unresolved unresolved cells" \
    [expr {$unresolved == 0 && [llength $tiles] > 0 && $modules == [llength $tiles]}]

# PARASITICS
# Each tile copy takes the tile's own extraction. FLAT_SPEF_LEFT_OUT names copies to skip, which only
# the bad-input run does.
set left_out [expr {[info exists env(FLAT_SPEF_LEFT_OUT)] ? $env(FLAT_SPEF_LEFT_OUT) : ""}]
log_begin $out/${name}_spef.log
read_spef $top_spef
foreach tile $tiles {
    if {$tile ni $left_out} {
        read_spef -path $tile $tile_spef
    }
}
log_end
set file [open $out/${name}_spef.log]
set spef_warnings [regexp -all -line {^Warning} [read $file]]
close $file

report_parasitic_annotation -report_unannotated > $out/${name}_unannotated.txt
set annotation [captured { report_parasitic_annotation }]
set nets [llength [get_nets -hierarchical *]]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop "parasitics: report_parasitic_annotation not understood: $annotation"
}
set share [expr {100.0 * ($unannotated + $partial) / $nets}]
judge [format "annotation: %d drivers unannotated and %d partly, %.2f%% of %d nets (limit %.1f%%)" \
    $unannotated $partial $share $nets $unannotated_limit_pct] [expr {$share <= $unannotated_limit_pct}]

# A warning from read_spef means that the netlist and the extraction disagree on a net or pin.
judge "parasitics: $spef_warnings warnings from read_spef" [expr {$spef_warnings == 0}]

# CONSTRAINTS
# The SDC sources the sign-off's port budget procedures, which count the ports' delays from the
# registers' mean clock arrival once the tree is built. Here the mean takes in the tiles' flops too,
# so the reference register can differ from the one that the block's own timing uses.
# Before the tree the clocks stay ideal, as the placed levels' own timing takes them.
set ::clock_tree_built [expr {!$placed}]
read_sdc $sdc
if {!$placed} {
    set_propagated_clock [all_clocks]
}
foreach clock [array names ::clock_arrival::chosen] {
    puts "detail: $mode $corner port budgets of [lindex [split $clock ,] 0] count from [lindex [split $clock ,] 1]"
}

# The written SDC shows the derates and uncertainties that the session holds.
write_sdc -no_timestamp $out/$name.sdc
set file [open $out/$name.sdc]
set written [split [read $file] \n]
close $file
set derates {}
set uncertainty {}
foreach line $written {
    if {[regexp {^set_timing_derate (.*) ([\d.]+)$} $line -> flags value]} {
        if {[regexp -- {-(rise|fall|clock|data|cell_check)\M} $flags]} continue
        set side [expr {[string match *-early* $flags] ? "early" : "late"}]
        foreach kind {cell_delay net_delay} {
            if {[string match *-$kind* $flags] || ![regexp -- {-(cell|net)_delay} $flags]} {
                dict set derates $side $kind $value
            }
        }
    }
    if {[regexp {^set_clock_uncertainty (-setup |-hold )?([\d.]+) (.*)$} $line -> check value clocks]} {
        foreach clock [regexp -all -inline {\w+} [regsub -all {get_clocks} $clocks {}]] {
            foreach one [expr {$check eq "" ? {setup hold} : [string trim $check { -}]}] {
                dict set uncertainty $clock $one $value
            }
        }
    }
}

# A global derate that the SDC leaves out is applied here at the specification's 5%, as the flow
# would otherwise apply it.
set derate_wanted {early 0.95 late 1.05}
set derates_ok 1
foreach side {early late} {
    foreach kind {cell_delay net_delay} {
        set wanted [dict get $derate_wanted $side]
        if {![dict exists $derates $side $kind]} {
            set_timing_derate -$side -$kind $wanted
            dict set derates $side $kind $wanted
            puts "detail: $mode $corner the SDC sets no $side $kind derate, $wanted applied here"
            continue
        }
        set value [dict get $derates $side $kind]
        if {($side eq "early" && $value > $wanted) || ($side eq "late" && $value < $wanted)} {
            set derates_ok 0
        }
    }
}
set clocks_short {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set setup [expr {[dict exists $uncertainty $clock setup] ? [dict get $uncertainty $clock setup] : 0}]
    set hold [expr {[dict exists $uncertainty $clock hold] ? [dict get $uncertainty $clock hold] : 0}]
    if {$setup < $setup_uncertainty || $hold < $hold_uncertainty} {
        lappend clocks_short $clock
    }
}
set derate_text [join [lmap side {early late} {
    format "%s %s on cells and %s on nets" $side [dict get $derates $side cell_delay] [dict get $derates $side net_delay]
}] ", "]
if {[llength $clocks_short]} {
    set uncertainty_text "uncertainty below $setup_uncertainty/$hold_uncertainty ps on [join $clocks_short {, }]"
} else {
    set uncertainty_text "uncertainty of at least $setup_uncertainty/$hold_uncertainty ps on every clock"
}
judge "constraints: derates $derate_text, $uncertainty_text" [expr {$derates_ok && ![llength $clocks_short]}]

# SLACK
# The worst path of each endpoint, from every path group. Paths across a tile boundary are those
# through a tile's data pins, so from or to a tile or between tiles, and also out of a tile and back.
proc endpoint_slacks {delay args} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max 0 {*}$args] {
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $worst $end] || $slack < [dict get $worst $end]} {
            dict set worst $end $slack
        }
    }
    return $worst
}

proc report_slack {label delay args} {
    set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        judge "$label: no constrained path" 0
        return
    }
    # A later search frees these paths, so their figures are taken first.
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set failing [endpoint_slacks $delay {*}$args]
    set total [tcl::mathop::+ 0.0 {*}[dict values $failing]]
    set text [format "%s: WNS %.1f ps, TNS %.1f ps, %d failing ends, worst %s -> %s" $label $slack $total \
        [dict size $failing] $start $end]
    if {$delay eq "max"} {
        if {$::placed} {
            append text " (at least $::setup_floor ps before the clock tree)"
        }
        judge $text [expr {$slack >= $::setup_floor}]
    } else {
        clock_judge $text [expr {$slack >= 0}]
    }
}

set boundary [lmap pin [get_pins [lmap tile $tiles { string cat $tile /* }]] {
    if {[get_name $pin] eq "ring_clk"} continue
    set pin
}]
report_slack setup max
report_slack hold min
report_slack "setup across tiles" max -through $boundary
report_slack "hold across tiles" min -through $boundary

set report $out/${name}_paths.rpt
report_checks -path_delay max -format full_clock_expanded -digits 1 -sort_by_slack -group_path_count 3 > $report
report_checks -path_delay min -format full_clock_expanded -digits 1 -sort_by_slack -group_path_count 3 >> $report
report_checks -path_delay min -through $boundary -format full_clock_expanded -digits 1 -sort_by_slack \
    -group_path_count 3 >> $report

# RING_CLK INSERTION AND SKEW
# A sink is a rising-edge flop or a macro clock pin on ring_clk. Skew is the largest difference in
# clock arrival between any two flops, of the block or of one tile, taken at each flop midway between
# its early and late arrival, which is the arrival without derates. It is judged twice: between flops
# alone, and over every sink with the SRAM clock pins, which are clocked ahead of the flops for the
# macros' hold and are registers' clock pins too. Insertion is the latest arrival with derates, over every
# sink. A tile's pin lies inside its
# net, so the tile's insertion counts from the top cell that drives that net, which adds the top's share
# of the wire.
proc clock_arrival {pin} {
    set text [captured { report_arrival -digits 3 $pin }]
    if {![regexp {\(ring_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return {}
    }
    list $early $late
}

set sinks [all_registers -rise_clock ring_clk -edge_triggered -clock_pins]
set unparsed {}
set arrivals {}
set memories {}
foreach pin $sinks {
    set arrival [clock_arrival $pin]
    set label [get_full_name $pin]
    if {![llength $arrival]} {
        lappend unparsed $label
        continue
    }
    lassign $arrival early late
    set group top
    if {[regexp {^(u_tile\d+)/} $label -> tile] && $tile in $tiles} {
        set group $tile
    } else {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {![dict exists $memories $cell]} {
            dict set memories $cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]
        }
        if {[dict get $memories $cell]} {
            set group macros
        }
    }
    dict lappend arrivals $group [list $label $early $late [expr {($early + $late) / 2}]]
}
set port [lindex [clock_arrival [get_ports ring_clk]] 1]
if {![dict size $arrivals] || $port eq ""} {
    stop "clock arrivals: none of ring_clk at the port or at any sink"
}
judge "clock arrivals: [llength $sinks] ring_clk sinks, [llength $unparsed] without a rising arrival\
    [lrange $unparsed 0 2]" [expr {![llength $unparsed]}]

proc extreme {entries index which} {
    lindex [lsort -real -index $index [expr {$which eq "max" ? "-decreasing" : "-increasing"}] $entries] 0
}

set everything [concat {*}[dict values $arrivals]]
set latest [extreme $everything 2 max]
set block_insertion [expr {[lindex $latest 2] - $port}]
clock_judge [format "block insertion: %.1f ps at %s (limit %s ps)" $block_insertion [lindex $latest 0] \
    $block_insertion_limit] [expr {$block_insertion <= $block_insertion_limit}]
set flops [concat {*}[dict values [dict remove $arrivals macros]]]
set first [extreme $flops 3 min]
set last [extreme $flops 3 max]
set block_skew [expr {[lindex $last 3] - [lindex $first 3]}]
if {[dict exists $arrivals macros]} {
    set flop_mean [expr {[tcl::mathop::+ {*}[lmap entry $flops { lindex $entry 3 }]] / [llength $flops]}]
    set leads [lmap entry [dict get $arrivals macros] { expr {$flop_mean - [lindex $entry 3]} }]
    puts [format "detail: %s %s macro clock pins lead the mean flop (%.1f ps) by %.1f to %.1f ps" $mode $corner \
        $flop_mean [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}
clock_judge [format "block skew: %.1f ps, %s at %.1f ps to %s at %.1f ps (limit %s ps)" $block_skew \
    [lindex $first 0] [lindex $first 3] [lindex $last 0] [lindex $last 3] $block_skew_limit] \
    [expr {$block_skew <= $block_skew_limit}]
set first [extreme $everything 3 min]
set last [extreme $everything 3 max]
set sink_skew [expr {[lindex $last 3] - [lindex $first 3]}]
clock_judge [format "block skew over every sink: %.1f ps, %s at %.1f ps to %s at %.1f ps (limit %s ps)" \
    $sink_skew [lindex $first 0] [lindex $first 3] [lindex $last 0] [lindex $last 3] $block_skew_limit] \
    [expr {$sink_skew <= $block_skew_limit}]

foreach tile $tiles {
    set net [get_nets -of_objects [get_pins $tile/ring_clk]]
    set driver [lmap pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "output"} continue
        set pin
    }]
    if {![llength $driver]} {
        set driver [get_ports -quiet -of_objects $net]
    }
    set pin_arrival [lindex [clock_arrival [lindex $driver 0]] 1]
    if {$pin_arrival eq "" || ![dict exists $arrivals $tile]} {
        judge "$tile insertion: no ring_clk arrival at its pin or flops" 0
        continue
    }
    set flops [dict get $arrivals $tile]
    set latest [extreme $flops 2 max]
    set insertion [expr {[lindex $latest 2] - $pin_arrival}]
    clock_judge [format "%s insertion: %.1f ps from %s at %.1f ps to %s (limit %s ps)" $tile $insertion \
        [get_full_name [lindex $driver 0]] $pin_arrival [lindex $latest 0] $tile_insertion_limit] \
        [expr {$insertion <= $tile_insertion_limit}]
    set first [extreme $flops 3 min]
    set last [extreme $flops 3 max]
    set skew [expr {[lindex $last 3] - [lindex $first 3]}]
    clock_judge [format "%s skew: %.1f ps over %d flops, %.1f to %.1f ps (limit %s ps)" $tile $skew [llength $flops] \
        [lindex $first 3] [lindex $last 3] $tile_skew_limit] [expr {$skew <= $tile_skew_limit}]
}

# ARRIVALS BY GROUP
# The lockup latches are shown apart. They hold scan data for half a period and are left out of the skew.
set latches [all_registers -clock ring_clk -level_sensitive -clock_pins]
if {[llength $latches]} {
    dict set arrivals lockup_latches [lmap pin $latches {
        set arrival [clock_arrival $pin]
        if {![llength $arrival]} continue
        list [get_full_name $pin] {*}$arrival [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
    }]
}
foreach group [lsort [dict keys $arrivals]] {
    set entries [dict get $arrivals $group]
    if {![llength $entries]} continue
    puts [format "detail: %s %s %s: %d ring_clk pins, arrivals %.1f to %.1f ps without derates, %.1f to %.1f with" \
        $mode $corner $group [llength $entries] [lindex [extreme $entries 3 min] 3] \
        [lindex [extreme $entries 3 max] 3] [lindex [extreme $entries 1 min] 1] [lindex [extreme $entries 2 max] 2]]
}

# VERDICT
puts "detail: $mode $corner run time [expr {[clock seconds] - $started}] s"
if {$failures} {
    puts "flat: $mode $corner FAIL ($failures figures)"
    exit 1
}
puts "flat: $mode $corner PASS"
