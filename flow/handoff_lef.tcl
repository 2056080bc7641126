source $env(FLOW_DIR)/setup.tcl
read_db $level_dir/final.odb

# The abstract blocks every layer that the level uses over its whole area, so that a parent reaches the
# signal pins from the edges and the supply pins from above.
write_abstract_lef -bloat_occupied_layers $env(HANDOFF_OUT)
