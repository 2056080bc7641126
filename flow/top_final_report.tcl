source $env(FLOW_DIR)/setup.tcl
source $env(FLOW_DIR)/top_timing.tcl
read_db $level_dir/final.odb
source $platform/setRC.tcl
extract_routed $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set mode $env(FLOW_MODE)

# SUMMARY
# The session holds one mode at one corner, as sign-off times them. Its scene is named by the corner.
report_scenes "final $mode"
if {$mode eq "func"} {
    report_clock_arrivals "final $mode"
}
report_cells "final $mode"
report_own_cells "final $mode"
foreach check {max_slew max_capacitance max_fanout} {
    with_output_to_variable text { report_check_types -$check -violators }
    puts "final $mode: [regexp -all -line {\(VIOLATED\)} $text] $check violations"
}

# WORST PATHS
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 \
    -group_path_count 5 -sort_by_slack
report_checks -path_delay min -format full_clock_expanded -digits 1 -group_path_count 5 -sort_by_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
