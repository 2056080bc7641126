source $env(FLOW_DIR)/setup.tcl
load_stage place
set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follows a clock pin's net back through clock gates and buffers to the port or root net that feeds it.
proc clock_root {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return $net
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return $net
        }
        set net [$input getNet]
    }
    return $net
}

# CONTROL REGISTERS
# Every flop of the level except the data lanes named in spare_data is a register that a fix may touch.
set targets {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set data 0
    foreach pattern $spare_data {
        if {[regexp $pattern $name]} {
            set data 1
            break
        }
    }
    if {$data} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} continue
    lassign [centre $inst] x y
    lappend targets [list $x $y [[clock_root $clock] getName] $name]
}
puts "spares: [llength $targets] control registers"

# CLUSTERS
# The core is cut into squares of spare_pitch. Each square that holds control registers gets one cluster,
# at the register whose farthest neighbour in the square is nearest, so that it lands on rows among their
# logic and the reach below is kept where it is tightest. The register nearest the centre of their
# bounding box left one register 14.1 um from a tie cell on the 1.2 GHz tile.
# Its flops take the clock of the registers around them, one domain after the other.
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set squares [dict create]
foreach target $targets {
    lassign $target x y clock
    set key [format "%d_%d" [expr {int(($x - $core_x) / $spare_pitch)}] [expr {int(($y - $core_y) / $spare_pitch)}]]
    dict lappend squares $key $target
}

set spares {}
set spare_area 0.0

proc add_spare {key kind master_name} {
    global block spare_flavour spares spare_area
    set master [[ord::get_db] findMaster ${master_name}_ASAP7_75t_$spare_flavour]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    set index 0
    while {[$block findInst spare_${key}_${kind}_$index] ne "NULL"} {
        incr index
    }
    set inst [odb::dbInst_create $block $master spare_${key}_${kind}_$index]
    lappend spares $inst
    set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    return $inst
}

# ROWS AND FIXED CELLS
# A cluster is laid on free sites of the rows nearest its centre, clear of taps, macros and other
# clusters, and fixed there. Legalization then moves the logic cells that it covers.
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_pitch [[$first_row getSite] getHeight]
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
proc take {x0 y0 x1 y1} {
    global taken row_pitch rows
    for {set y [expr {$y0 - ($y0 % $row_pitch)}]} {$y < $y1} {incr y $row_pitch} {
        dict lappend taken $y [list $x0 $x1]
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The first site at or after x on the row at y where a cell of this width fits, or -1.
proc free_x {y x width} {
    global rows taken site_width
    if {![dict exists $rows $y]} {
        return -1
    }
    set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    foreach segment [lsort -integer -index 0 [dict get $rows $y]] {
        lassign $segment x0 x1
        set at [expr {max($x, $x0)}]
        set at [expr {$x0 + (($at - $x0 + $site_width - 1) / $site_width) * $site_width}]
        set moved 1
        while {$moved && $at + $width <= $x1} {
            set moved 0
            foreach span $spans {
                lassign $span a b
                if {$at < $b && $at + $width > $a} {
                    set at [expr {$x0 + (($b - $x0 + $site_width - 1) / $site_width) * $site_width}]
                    set moved 1
                }
            }
        }
        if {$at + $width <= $x1} {
            return $at
        }
    }
    return -1
}

proc row_orient {y} {
    global rows
    lindex [lindex [dict get $rows $y] 0] 2
}

# Lays the cells from the west end of a band spare_cluster_width wide, in the row under the centre
# first and then in the rows above and below it in turn.
proc place_cluster {cells x y} {
    global spare_cluster_width row_pitch
    set width [ord::microns_to_dbu $spare_cluster_width]
    set left [expr {[ord::microns_to_dbu $x] - $width / 2}]
    set centre_y [ord::microns_to_dbu $y]
    set home [expr {$centre_y - ($centre_y % $row_pitch)}]
    set order {}
    for {set step 0} {$step < 40} {incr step} {
        lappend order [expr {$home + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $row_pitch}]
    }
    set queue $cells
    foreach row_y $order {
        set cursor $left
        while {[llength $queue]} {
            set inst [lindex $queue 0]
            set cell_width [[$inst getMaster] getWidth]
            set at [free_x $row_y $cursor $cell_width]
            if {$at < 0 || $at + $cell_width > $left + 2 * $width} break
            $inst setOrient [row_orient $row_y]
            $inst setLocation $at $row_y
            $inst setPlacementStatus FIRM
            take $at $row_y [expr {$at + $cell_width}] [expr {$row_y + 1}]
            set cursor [expr {$at + $cell_width}]
            set queue [lrange $queue 1 end]
            if {$cursor >= $left + $width} break
        }
        if {![llength $queue]} {
            return
        }
    }
    error "spares: no room for a cluster near ($x, $y)"
}

proc make_cluster {key members} {
    global block spare_gates spare_flops spare_reset_flops clusters cluster_sizes
    set domains [dict create]
    foreach member $members {
        lassign $member x y clock
        dict incr domains $clock
    }
    set nearest 1e9
    foreach member $members {
        lassign $member member_x member_y
        set distance 0.0
        foreach other $members {
            lassign $other other_x other_y
            set distance [expr {max($distance, abs($member_x - $other_x) + abs($member_y - $other_y))}]
        }
        if {$distance < $nearest} {
            set nearest $distance
            set x $member_x
            set y $member_y
        }
    }
    lappend cluster_sizes [llength $members]
    set domains [lmap entry [lsort -integer -decreasing -index 1 [lmap {clock count} $domains { list $clock $count }]] { lindex $entry 0 }]

    set cells {}
    foreach {master count} $spare_gates {
        for {set n 0} {$n < $count} {incr n} {
            lappend cells [list [string tolower [regsub {x[0-9p]+$} $master {}]] $master {}]
        }
    }
    set flop_count [lindex $spare_flops 1]
    for {set n 0} {$n < $flop_count} {incr n} {
        lappend cells [list flop [lindex $spare_flops 0] [lindex $domains [expr {$n % [llength $domains]}]]]
    }
    foreach {master count} $spare_reset_flops {
        for {set n 0} {$n < $count} {incr n} {
            lappend cells [list resetflop $master [lindex $domains 0]]
        }
    }

    set low [add_spare $key low TIELOx1]
    set high [add_spare $key high TIEHIx1]
    set low_net [odb::dbNet_create $block spare_${key}_low]
    [$low findITerm L] connect $low_net
    set high_net NULL
    set placed [list $low $high]

    foreach cell $cells {
        lassign $cell kind master clock
        set inst [add_spare $key $kind $master]
        lappend placed $inst
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                $iterm connect [$block findNet $clock]
            } elseif {$pin in {RESETN SETN}} {
                if {$high_net eq "NULL"} {
                    set high_net [odb::dbNet_create $block spare_${key}_high]
                    [$high findITerm H] connect $high_net
                }
                $iterm connect $high_net
            } else {
                $iterm connect $low_net
            }
        }
        # Gates are kept from repair and buffer removal. Flops stay free, since the tree builder
        # connects their clock pins.
        if {$kind ni {flop resetflop}} {
            $inst setDoNotTouch 1
        }
    }
    place_cluster $placed $x $y
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr clusters
}

set clusters 0
set cluster_sizes {}
dict for {key members} $squares {
    make_cluster $key $members
}
global_connect
puts "spares: control registers by cluster [lsort -integer $cluster_sizes]"

# LEGALIZATION
detailed_placement
check_placement -verbose

# REACH
# The distance, Manhattan, from each control register to the nearest spare of each kind after
# legalization. A flop counts only on the register's own clock. A register left beyond spare_reach gets a
# cluster of its own beside it, since the square's cluster can land up to a row band away from a corner
# register (15.1 um on one placement of the 1.2 GHz tile).
proc reach {report} {
    global spares targets
    set by_kind [dict create]
    foreach inst $spares {
        set master [[$inst getMaster] getName]
        lassign [centre $inst] x y
        set kind [regsub {_ASAP7_75t_\w+$} $master {}]
        dict lappend by_kind $kind [list $x $y]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL"} {
            dict lappend by_kind "flop on [[$clock_pin getNet] getName]" [list $x $y]
        }
    }
    set farthest [list 0.0 {}]
    dict for {kind places} $by_kind {
        set worst 0.0
        set total 0.0
        set counted 0
        foreach target $targets {
            lassign $target x y clock
            if {[string match "flop on *" $kind] && $kind ne "flop on $clock"} continue
            set nearest 1e9
            foreach place $places {
                lassign $place spare_x spare_y
                set nearest [expr {min($nearest, abs($spare_x - $x) + abs($spare_y - $y))}]
            }
            set worst [expr {max($worst, $nearest)}]
            if {$nearest > [lindex $farthest 0]} {
                set farthest [list $nearest $target]
            }
            set total [expr {$total + $nearest}]
            incr counted
        }
        if {$counted == 0 || !$report} continue
        puts [format "spares: %-26s %3d placed, nearest to a control register at most %.1f um, mean %.1f um" \
            $kind [llength $places] $worst [expr {$total / $counted}]]
    }
    return $farthest
}

for {set extra 0} {$extra < 8} {incr extra} {
    lassign [reach 0] worst target
    if {$worst <= $spare_reach} break
    puts [format "spares: %s is %.1f um from a spare of a kind, and gets a cluster beside it" [lindex $target 3] $worst]
    make_cluster extra$extra [list $target]
    global_connect
    detailed_placement
    check_placement -verbose
}
set worst_reach [lindex [reach 1] 0]
if {$worst_reach > $spare_reach} {
    error [format "spares: a control register is %.1f um from the nearest spare of a kind, over %.1f um" \
        $worst_reach $spare_reach]
}

# SHARE
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [$master isBlock]} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "spares: %d cells in %d clusters, %.1f um2, %.2f%% of standard-cell area" [llength $spares] $clusters \
    $spare_area [expr {100 * $spare_area / $cell_area}]]

save_stage spares
