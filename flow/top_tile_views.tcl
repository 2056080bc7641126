source $env(FLOW_DIR)/setup.tcl
read_db $level_dir/$env(FLOW_STAGE).odb
set views $env(TOP_TILE_VIEWS)
file mkdir $views/constraints

# CONSTRAINTS WITHOUT DRIVERS
# The timing model would count the ports' driving cell into every arc, so the views are written from a
# copy of the tile's constraints whose drivers file is empty.
foreach sdc [glob [file join [file dirname $env(FLOW_SDC)] ring_tile_*.sdc]] {
    file copy -force $sdc $views/constraints
}
set drivers [open $views/constraints/ring_tile_drivers.sdc w]
puts $drivers "# The timing views are written without driving cells."
close $drivers
read_sdc $views/constraints/[file tail $env(FLOW_SDC)]
source $platform/setRC.tcl
estimate_parasitics -placement

# VIEWS
# The session holds one corner alone, since with several loaded a view takes the slow corner's
# clock-to-output. The abstract blocks every layer that the tile uses over its whole area, so the top
# routes over a tile on M7 alone and reaches its pins only from the edges.
set corner $env(FLOW_VIEW_CORNER)
write_timing_model -library_name ring_tile_$corner -cell_name ring_tile $views/ring_tile_$corner.lib
if {[info exists env(FLOW_VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $views/ring_tile.lef
}
