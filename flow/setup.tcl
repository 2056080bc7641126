# Sourced by every layout stage: kit views, design settings and the stage's file names.
set platform $env(FLOW_PLATFORM_DIR)
set level $env(FLOW_LEVEL)
set level_dir $env(FLOW_LEVEL_DIR)
source $env(FLOW_SETTINGS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $env(FLOW_CELL_LEFS) {
    read_lef $lef
}
foreach lib $env(FLOW_LIBS) {
    read_liberty $lib
}

# Same bars as synthesis, so that repair keeps every register scannable.
proc bar_cells {} {
    set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* DFFHQN* DFFLQN* ICG* *x1p*_ASAP7* *xp*_ASAP7* TAPCELL* FILLER* DECAP*}
}

proc save_stage {name} {
    global level_dir
    write_db $level_dir/$name.odb
    write_def $level_dir/$name.def
}

proc load_stage {name} {
    global level_dir platform
    read_db $level_dir/$name.odb
    read_sdc $::env(FLOW_SDC)
    source $platform/setRC.tcl
}
