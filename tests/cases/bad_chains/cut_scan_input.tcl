read_db $env(CHAINS_DB)
set block [ord::get_db_block]

# CUT ONE SCAN INPUT
# The scan flop that comes first by name loses its SI connection, so the chain through it ends at
# the flop before, and it and the flops after it are left on no chain. Spare flops are on no chain
# and are passed over.
set flops [lsort [lmap inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    $inst getName
}]]
if {![llength $flops]} {
    error "cut: [$block getName] has no scan flop"
}
set scan_input [[$block findInst [lindex $flops 0]] findITerm SI]
if {[$scan_input getNet] eq "NULL"} {
    error "cut: [lindex $flops 0]/SI is already open"
}
puts "cut: [lindex $flops 0]/SI taken off net [[$scan_input getNet] getName]"
$scan_input disconnect

write_db $env(CHAINS_CUT_DB)
