source $env(FLOW_DIR)/setup.tcl
read_db $level_dir/final.odb
source $platform/setRC.tcl

# The wires are extracted before the constraints are read, so that the port budgets count from the
# clock's extracted mean arrival. The session holds one mode and one corner, as sign-off does.
extract_routed $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set mode $env(FLOW_MODE)

# SUMMARY
report_corners "final $mode"
report_cells "final $mode"

# WORST PATHS
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
