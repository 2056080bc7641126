source $env(FLOW_DIR)/setup.tcl
load_stage floorplan
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, which stops the grid analysis; these are the extraction
# rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# BLOCK GRID
# Each rail's bumps stand on a 50 um pitch through the block centre, the two rails half a pitch apart in x
# and y. The M9 and M8 straps of each rail repeat every 10 um. M7 straps carry the mesh down to the tiles'
# M6 straps and to the spine's M6 and M5 straps. A tile draws its whole current through the M7 straps
# over it, so these repeat twice as often as the mesh above.
# The grid generator centres a strap on its offset, so with the half width taken off in first_strap each
# M9 strap lies 1 um west and each M8 strap 1 um south of its bump centres, which fall on the straps'
# east and north edges. Each 16 um pad still covers one whole M9 and one whole M8 strap of its rail, and
# the next strap only meets the pad's edge. The offset stays, since moving the mesh changes the layout.
set die [$block getDieArea]
set centre_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set half_pitch [expr {$grid_mesh_pitch / 2}]
proc first_strap {centre} {
    global half_pitch grid_mesh_width
    set offset [expr {fmod($centre, $half_pitch)}]
    set rail [expr {int(round(($centre - $offset) / $half_pitch)) % 2 ? "GROUND" : "POWER"}]
    list [expr {$offset - $grid_mesh_width / 2}] $rail
}
lassign [first_strap $centre_x] mesh_x mesh_x_rail
lassign [first_strap $centre_y] mesh_y mesh_y_rail
set m7_width [dict get $grid_strap(M7) width]
set m7_pitch [dict get $grid_strap(M7) pitch]
set m7_x [expr {fmod($centre_x + $m7_pitch / 4, $m7_pitch) - $m7_width / 2}]

define_pdn_grid -name block -voltage_domains CORE -starts_with POWER -pins $grid_pin_layer
foreach layer $grid_rail_layers {
    add_pdn_stripe -grid block -layer $layer -width 0.018 -followpins
}
foreach layer {M5 M6} {
    set strap $grid_strap($layer)
    add_pdn_stripe -grid block -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
# The M7 straps run on to the die edge, so that they also cross the M6 straps of the edge bands above and
# below the tile rows, where the engine ports' buffers stand. Ended at their last crossing over a tile,
# the VSS straps left those rows fed only from the channels, 57 um apart.
add_pdn_stripe -grid block -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
    -pitch $m7_pitch -offset $m7_x -extend_to_boundary
add_pdn_stripe -grid block -layer M8 -width $grid_mesh_width -spacing [expr {$half_pitch - $grid_mesh_width}] \
    -pitch $grid_mesh_pitch -offset $mesh_y -starts_with $mesh_y_rail
add_pdn_stripe -grid block -layer M9 -width $grid_mesh_width -spacing [expr {$half_pitch - $grid_mesh_width}] \
    -pitch $grid_mesh_pitch -offset $mesh_x -starts_with $mesh_x_rail
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
# The default via arrays break the cut spacing of V6 and V8.
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid block -layers {M7 M8}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# TILE GRID
# A tile's supply pins are its M6 straps. The block's M7 straps cross them and drop a via at each crossing.
# The block's M5 and M6 straps stop a halo short of each tile, since a strap that ended beside the tile's
# edge left its M6 pins there no way in, and the router shorted them to the strap.
define_pdn_grid -macro -cells ring_tile -name tile -voltage_domains CORE \
    -halo [list $tile_grid_halo $tile_grid_halo $tile_grid_halo $tile_grid_halo]
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM GRID
# The macros' supply rails run along M4. M5 straps cross them, clear of both long edges so that no via
# lands beside the pins (sram_strap_offset from the west edge), and the spine's M6 straps join them above.
# The north halo is 0.1 um under the placement halo. At 2.0 um the block's M5 straps above each macro
# ended at y 192.759 um, 2 nm short of the via stack of the first VSS rail above the halo (192.78 um), so
# that rail had no via over any macro and drew its row's current from the straps beside the macros.
define_pdn_grid -macro -cells $sram_macro -name sram -voltage_domains CORE -halo $sram_grid_halo
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# RAIL VIAS
# A row's rail must reach the M5 straps at least every two strap pitches. check_power_grid passes a rail
# that hangs from its ends alone, since it is still connected.
set rail_via_gap [expr {2 * [dict get $grid_strap(M5) pitch]}]
set rail_faults 0
foreach net {VDD VSS} {
    set rails {}
    set vias [dict create]
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M2"} continue
                lassign [$box getViaXY] x y
                dict lappend vias $y $x
            } elseif {[$box getWireShapeType] eq "FOLLOWPIN" && [[$box getTechLayer] getName] eq "M2"} {
                lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
            }
        }
    }
    foreach rail $rails {
        lassign $rail y x0 x1
        set points [list $x0]
        if {[dict exists $vias $y]} {
            foreach x [lsort -integer [dict get $vias $y]] {
                if {$x >= $x0 && $x <= $x1} { lappend points $x }
            }
        }
        lappend points $x1
        foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
            if {[ord::dbu_to_microns [expr {$b - $a}]] > $rail_via_gap} {
                puts [format "pdn: %s rail at y %.3f um has no via from x %.3f to %.3f um" $net \
                    [ord::dbu_to_microns $y] [ord::dbu_to_microns $a] [ord::dbu_to_microns $b]]
                incr rail_faults
            }
        }
    }
}
if {$rail_faults} {
    error "pdn: $rail_faults rail spans without a via to the M5 straps over [format %.2f $rail_via_gap] um"
}
puts "pdn: every rail reaches the M5 straps within [format %.2f $rail_via_gap] um"

save_stage pdn
