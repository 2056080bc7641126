source $env(FLOW_DIR)/setup.tcl
read_db $level_dir/final.odb

extract_parasitics -ext_model_file $env(HANDOFF_RULES)
write_spef $env(HANDOFF_OUT)
