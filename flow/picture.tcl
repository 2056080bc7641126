foreach lef $env(FLOW_LEFS) {
    read_lef $lef
}
read_def $env(FLOW_DEF)
save_image -width 1200 $env(FLOW_OUT)
