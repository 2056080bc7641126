source $env(FLOW_DIR)/setup.tcl
load_stage pdn
bar_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# SCAN FLOPS
# Every ring_clk and fab_clk flop takes its scan twin (DFFHQN to SDFH, DFFLQN to SDFL), which keeps the
# pins D, CLK and QN and adds SE and SI. The instance keeps its name for equivalence. tck registers stay
# plain: the TAP is not scanned.
set tck_flops [lmap cell [all_registers -clock tck -cells] { [sta::sta_to_db_inst $cell] getName }]
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge size vt]} {
        continue
    }
    set name [$inst getName]
    if {$name in $tck_flops} continue
    set twin [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_en
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped for scan flops, [llength $tck_flops] tck registers left plain"

# CENTRE BLOCK
# The registers of the TAP, the AHB register block and the MBIST sequencer keep to the spine centre,
# the centre_width between banks 1 and 2, where the ring_clk trunk ends, less the macro halo. Their
# logic follows them, and other cells may share the region. The ring-side copy of the registers and its
# counters stay free, since they take pulses from all eight tiles and the region is too narrow for their
# carry logic.
set die [$block getDieArea]
set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set west_edge [expr {$middle - $centre_width / 2 + $macro_halo}]
set east_edge [expr {$middle + $centre_width / 2 - $macro_halo}]
set south_edge 0
set north_edge 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ring_tile"} continue
    set box [$inst getBBox]
    if {[regexp {^u_tile[0-3]$} [$inst getName]]} {
        set north_edge [expr {min($north_edge, [ord::dbu_to_microns [$box yMin]] - $macro_halo)}]
    } else {
        set south_edge [expr {max($south_edge, [ord::dbu_to_microns [$box yMax]] + $macro_halo)}]
    }
}
set centre_region [odb::dbRegion_create $block centre]
$centre_region setRegionType INCLUSIVE
odb::dbBox_create $centre_region {*}[lmap value [list $west_edge $south_edge $east_edge $north_edge] { ord::microns_to_dbu $value }]
set members 0
foreach inst [$block getInsts] {
    foreach unit $centre_units {
        if {[regexp "^$unit\\W" [$inst getName]]} {
            $centre_region addInst $inst
            incr members
            break
        }
    }
}
puts [format "centre: %d cells of %s in %.1f to %.1f um by %.1f to %.1f um" $members $centre_units \
    $west_edge $east_edge $south_edge $north_edge]

# FIRST PLACEMENT
set placement_seed [expr {[info exists env(TOP_PLACE_SEED)] ? $env(TOP_PLACE_SEED) : 1}]
global_placement -timing_driven -density $placement_density -random_seed $placement_seed

# SCAN CHAINS
# The lockup latches keep their size, as DLLx1, so that repair cannot trade their half-cycle window
# for drive.
source $env(FLOW_DIR)/top_scan.tcl
global_connect
set_dont_touch [get_cells scan_lockup_*]

# SECOND PLACEMENT AND REPAIR
# The scan enable reaches every scan flop and is held by case analysis in the functional constraints,
# so repair is told to buffer it too.
global_placement -timing_driven -incremental -density $placement_density -random_seed $placement_seed
estimate_parasitics -placement
repair_port_nets -max_utilization [expr {100 * $placement_max_utilization}]
repair_timing -setup
raise_thresholds place $slvt_target $slvt_limit_pct
detailed_placement
check_placement -verbose
puts "scan: scan_en drives [llength [[[$block findBTerm scan_en] getNet] getITerms]] pins after repair"

save_stage place
