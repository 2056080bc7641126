source $env(FLOW_DIR)/setup.tcl
set start_time [clock milliseconds]
read_def $level_dir/eco_patched.def
set block [ord::get_db_block]

set file [open $level_dir/eco_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file
foreach net_name $changed {
    if {[$block findNet $net_name] eq "NULL"} {
        error "eco: changed net $net_name is not in the patched DEF"
    }
}

# HELD NETS
# The router moves the wires of nets next to those that it routes, and a fixed wire type does not stop
# it. So this scratch session makes every other net special, with its wires as special shapes, and the
# router sees them as obstructions. A via becomes one box on each of its layers. Only the changed nets'
# wiring leaves this session.
set shape_iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed} continue
    $net setSpecial
    incr held
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set origin_x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
            set origin_y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
            foreach box [$via getBoxes] {
                odb::dbSBox_create $swire [$box getTechLayer] [expr {$origin_x + [$box xMin]}] \
                    [expr {$origin_y + [$box yMin]}] [expr {$origin_x + [$box xMax]}] \
                    [expr {$origin_y + [$box yMax]}] NONE
                incr held_shapes
            }
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                [$shape yMax] NONE
            incr held_shapes
        }
    }
    odb::dbWire_destroy $wire
}
puts "eco: $held nets held with $held_shapes shapes, [llength $changed] nets to route"

# ROUTING
# The fix's wires keep to the layers that the ECO may change.
lassign [split $signal_layers -] bottom_layer top_layer
if {[info exists env(ECO_TOP_LAYER)]} {
    set top_layer $env(ECO_TOP_LAYER)
}
set_routing_layers -signal $bottom_layer-$top_layer
global_route
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $level_dir/eco_drc.rpt
set violations [detailed_route_num_drvs]
puts "eco: $violations violations after routing"
if {$violations > 0} {
    error "eco: routing left $violations violations ($level_dir/eco_drc.rpt)"
}
write_def $level_dir/eco_routed.def
puts [format "eco: routing time %.1f s" [expr {([clock milliseconds] - $start_time) / 1000.0}]]
