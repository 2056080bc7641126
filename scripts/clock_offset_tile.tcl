source $env(FLOW_DIR)/setup.tcl
source $env(FLOW_DIR)/top_timing.tcl
source [file join [file dirname [info script]] clock_offset_paths.tcl]
set stage $env(OFFSET_TILE_STAGE)
set out $env(OFFSET_OUT)
set offset_corner $env(FLOW_CORNERS)
set offset_port ring_clk
if {[llength $offset_corner] != 1} {
    error "the trace times one corner a session, not $offset_corner"
}
set label "offset tile $offset_corner"

# THE TILE AS ITS VIEWS SEE IT
# The routed tile is extracted and constrained as the views were written: one corner, no driving cell on
# the clock port. The port's slew is then set to each slew that the block gives a tile pin at this corner.
read_db $level_dir/$stage.odb
source $platform/setRC.tcl
extract_routed $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set block [ord::get_db_block]

set flops {}
foreach pin [all_registers -clock ring_clk -edge_triggered -clock_pins] {
    lappend flops [$block findITerm [get_full_name $pin]]
}
if {![llength $flops]} {
    error "no ring_clk flops in $level"
}

# The block's session lists each tile with its pin slew and its view's min and max clock tree path there.
set file [open $env(OFFSET_SLEWS)]
set tiles [lmap line [split [string trim [read $file]] \n] { split $line \t }]
close $file
if {![llength $tiles]} {
    error "no tile slews in $env(OFFSET_SLEWS)"
}
set tiles [linsert $tiles 0 [list ideal 0.0 {*}[tile_view_insertion $env(OFFSET_VIEW) 0.0]]]

# FLOPS BY PART
set table [open $out/tile_$offset_corner.tsv w]
puts $table "tile\tslew\twire\tbuffer\tgate\tmean\tearliest\tlatest\tmidpoint\tview_min\tview_max\tview_midpoint\tcells"
foreach entry $tiles {
    lassign $entry name slew view_min view_max
    set_input_transition $slew [get_ports $offset_port]
    set offset_arrivals [dict create]
    set offset_paths [dict create]
    set parts [dict create]
    set masters [dict create]
    set earliest 1e9
    set latest -1e9
    set cells {}
    foreach iterm $flops {
        set path [sink_path $iterm]
        foreach part {wire buffer gate} {
            dict lappend parts $part [dict get $path $part]
        }
        dict lappend parts mean [dict get $path arrival]
        lappend cells [dict get $path cells]
        dict for {master values} [dict get $path masters] {
            set masters [add_master $masters $master $values]
        }
        lassign [clock_arrival [get_pins [iterm_name $iterm]] $offset_corner] early late
        set earliest [expr {min($earliest, $early)}]
        set latest [expr {max($latest, $late)}]
    }
    set midpoint [expr {($earliest + $latest) / 2}]
    set view_midpoint [expr {($view_min + $view_max) / 2}]
    set mean [mean [dict get $parts mean]]
    puts $table [join [list $name [format %.2f $slew] {*}[lmap part {wire buffer gate mean} { format %.2f [mean [dict get $parts $part]] }] \
        [format %.2f $earliest] [format %.2f $latest] [format %.2f $midpoint] [format %.2f $view_min] \
        [format %.2f $view_max] [format %.2f $view_midpoint] [format %.2f [mean $cells]]] \t]
    puts [format "%s: %s at %.1f ps slew, %d flops, mean %.1f ps (wire %.1f, buffer %.1f, gate %.1f, %.1f cells)" \
        $label $name $slew [llength $flops] $mean [mean [dict get $parts wire]] [mean [dict get $parts buffer]] \
        [mean [dict get $parts gate]] [mean $cells]]
    puts [format "%s: %s earliest %.1f, latest %.1f, midpoint %.1f ps, view %.1f to %.1f, midpoint %.1f ps (%+.1f), midpoint less mean %+.1f ps" \
        $label $name $earliest $latest $midpoint $view_min $view_max $view_midpoint \
        [expr {$view_midpoint - $midpoint}] [expr {$midpoint - $mean}]]
    if {$name eq "ideal"} {
        write_masters $out/tile_masters_$offset_corner.tsv tile $masters [llength $flops] $label
    }
}
close $table
