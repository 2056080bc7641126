source $env(FLOW_DIR)/setup.tcl
load_stage scan

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on M1 and M2 follow the rows. M5 straps run north to south over them and M6 straps west to east on
# top, where the block's pins are, and the top joins them from M7. The drop inside the tile is mostly in the
# rails and their via stacks, so the M5 pitch counts most, and at 2.7 um no rail runs more than
# 1.35 um to a stack. The ring links use the horizontal layers, so the M6 straps are kept narrow.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
foreach layer $grid_rail_layers {
    add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
foreach layer {M5 M6} {
    set strap $grid_strap($layer)
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

save_stage pdn
