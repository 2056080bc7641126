source $env(FLOW_DIR)/setup.tcl
source $env(FLOW_DIR)/top_timing.tcl
set ::clock_tree_built 1
load_stage cts
add_block_modes {shift capture mbist}
bar_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# PINS CLEAR OF THE GRID
# The floorplan placed the pins before the grid was built, and a few on the west and east edges lie on
# or beside the spine's M6 straps, where the router finds no way in. Each such pin moves along its edge,
# a track at a time, to the nearest place two tracks clear of the grid, since wide straps want more than
# the least spacing, and clear of other pins.
proc clear_of {box layer shapes space} {
    lassign $box x0 y0 x1 y1
    foreach shape [dict get $shapes [$layer getName]] {
        lassign $shape u0 v0 u1 v1
        if {$x0 - $space < $u1 && $u0 < $x1 + $space && $y0 - $space < $v1 && $v0 < $y1 + $space} {
            return 0
        }
    }
    return 1
}

set shapes [dict create]
foreach layer [[[ord::get_db] getTech] getLayers] {
    dict set shapes [$layer getName] {}
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict lappend shapes [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
}
set pin_boxes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend pin_boxes [list $bterm $layer $corners]
        }
    }
}
foreach pin $pin_boxes {
    lassign $pin bterm layer corners
    set clearance [expr {2 * [$layer getPitch]}]
    if {[clear_of $corners $layer $shapes $clearance]} continue
    set others [dict create [$layer getName] {}]
    foreach other $pin_boxes {
        if {[lindex $other 0] ne $bterm && [lindex $other 1] eq $layer} {
            dict lappend others [$layer getName] [lindex $other 2]
        }
    }
    lassign $corners x0 y0 x1 y1
    set vertical_edge [expr {$x0 == 0 || $x1 == [[$block getDieArea] xMax]}]
    set pitch [$layer getPitch]
    set placed 0
    for {set n 1} {$n <= 200 && !$placed} {incr n} {
        foreach sign {1 -1} {
            set shift [expr {$sign * $n * $pitch}]
            set box [expr {$vertical_edge ? [list $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]] \
                : [list [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]}]
            if {[clear_of $box $layer $shapes $clearance] && [clear_of $box $layer $others [$layer getSpacing]]} {
                foreach bpin [$bterm getBPins] {
                    odb::dbBPin_destroy $bpin
                }
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $layer {*}$box
                $bpin setPlacementStatus PLACED
                dict lappend shapes [$layer getName] $box
                puts [format "global_route: pin %s moved by %.3f um, clear of the grid" [$bterm getName] \
                    [ord::dbu_to_microns $shift]]
                set placed 1
                break
            }
        }
    }
    if {!$placed} {
        error "no free place on [$layer getName] near pin [$bterm getName]"
    }
}

# TILE PIN EDGES
# The abstract leaves M7 open over a tile, and the router ran the ring links down the tiles' west and
# east edges on M7 and dropped V6 cuts onto neighbouring M6 pins, which broke cut and metal spacing that
# it never cleared. M7 is blocked over a strip along those edges, so the pins are met on M4 and M6 from
# the channels, as the plan has it.
set tile_master [[ord::get_db] findMaster ring_tile]
set edge_layer [[[ord::get_db] getTech] findLayer M7]
set edge_strip [ord::microns_to_dbu $tile_pin_strip]
foreach tile [$block getInsts] {
    if {[$tile getMaster] ne $tile_master} continue
    set box [$tile getBBox]
    odb::dbObstruction_create $block $edge_layer [$box xMin] [$box yMin] [expr {[$box xMin] + $edge_strip}] [$box yMax]
    odb::dbObstruction_create $block $edge_layer [expr {[$box xMax] - $edge_strip}] [$box yMin] [$box xMax] [$box yMax]
}

# GLOBAL ROUTE
# Overflow stops the stage here, before any time is spent in detailed routing. The log keeps the usage of
# each layer.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -verbose -congestion_report_file $level_dir/congestion.rpt
estimate_parasitics -global_routing
report_clock_arrivals global_route
report_scenes global_route
check_tile_offsets global_route_before $tile_clock_limit 0

# REPAIR ON GLOBAL ROUTES
# Setup repair here sizes cells and adds no buffers. The ends that fail on global routes are the scan
# inputs that feed fab_clk registers at the spine centre, 130 um from their pins, which no buffer mends,
# and buffering for them took 9,000 cells and overflowed the routes.
repair_timing -setup -setup_margin $setup_margin -skip_buffering
raise_thresholds global_route $slvt_target $slvt_limit_pct 0.5 0.0
if {![info exists route_hold_margin]} {
    set route_hold_margin $hold_margin
}
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement -verbose
global_route -verbose
estimate_parasitics -global_routing
report_clock_arrivals global_route
report_scenes global_route
report_cells global_route
check_tile_offsets global_route $tile_clock_limit 0
save_stage global_route
