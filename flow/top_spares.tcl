source $env(FLOW_DIR)/spares.tcl
