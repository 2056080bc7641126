source $env(FLOW_DIR)/setup.tcl
read_db $level_dir/final.odb
source $platform/setRC.tcl
extract_routed $platform/rcx_patterns.rules

# The session holds one corner alone, since with several loaded a view takes the slow corner's
# clock-to-output. The constraints have no driving cell, which the model would count into every arc,
# and are read after extraction, so that the port budgets count from the clock's extracted arrival.
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)

set views $env(FLOW_VIEWS)
set corner $env(FLOW_VIEW_CORNER)
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# The abstract blocks every layer that the tile uses over its whole area, so the top reaches the pins
# only from the edges.
if {[info exists env(FLOW_VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
