source $env(FLOW_DIR)/setup.tcl
source $env(FLOW_DIR)/top_timing.tcl
set ::clock_tree_built 1
load_stage route
bar_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ROUTED TIMING BEFORE
extract_routed $platform/rcx_patterns.rules
add_block_modes {shift capture mbist}
report_scenes recover_before
report_cells recover_before

# RECOVERY
# Cells are sized down or given a slower threshold only where setup at SS keeps recover_setup_margin,
# which leaves the sign-off target in hand. The clock tree, port buffers, lockup latches and hold
# buffers stay as they are. Fill is taken out first and laid again after, and only the nets whose cells
# changed are routed again.
remove_fillers
set_dont_touch [get_cells {clkbuf_* port_buffer_* scan_lockup_* fab_clk_delay* hold*}]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $recover_setup_margin
detailed_placement
global_route -end_incremental
set resized 0
set removed 0
foreach {name master} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
    } elseif {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
}
puts "recover: $resized cells resized, $removed removed"
lassign [split $signal_layers -] lowest_layer highest_layer
detailed_route -bottom_routing_layer $lowest_layer -top_routing_layer $highest_layer \
    -output_drc $level_dir/recover_drc.rpt
puts "recover: [detailed_route_num_drvs] violations after detailed routing"
unset_dont_touch [get_cells {clkbuf_* fab_clk_delay* hold*}]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage recover

# ROUTED TIMING AFTER
extract_routed $platform/rcx_patterns.rules
report_scenes recover
report_cells recover
report_clock_arrivals recover
