set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# Cell libraries first (the first one sets ps and fF), macro views last.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef $env(SYNTH_TECH_LEF)
foreach lef $env(SYNTH_CELL_LEFS) {
    read_lef $lef
}

# Every register must have a scan twin of the same clock edge (DFFHQN to SDFH, DFFLQN to SDFL), so the
# Q-output and asynchronous flops are barred unless the level asks for the latter. Scan and gate cells
# come only from the RTL's own instances, and the thin cells crowd the lower layers.
set barred {DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
if {!$env(SYNTH_ASYNC_FLOPS)} {
    lappend barred DFFASRHQN*
}
set_dont_use $barred

# DESIGN RULES
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL
foreach file $env(SYNTH_RTL) {
    read_rtl -top $top $file
}
foreach parameter $env(SYNTH_PARAMETERS) {
    read_rtl -parameter $parameter
}
link_design $top
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Instantiated clock gates stay as written, also where the enable is constant.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# SYNTHESIS
synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

# RESULTS
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
write_register_record $out/registers.tsv
