source $env(FLOW_DIR)/setup.tcl
read_db $level_dir/final.odb
source $platform/setRC.tcl
extract_routed $env(HANDOFF_RULES)

# CONSTRAINTS WITHOUT DRIVERS
# The timing model would count the ports' driving cell into every arc, so the view is written from a copy
# of the constraints whose drivers files are empty. They are read after extraction, so that the port
# budgets count from the clock's extracted arrival. The whole folder is copied, since the derivative's
# mode files source the standard block's.
set constraints $env(HANDOFF_WORK)/constraints
file delete -force $constraints
file mkdir $constraints
foreach sdc [glob [file join [file dirname $env(FLOW_SDC)] *.sdc]] {
    file copy $sdc $constraints
}
foreach sdc [glob $constraints/*_drivers.sdc] {
    set drivers [open $sdc w]
    puts $drivers "# The timing views are written without driving cells."
    close $drivers
}
set ::clock_tree_built 1
read_sdc $constraints/[file tail $env(FLOW_SDC)]

# VIEW
# The session holds one corner alone, since with several loaded a view takes the slow corner's
# clock-to-output.
set corner $env(HANDOFF_CORNER)
write_timing_model -library_name ${level}_$corner -cell_name $level $env(HANDOFF_OUT)
