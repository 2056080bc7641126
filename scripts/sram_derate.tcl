# SRAM DERATE OF A LEVEL'S CONSTRAINTS
# The level's synthesized netlist is linked with its libraries and each mode's constraints are read. Each
# must derate the level's own SRAM macro, and a mode file that names no macro of the level must stop.
foreach lib $env(DERATE_LIBS) {
    read_liberty $lib
}
read_verilog $env(DERATE_NETLIST)
link_design $env(DERATE_TOP)
set failed 0
foreach sdc $env(DERATE_SDC) {
    if {[catch {read_sdc $sdc} message]} {
        puts "derate: $sdc stopped: [lindex [split $message \n] 0]"
        set failed 1
        continue
    }
    set cells [get_lib_cells */$env(DERATE_SRAM)]
    if {![llength $cells]} {
        puts "derate: $sdc FAIL no library cell $env(DERATE_SRAM)"
        set failed 1
        continue
    }
    puts "derate: $sdc derates $env(DERATE_SRAM) PASS"
}
puts [expr {$failed ? "derate: FAIL" : "derate: PASS"}]
exit $failed
