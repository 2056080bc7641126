source $env(FLOW_DIR)/setup.tcl

read_verilog $env(FLOW_NETLIST)
link_design $level
read_sdc $env(FLOW_SDC)

# OUTLINE
# The core holds the synthesized cells at the starting utilization, width to height 1 to 1.5, on the site
# grid. Each flop counts at the area of the scan flop that replaces it in the next stage, so that the
# starting utilization is that of the design as it is placed.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt]} {
        set master [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $placement_site]
    if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_area [expr {$cell_area / $floorplan_utilization}]
set core_width [expr {round(sqrt($core_area / $floorplan_aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_width * $floorplan_aspect / $row_height) * $row_height}]
puts [format "outline: cells %.1f um2, core %.3f x %.3f um, utilization %.3f" $cell_area $core_width $core_height \
    [expr {$cell_area / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $floorplan_margin}]
set die_height [expr {$core_height + 2 * $floorplan_margin}]
initialize_floorplan -site $placement_site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $floorplan_margin $floorplan_margin [expr {$floorplan_margin + $core_width}] [expr {$floorplan_margin + $core_height}]]
source $env(FLOW_DIR)/tracks.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# PINS
# Each group of ports is spread evenly over its span of the edge, bits in order, alternating layers.
proc track_near {layer_name direction position} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$direction eq "x"} {
        set tracks [$grid getGridX]
    } else {
        set tracks [$grid getGridY]
    }
    set target [ord::microns_to_dbu $position]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $target) < abs($best - $target)} {
            set best $track
        }
    }
    return [ord::dbu_to_microns $best]
}

proc port_bits {pattern} {
    set bits {}
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend bits [list $index $name]
    }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc place_group {edge layers groups from to} {
    global die_width die_height pin_length pin_width
    set names {}
    foreach group $groups {
        lappend names {*}[port_bits $group]
    }
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    for {set i 0} {$i < $count} {incr i} {
        set layer [lindex $layers [expr {$i % [llength $layers]}]]
        set along [expr {$from + ($i + 0.5) * $step}]
        set width $pin_width($layer)
        switch $edge {
            west  { set location [list 0 [track_near $layer y $along]]; set size [list $pin_length $width] }
            east  { set location [list $die_width [track_near $layer y $along]]; set size [list $pin_length $width] }
            south { set location [list [track_near $layer x $along] 0]; set size [list $width $pin_length] }
            north { set location [list [track_near $layer x $along] $die_height]; set size [list $width $pin_length] }
        }
        place_pin -pin_name [lindex $names $i] -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
}

set low $pin_corner_keepout
set high_y [expr {$die_height - $pin_corner_keepout}]
set high_x [expr {$die_width - $pin_corner_keepout}]
set centre [expr {$die_width / 2}]
place_group west $pin_layers(west) $pins(west) $low $high_y
place_group east $pin_layers(east) $pins(east) $low $high_y
place_group north $pin_layers(north) $pins(north) $low $high_x

# The clock pin sits in the middle of the south edge, where the top's tree meets the tile.
place_group south $pin_layers(south) $pins(south_centre) [expr {$centre - 0.5}] [expr {$centre + 0.5}]
place_group south $pin_layers(south) $pins(south_west) $low [expr {$centre - 1.0}]
place_group south $pin_layers(south) $pins(south_east) [expr {$centre + 1.0}] $high_x

save_stage floorplan
