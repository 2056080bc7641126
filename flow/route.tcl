source $env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage cts
add_modes {shift capture}
bar_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# HOLD CELLS
# Hold repair may use the kit's delay cells, which give two to three times the delay of a BUFx2 for their
# area at FF. Synthesis still keeps them out of the logic.
free_delay_cells

set_wire_rc -clock -layer $clock_wire_layer

# GLOBAL ROUTE
# Overflow stops the stage here, before any time is spent in detailed routing. The log keeps the usage of
# each layer.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -verbose -congestion_report_file $level_dir/congestion.rpt
estimate_parasitics -global_routing
report_corners global_route

# REPAIR ON GLOBAL ROUTES
repair_timing -setup -setup_margin $setup_margin
raise_thresholds global_route $slvt_target $slvt_limit_pct 0.5 0.0
repair_hold_misses $hold_margin
detailed_placement
check_placement -verbose
global_route
estimate_parasitics -global_routing
report_corners global_route
report_cells global_route

# DETAILED ROUTE
# Wires stay on the signal layers, and M1 only leads into the cells' pins. The router's own M1 wires left
# patches beside the cells' contacts that break the deck's rule on V0 width (V0.M1.AUX.3).
lassign [split $signal_layers -] bottom_layer top_layer
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
detailed_route {*}$route_options -output_drc $level_dir/route_drc.rpt
puts "route: [detailed_route_num_drvs] violations after detailed routing"

# REPAIR ON EXTRACTED WIRES
repair_routed $platform/rcx_patterns.rules $route_options $clock_max_skew $setup_margin $hold_margin 1
report_corners route
report_cells route
puts "route: [detailed_route_num_drvs] violations after repair"
puts "route: [check_antennas -report_file $level_dir/antenna.rpt] antenna violations"

save_stage route
