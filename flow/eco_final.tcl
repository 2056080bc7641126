source $env(FLOW_DIR)/setup.tcl
read_def $level_dir/final.def
write_db $level_dir/final.odb
set block [ord::get_db_block]

# TIMING AFTER
# The moved pins are timed again on the new wires, as before the change, and each new gate's worst
# setup path is printed.
set ::clock_tree_built 1
source $platform/setRC.tcl
extract_routed $platform/rcx_patterns.rules
read_sdc $env(FLOW_SDC)
source $env(FLOW_DIR)/eco_timing.tcl

set file [open $level_dir/eco_pins.txt]
set moved_pins [split [string trim [read $file]] \n]
close $file
report_pins after $moved_pins

set file [open $level_dir/eco_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file
foreach net_name $changed {
    foreach iterm [[$block findNet $net_name] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {![string match spare_* $pin]} continue
        report_checks -through [get_pins $pin] -scenes SS -path_delay max -format full -digits 1
    }
}
