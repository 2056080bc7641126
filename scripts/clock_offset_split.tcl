set out [lindex $argv 0]
set corners {SS FF}

proc read_table {path} {
    if {![file readable $path]} {
        error "no table $path"
    }
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    set columns [split [lindex $lines 0] \t]
    set rows [dict create]
    foreach line [lrange $lines 1 end] {
        set values [split $line \t]
        if {[llength $values] != [llength $columns]} {
            error "$path: a row of [llength $values] fields under [llength $columns] columns: $line"
        }
        set row [dict create]
        foreach column $columns value $values {
            dict set row $column $value
        }
        dict set rows [lindex $values 0] $row
    }
    return $rows
}

foreach corner $corners {
    set block($corner) [read_table $out/parts_$corner.tsv]
    set tile($corner) [read_table $out/tile_$corner.tsv]
}
set tiles [lsort -dictionary [lsearch -all -inline -not -exact [dict keys $block(SS)] own]]
foreach name $tiles {
    foreach corner $corners {
        if {![dict exists $tile($corner) $name]} {
            error "the routed tile was not timed at the slew of $name at $corner"
        }
    }
}

proc value {table side column} {
    dict get $table $side $column
}

# SCALE OF THE BLOCK'S OWN CELLS
# The own flops' cells below the fork set the scale k from SS to FF. A part's excess is its FF delay less
# its SS delay over k: how much later it lands at FF than a part of the own cells with the same SS delay.
foreach corner $corners {
    set own_cells($corner) [expr {[value $block($corner) own buffer] + [value $block($corner) own gate]}]
}
set scale [expr {$own_cells(SS) / $own_cells(FF)}]
puts [format "offset split: own flops' cells below the fork %.1f ps at SS, %.1f ps at FF, scale %.3f" \
    $own_cells(SS) $own_cells(FF) $scale]

proc excess {ss ff} {
    expr {$ff - $ss / $::scale}
}

# PARTS BY CORNER
# The tile side is the branch below the fork (wires, tree cells, aim cells) and the inside of the tile from
# its routed database at the pin's slew (wires, cells). The measure is the view's midpoint of its min and
# max clock tree path less the tile flops' mean, which the flow's offset carries. The own side is the mean
# own flop below the fork.
proc tile_parts {name corner} {
    set b [dict get $::block($corner) $name]
    set t [dict get $::tile($corner) $name]
    dict create \
        branch_wire [dict get $b wire] \
        branch_cells [expr {[dict get $b buffer] + [dict get $b gate]}] \
        aim_cells [dict get $b aim] \
        tile_wire [dict get $t wire] \
        tile_cells [expr {[dict get $t buffer] + [dict get $t gate]}] \
        measure [expr {[dict get $b view] - [dict get $t mean]}]
}

proc own_parts {corner} {
    set b [dict get $::block($corner) own]
    dict create own_wire [dict get $b wire] own_cells [expr {[dict get $b buffer] + [dict get $b gate]}]
}

set table [open $out/split.tsv w]
puts $table "side\tpart\tSS\tFF\tratio\texcess"
foreach corner $corners {
    set own($corner) [own_parts $corner]
}
foreach part [dict keys $own(SS)] {
    set ss [dict get $own(SS) $part]
    set ff [dict get $own(FF) $part]
    puts $table [join [list own $part [format %.2f $ss] [format %.2f $ff] [format %.3f [expr {$ss / $ff}]] \
        [format %.2f [excess $ss $ff]]] \t]
}
set own_excess [tcl::mathop::+ {*}[lmap part [dict keys $own(SS)] { excess [dict get $own(SS) $part] [dict get $own(FF) $part] }]]
set trunk_ss [value $block(SS) own trunk]
set trunk_ff [value $block(FF) own trunk]
puts [format "offset split: trunk %.1f ps at SS, %.1f ps at FF, common to both sides" $trunk_ss $trunk_ff]
puts [format "offset split: own flops below the fork, wires %.1f / %.1f ps, cells %.1f / %.1f ps, excess %+.1f ps" \
    [dict get $own(SS) own_wire] [dict get $own(FF) own_wire] [dict get $own(SS) own_cells] \
    [dict get $own(FF) own_cells] $own_excess]

# TILES
# With the measure taken off, the tile flops' mean offset at FF is the SS one over k plus the excess of
# the tile side less that of the own side. The flow's split is the measure's split plus that one.
set residuals {}
foreach name $tiles {
    foreach corner $corners {
        set parts($corner) [tile_parts $name $corner]
        set offset($corner) [expr {[value $block($corner) $name flops] - [value $block($corner) own flops]}]
        set true_offset($corner) [expr {$offset($corner) - [dict get $parts($corner) measure]}]
    }
    set excesses [dict create]
    foreach part [dict keys $parts(SS)] {
        set ss [dict get $parts(SS) $part]
        set ff [dict get $parts(FF) $part]
        dict set excesses $part [excess $ss $ff]
        set ratio [expr {abs($ff) > 0.05 ? [format %.3f [expr {$ss / $ff}]] : "-"}]
        puts $table [join [list $name $part [format %.2f $ss] [format %.2f $ff] $ratio [format %.2f [excess $ss $ff]]] \t]
    }
    set split [expr {$offset(FF) - $offset(SS)}]
    set measure_split [expr {[dict get $parts(FF) measure] - [dict get $parts(SS) measure]}]
    set ss_term [expr {$true_offset(SS) / $scale - $true_offset(SS)}]
    set wires [expr {[dict get $excesses branch_wire] + [dict get $excesses tile_wire] - [excess [dict get $own(SS) own_wire] [dict get $own(FF) own_wire]]}]
    set cells [expr {[dict get $excesses branch_cells] + [dict get $excesses aim_cells] + [dict get $excesses tile_cells] \
        - [excess [dict get $own(SS) own_cells] [dict get $own(FF) own_cells]]}]
    set residual [expr {$split - ($measure_split + $ss_term + $wires + $cells)}]
    lappend residuals [expr {abs($residual)}]
    puts [format "offset split: %s, flow's offset %+.1f ps at SS, %+.1f ps at FF, split %+.1f ps: measure %+.1f, SS offset of the flop mean (%+.1f ps) %+.1f, wires %+.1f, cells %+.1f" \
        $name $offset(SS) $offset(FF) $split $measure_split $true_offset(SS) $ss_term $wires $cells]
    puts [format "offset split: %s excess at FF, branch wires %+.1f (%.1f / %.1f ps), branch cells %+.1f, aim cells %+.1f, tile wires %+.1f (%.1f / %.1f ps), tile cells %+.1f (ratio %.3f)" \
        $name [dict get $excesses branch_wire] [dict get $parts(SS) branch_wire] [dict get $parts(FF) branch_wire] \
        [dict get $excesses branch_cells] [dict get $excesses aim_cells] [dict get $excesses tile_wire] \
        [dict get $parts(SS) tile_wire] [dict get $parts(FF) tile_wire] [dict get $excesses tile_cells] \
        [expr {[dict get $parts(SS) tile_cells] / [dict get $parts(FF) tile_cells]}]]
}
close $table
# CELLS BY MASTER
# A cell's delay scales more from SS to FF the heavier its load, so the sides' masters are set side by
# side with their mean loads.
proc read_masters {path} {
    if {![file readable $path]} {
        error "no table $path"
    }
    set file [open $path]
    set rows [lrange [split [string trim [read $file]] \n] 1 end]
    close $file
    set masters [dict create]
    foreach row $rows {
        lassign [split $row \t] side master cells delay load
        dict set masters $side,$master [list $cells $delay $load]
    }
    return $masters
}

foreach corner $corners {
    set masters($corner) [dict merge [read_masters $out/masters_$corner.tsv] [read_masters $out/tile_masters_$corner.tsv]]
}
foreach key [lsort [dict keys $masters(SS)]] {
    if {![dict exists $masters(FF) $key]} {
        error "$key is timed at SS alone"
    }
    lassign [split $key ,] side master
    lassign [dict get $masters(SS) $key] cells delay_ss load_ss
    lassign [dict get $masters(FF) $key] - delay_ff load_ff
    puts [format "offset split: %s cells, %s, %.2f a sink, %.1f / %.1f ps a sink (ratio %.3f), %.1f / %.1f fF a cell" \
        $side $master $cells $delay_ss $delay_ff [expr {$delay_ss / $delay_ff}] $load_ss $load_ff]
}

set worst [tcl::mathfunc::max {*}$residuals]
if {$worst > 0.1} {
    error [format "offset split: the parts miss a split by %.2f ps" $worst]
}
puts [format "offset split: the parts add up to every split within %.2f ps" $worst]
