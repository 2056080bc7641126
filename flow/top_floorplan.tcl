source $env(FLOW_DIR)/setup.tcl

read_verilog $env(FLOW_NETLIST)
link_design $level
read_sdc $env(FLOW_SDC)
set block [ord::get_db_block]

# OUTLINE
# The block is built around the tile's abstract: two rows of four tiles with the macro spine between
# them, and a turn channel outside each end column.
set tile_master [[ord::get_db] findMaster ring_tile]
set sram_master [[ord::get_db] findMaster $sram_macro]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $placement_site]
    if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

set width [expr {2 * $turn_channel + 4 * $tile_width + 3 * $tile_channel}]
set height [expr {2 * $edge_margin + 2 * $tile_height + 2 * $tile_channel + $spine_height}]
set die_width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set die_height [expr {ceil($height / $row_height - 1e-6) * $row_height}]
initialize_floorplan -site $placement_site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]

set spine_bottom [expr {$edge_margin + $tile_height + $tile_channel}]
set spine_top [expr {$spine_bottom + $spine_height}]
set upper_y [expr {$spine_top + $tile_channel}]
set lower_y $edge_margin
puts [format "outline: die %.3f x %.3f um, tile %.3f x %.3f um, spine %.3f to %.3f um" \
    $die_width $die_height $tile_width $tile_height $spine_bottom $spine_top]

# TRACKS
source $env(FLOW_DIR)/tracks.tcl

# TILES
# The upper row holds stops 0 to 3 west to east in R0. The lower row holds stops 7 to 4 west to east in
# R180, so that its engines face south and its spill ports face the spine. The placer moves each tile by
# less than a track pitch, so that its pins fall on the block's tracks.
proc column_x {column} {
    global turn_channel tile_width tile_channel
    expr {$turn_channel + $column * ($tile_width + $tile_channel)}
}

foreach tile [$block getInsts] {
    if {[$tile getMaster] ne $tile_master} continue
    set name [$tile getName]
    if {![regexp {^u_tile([0-7])$} $name -> stop]} {
        error "floorplan: tile $name does not name its stop"
    }
    if {$stop < 4} {
        place_macro -macro_name $name -location [list [column_x $stop] $upper_y] -orientation R0
    } else {
        place_macro -macro_name $name -location [list [column_x [expr {7 - $stop}]] $lower_y] -orientation R180
    }
    $tile setPlacementStatus FIRM
}

# SRAM MACROS
# Banks 0 and 1 fill the spine west of the centre block, banks 2 and 3 east of it, each bank under its
# column. The macros of sram_macro are found in the banks' wrappers, and bank_macros gives each wrapper's
# side of the bank: a west macro is mirrored and an east one upright, so that every pin edge faces the
# bank logic beside it. A macro on the outer side stands west in banks 0 and 1 and east in banks 2 and
# 3, so that its logic lies towards the centre block, where the MBIST port and the clock trunk come from.
# The column's tiles meet the bank along its whole width and favour neither side.
set bank_width [expr {($die_width / 2 - $centre_width / 2 - $turn_channel) / 2}]
set bank_macro_width [expr {$sram_width * [dict size $bank_macros]}]
set bank_gap [expr {$bank_width - $bank_macro_width}]
set sram_y [expr {$spine_bottom + ($spine_height - $sram_height) / 2}]
puts [format "outline: bank %.3f um wide, %.3f um of it for the bank logic" $bank_width $bank_gap]

set wrappers [join [dict keys $bank_macros] |]
foreach sram [$block getInsts] {
    if {[$sram getMaster] ne $sram_master} continue
    set name [$sram getName]
    if {![regexp "u_bank(\[0-3\])\\W+($wrappers)\\W+u_macro\$" $name -> bank wrapper]} {
        error "floorplan: macro $name is not in a bank's SRAM wrapper ($wrappers)"
    }
    if {$bank < 2} {
        set bank_x [expr {$turn_channel + $bank * $bank_width}]
    } else {
        set bank_x [expr {$die_width / 2 + $centre_width / 2 + ($bank - 2) * $bank_width}]
    }
    set side [dict get $bank_macros $wrapper]
    if {$side eq "outer"} {
        set side [expr {$bank < 2 ? "west" : "east"}]
    }
    if {$side eq "west"} {
        place_macro -macro_name $name -location [list $bank_x $sram_y] -orientation MY
    } else {
        place_macro -macro_name $name -location [list [expr {$bank_x + $bank_width - $sram_width}] $sram_y] -orientation R0
    }
    $sram setPlacementStatus FIRM
}

# ENGINE PINS
# Each engine port lies on the block edge straight across from its tile pin, on that pin's layer.
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![regexp {^eng([0-7])_(.*)$} $name -> stop pin]} continue
    set tile_pin [[$block findInst u_tile$stop] findITerm eng_$pin]
    if {$tile_pin eq "NULL"} {
        error "floorplan: u_tile$stop has no pin eng_$pin for $name"
    }
    set box [$tile_pin getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set layer [[[lindex [[lindex [[$tile_pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set y [expr {$stop < 4 ? $die_height : 0}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# CLOCK PIN
# ring_clk enters in the channel between tiles 1 and 2, above the centre block where its trunk ends.
set clock_x [expr {[column_x 2] - $tile_channel / 2}]
place_pin -pin_name ring_clk -layer [lindex $pin_layers(north) 1] -location [list $clock_x $die_height] \
    -force_to_die_boundary

# FABRIC, TAP AND SCAN PINS
# The fabric, TAP, reset and test pins enter on the west edge at spine height. Each scan chain starts
# and ends on the edge nearer to its tile: stops 0, 1, 6 and 7 on the west, stops 2 to 5 on the east.
set west_pins [get_ports $pins(west)]
set east_pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set stop [expr {$chain / $tile_chains}]
    set ports [get_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]]
    if {$stop >= 2 && $stop <= 5} {
        lappend east_pins {*}$ports
    } else {
        lappend west_pins {*}$ports
    }
}
# The region is narrowed by 0.1 um at each end, so that a pin on its last track keeps its whole width
# inside the keep-out's limit.
set span "[expr {$spine_bottom + $pin_spine_keepout + 0.1}]-[expr {$spine_top - $pin_spine_keepout - 0.1}]"
# Once an abstract is handed off, the pins keep the places that it gives them, which the pin placer
# would otherwise choose again from each new netlist.
# Each shape is drawn as the abstract gives it, since a pin placed by its centre moves a shape of odd
# width by half a grid step.
if {[info exists frozen_pins]} {
    source $frozen_pins
    set tech [[ord::get_db] getTech]

    # The narrow variant draws the M6 pins of odd width 1 nm narrower at their inner end, as the first
    # frozen-pin layout had them. It serves only to place the block again for comparison.
    set narrow_pins [expr {[info exists env(TOP_PIN_VARIANT)] && $env(TOP_PIN_VARIANT) eq "narrow"}]
    if {[info exists env(TOP_PIN_VARIANT)] && !$narrow_pins} {
        error "TOP_PIN_VARIANT must be narrow or unset, not $env(TOP_PIN_VARIANT)"
    }
    set narrowed 0
    foreach pin $frozen_pin_shapes {
        lassign $pin name layer_name x0 y0 x1 y1
        set bterm [[ord::get_db_block] findBTerm $name]
        set layer [$tech findLayer $layer_name]
        if {$bterm eq "NULL" || $layer eq "NULL"} {
            error "frozen pin $name on $layer_name: no such port or layer"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set box [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
        if {$narrow_pins && $layer_name eq "M6" && ([lindex $box 2] - [lindex $box 0]) % 2} {
            if {[lindex $box 0] == 0} {
                lset box 2 [expr {[lindex $box 2] - 1}]
            } else {
                lset box 0 [expr {[lindex $box 0] + 1}]
            }
            incr narrowed
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$box
        $bpin setPlacementStatus FIRM
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![llength [$bterm getBPins]]} {
            error "pin [$bterm getName] is in neither the frozen pin file nor the engine pin plan"
        }
    }
    puts "floorplan: [llength $frozen_pin_shapes] pins placed as the frozen abstract has them"
    if {$narrow_pins} {
        puts "floorplan: $narrowed M6 pins drawn 1 nm narrower"
    }
} else {
    set_io_pin_constraint -region left:$span -pin_names $west_pins
    set_io_pin_constraint -region right:$span -pin_names $east_pins
    place_pins -hor_layers $pin_layers(west) -ver_layers $pin_layers(north) -min_distance 2 -min_distance_in_tracks
}

# ROWS AND TAPS
# The rail along the die's north and south edges gets few vias, since most would stand outside the die,
# so the outermost row on each of those edges is taken out. Port buffers placed there drew their current
# along that rail alone. The halo keeps rows off the macros' pin edges and the tiles' edges.
set die [$block getDieArea]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
        odb::dbRow_destroy $row
    }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNEL BLOCKAGES
# The channels beside the tiles keep their rows for repeaters, the clock trunk and hold buffers, which
# soft blockages allow, while the spine logic stays in the spine.
for {set column 0} {$column < 3} {incr column} {
    set x0 [expr {[column_x $column] + $tile_width}]
    set x1 [expr {$x0 + $tile_channel}]
    create_blockage -region [list $x0 $upper_y $x1 $die_height] -soft
    create_blockage -region [list $x0 0 $x1 [expr {$lower_y + $tile_height}]] -soft
}
create_blockage -region [list 0 0 $turn_channel $die_height] -soft
create_blockage -region [list [expr {$die_width - $turn_channel}] 0 $die_width $die_height] \
    -soft

save_stage floorplan
