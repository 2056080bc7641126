read_db $env(SHARES_DB)
read_lef $env(SHARES_SLVT_LEF)

# Two cells in five of the regular-Vt ones take the SLVT twin of the same footprint, which puts the
# SLVT share above its limit.
set block [ord::get_db_block]
set swapped 0
set seen 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_R$} $name -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[$inst isDoNotTouch] || [incr seen] % 5 >= 2} continue
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "shares: $swapped cells swapped to SLVT"
if {$swapped == 0} {
    exit 1
}
write_db $env(SHARES_BAD_DB)
