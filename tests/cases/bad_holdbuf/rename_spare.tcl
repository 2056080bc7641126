read_db $env(BAD_DB)
set block [ord::get_db_block]

# RENAME ONE SPARE BUFFER
# The spare buffer that comes first by name becomes a hold cell. Its input is tied and its output is
# open, so no timed path passes it.
set spares [lsort [lmap inst [$block getInsts] {
    if {![string match spare* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
    $inst getName
}]]
if {![llength $spares]} {
    error "rename: [$block getName] has no spare buffer"
}
set inst [$block findInst [lindex $spares 0]]
$inst rename hold_[lindex $spares 0]
puts "rename: [lindex $spares 0] is now [$inst getName]"

write_db $env(BAD_OUT)
