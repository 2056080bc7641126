foreach lef $env(FLOW_LEFS) {
    read_lef $lef
}
read_def $env(FLOW_DEF)

# Only the changed nets keep their wires in this picture, since selection needs the GUI. The cells stay.
set file [open $env(ECO_NETS)]
set changed [split [string trim [read $file]] \n]
close $file
foreach net [[ord::get_db_block] getNets] {
    if {[$net getName] in $changed || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
}

set options {}
foreach option {Nets/Power Nets/Ground Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Layers/V4 Layers/V5 \
        Layers/V6 Layers/V7 Layers/V8} {
    lappend options -display_option [list $option false]
}
save_image -area $env(FLOW_AREA) -width $env(FLOW_WIDTH) {*}$options $env(FLOW_OUT)
