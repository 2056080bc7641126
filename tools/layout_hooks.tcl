# LAYOUT STEPS WITH THE ROUTER'S OWN COMMANDS
# The flow's scripts call these procs, so that the options that only this router takes stay here.

# CLOCK TREE
proc build_clock_tree {root_buffer buffers max_skew max_slew} {
    clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $max_skew -max_slew $max_slew
}

# EXTRACTION
# Timing-grade extraction of the routed wires, as sign-off extracts them.
proc extract_routed {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

# PORT NETS UNDER CASE ANALYSIS
# Without -case_ports the nets of ports held by set_case_analysis, such as scan_en and test_mode, keep
# all their loads unbuffered.
proc repair_port_nets {args} {
    repair_design -case_ports {*}$args
}

# HOLD REPAIR
# Only the ends that miss the margin are padded. Left to itself, hold repair also pads ends that meet the
# margin narrowly, which in the tile came to about ten buffers for each end that missed.
proc repair_hold_misses {hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}

proc hold_options {missed_only} {
    expr {$missed_only ? [list -hold_args [list -hold_missed_only]] : {}}
}

# ROUTED REPAIR
# The routed tree is evened out first, since hold at the registers follows its skew. Each round of timing
# repair routes and extracts again, and a round that makes timing worse is undone. With missed_only, hold
# repair pads only the ends that miss the margin.
proc repair_routed {rules route_options max_skew setup_margin hold_margin {missed_only 0}} {
    set extract_options [list -ext_model_file $rules]
    repair_clock_tree -max_skew $max_skew -route_args $route_options -extract_args $extract_options
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -route_args $route_options \
        -extract_args $extract_options {*}[hold_options $missed_only]
}

# ROUTED ECO
# Timing and limits repaired on the extracted wires of a routed database, with the clock tree as it is,
# and slew kept clear of its limits by a margin.
proc repair_routed_eco {rules route_options setup_margin hold_margin slew_margin {missed_only 0}} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -route_args $route_options \
        -extract_args [list -ext_model_file $rules] -design_args [list -slew_margin $slew_margin] \
        {*}[hold_options $missed_only]
}
