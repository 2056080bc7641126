source $env(FLOW_DIR)/setup.tcl
read_db $level_dir/final.odb
source $platform/setRC.tcl
extract_routed $env(HANDOFF_RULES)

# The mode's own constraints are read after extraction, as sign-off reads them, so that each port budget
# takes the register nearest the clock's mean arrival as its reference pin. The written file holds the
# budgets as numbers and sources nothing.
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
write_sdc -digits 4 $env(HANDOFF_OUT)
