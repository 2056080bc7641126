foreach lef $env(FLOW_LEFS) {
    read_lef $lef
}
read_def $env(FLOW_DEF)

# The grid covers the whole block, so supply nets and the upper layers are hidden to show the cells.
set options {}
foreach option {Nets/Power Nets/Ground Layers/M6 Layers/M7 Layers/M8 Layers/M9 Layers/V6 Layers/V7 Layers/V8} {
    lappend options -display_option [list $option false]
}
save_image -width $env(FLOW_WIDTH) {*}$options $env(FLOW_OUT)
