source $env(FLOW_DIR)/setup.tcl
source $env(FLOW_DIR)/top_timing.tcl
set ::clock_tree_built 1
load_stage cts
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
check_tile_offsets cts_check $tile_clock_limit
