source $env(FLOW_DIR)/setup.tcl
source $env(FLOW_DIR)/top_timing.tcl
set ::clock_tree_built 1
set stage [expr {[info exists env(TOP_OFFSET_STAGE)] ? $env(TOP_OFFSET_STAGE) : "cts"}]
load_stage $stage
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route
estimate_parasitics -global_routing
check_tile_offsets ${stage}_check $tile_clock_limit
