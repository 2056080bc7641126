source $env(FLOW_DIR)/setup.tcl
read_db $level_dir/$env(FLOW_STAGE).odb
set block [ord::get_db_block]

# Ports named in FLOW_DROP_PORTS leave the netlist, and their nets stay as inner wires.
if {[info exists env(FLOW_DROP_PORTS)]} {
    foreach bterm [$block getBTerms] {
        foreach pattern $env(FLOW_DROP_PORTS) {
            if {[string match $pattern [$bterm getName]]} {
                odb::dbBTerm_destroy $bterm
                break
            }
        }
    }
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $env(FLOW_OUT)

# Wire estimates of the placement, for flat timing of the placed levels.
if {[info exists env(FLOW_SPEF)]} {
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $env(FLOW_SPEF)
}
