source $env(FLOW_DIR)/setup.tcl
load_stage floorplan
set block [ord::get_db_block]

# SCAN ENABLE
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en
}

# SWAP FLOPS FOR THEIR SCAN TWINS
# SDFH and SDFL keep the pins D, CLK and QN of DFFHQN and DFFLQN, and add SE and SI. The instance keeps
# its name, so that equivalence pairs the registers. SI stays open until placement stitches the chains.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge size vt]} {
        continue
    }
    set twin [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set name [$inst getName]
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
puts "scan: $swapped flops swapped for scan flops"

# Every register must now be a scan flop.
set plain [lsearch -all -inline -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF}]
if {[llength $plain]} {
    error "scan: [llength $plain] flops have no scan twin, such as [lindex $plain 0]"
}

save_stage scan
