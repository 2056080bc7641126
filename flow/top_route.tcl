source $env(FLOW_DIR)/setup.tcl
source $env(FLOW_DIR)/top_timing.tcl
set ::clock_tree_built 1
load_stage global_route
add_block_modes {shift capture mbist}
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# The guides are made again from the repaired placement, as the stage before left them.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -verbose

# DETAILED ROUTE
# Signals stay on M2 to M7. M8 and M9 carry only the supply mesh.
lassign [split $signal_layers -] lowest_layer highest_layer
detailed_route -bottom_routing_layer $lowest_layer -top_routing_layer $highest_layer \
    -output_drc $level_dir/route_drc.rpt
puts "route: [detailed_route_num_drvs] violations after detailed routing"
puts "route: [check_antennas -report_file $level_dir/antenna.rpt] antenna violations"

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches.
save_stage route

# ROUTED TIMING
extract_routed $platform/rcx_patterns.rules
report_clock_arrivals route
report_scenes route
report_cells route
