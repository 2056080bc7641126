set level $env(SHARES_LEVEL)
set database $env(SHARES_DB)
if {![file exists $database]} {
    puts "shares: $level FAIL, no database $database"
    exit 1
}
read_db $database

# CELLS
# Taps, fill and decap are left out, and so are macros: at the block the tiles and SRAMs are counted
# apart, so both shares are those of the spine's own cells. Hold repair names its buffers hold*, and a
# delay cell counts as a hold buffer under any name.
set cells 0
set slvt 0
set area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    if {[string match hold* [$inst getName]] || [string match HB* [$master getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $cell_area}]
    }
}
if {$cells == 0 || $area <= 0} {
    puts "shares: $level FAIL, no cells in $database"
    exit 1
}

# JUDGEMENT
# The limits are the specification's, and the hold target of 3.0% is Release 1.3's own. The bad-input
# targets give tighter ones through the environment.
set slvt_max_pct [expr {[info exists env(SHARES_SLVT_MAX_PCT)] ? $env(SHARES_SLVT_MAX_PCT) : 32.0}]
set hold_max_pct [expr {[info exists env(SHARES_HOLD_MAX_PCT)] ? $env(SHARES_HOLD_MAX_PCT) : 8.0}]
set hold_target_pct [expr {[info exists env(SHARES_HOLD_TARGET_PCT)] ? $env(SHARES_HOLD_TARGET_PCT) : 3.0}]
set slvt_pct [expr {100.0 * $slvt / $cells}]
set hold_pct [expr {100.0 * $hold_area / $area}]
set slvt_pass [expr {$slvt_pct <= $slvt_max_pct}]
set hold_pass [expr {$hold_pct < $hold_max_pct}]
set target_pass [expr {$hold_pct <= $hold_target_pct}]
puts [format "shares: %s SLVT %d of %d cells, %.2f%% (at most %.1f%%) %s" $level $slvt $cells $slvt_pct \
    $slvt_max_pct [expr {$slvt_pass ? "PASS" : "FAIL"}]]
puts [format "shares: %s hold buffers %d, %.1f of %.1f um2, %.2f%% of cell area (under %.1f%%) %s" $level \
    $hold_cells $hold_area $area $hold_pct $hold_max_pct [expr {$hold_pass ? "PASS" : "FAIL"}]]
puts [format "shares: %s hold target %.2f%% of cell area (at most %.1f%%) %s" $level $hold_pct $hold_target_pct \
    [expr {$target_pass ? "PASS" : "FAIL"}]]
puts [format "shares: %s cells %d, cell area %.1f um2" $level $cells $area]
exit [expr {$slvt_pass && $hold_pass && $target_pass ? 0 : 1}]
