source $env(FLOW_DIR)/setup.tcl
load_stage $env(FLOW_STAGE)
estimate_parasitics -placement
set mode $env(FLOW_MODE)

# SUMMARY
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "timing: mode %s, worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" $mode $setup $tns $hold]

# CELLS BY THRESHOLD
set counts [dict create R 0 L 0 SL 0]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "cells: %d, area %.1f um2, RVT %d, LVT %d, SLVT %d (%.1f%%)" $cells $area [dict get $counts R] \
    [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]

# WORST PATHS
# Levels count the cells between the launching register or port and the capturing one.
proc owner {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    get_full_name [$pin instance]
}

foreach end [find_timing_paths -path_delay max -group_path_count 10 -unique_paths_to_endpoint -sort_by_slack] {
    set start [get_property $end startpoint]
    set stop [get_property $end endpoint]
    set cells {}
    foreach point [get_property $end points] {
        set cell [owner [get_property $point pin]]
        if {$cell ne "" && $cell ni [list [owner $start] [owner $stop]] && $cell ni $cells} {
            lappend cells $cell
        }
    }
    puts [format "path: slack %.1f ps, levels %d, from %s to %s" [get_property $end slack] [llength $cells] \
        [get_full_name $start] [get_full_name $stop]]
}
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -digits 1
