# LOADS AND DERATES
set_load 5 [all_outputs]
set_load 10 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp tap_tdo tap_tdo_en scan_out*}]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they get twice the derate of the cells. The macro is the
# standard block's fakeram_256x128 unless a derivative's mode file names its own in block_sram. A derate
# that matches no cell stops here, since it would leave the macro at the cells' derate.
if {![info exists block_sram]} {
    set block_sram fakeram_256x128
}
set block_sram_cells [get_lib_cells */$block_sram]
if {![llength $block_sram_cells]} {
    error "monkfish_ring_ports.sdc: no library cell $block_sram for the SRAM derate"
}
set_timing_derate -early -cell_delay 0.90 $block_sram_cells
set_timing_derate -late -cell_delay 1.10 $block_sram_cells

source /opt/signoff/sdc.tcl
set ring_outside [at_mean_arrival ring_clk]
set fab_outside [at_mean_arrival fab_clk]
set tck_outside [at_mean_arrival tck]

# ENGINES
set engine_inputs [get_ports {eng*_in_tdata* eng*_in_tvalid eng*_out_tready}]
set engine_outputs [get_ports {eng*_in_tready eng*_out_tdata* eng*_out_tvalid}]
set_input_delay {*}$ring_outside -max 380 $engine_inputs
set_input_delay {*}$ring_outside -min 0 $engine_inputs
set_output_delay {*}$ring_outside -max 380 $engine_outputs
set_output_delay {*}$ring_outside -min 0 $engine_outputs

# AHB-LITE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fab_outside -max 1250 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 1250 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# TAP
# TDO and its enable leave on the falling edge of tck and are sampled on the next rising one.
set_input_delay {*}$tck_outside -max 9000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tck_outside -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tck_outside -max 9000 [get_ports {tap_tdo tap_tdo_en}]
set_output_delay {*}$tck_outside -min 0 [get_ports {tap_tdo tap_tdo_en}]

# SCAN
if {$block_mode eq "shift"} {
    set_input_delay {*}$ring_outside -max 4500 [get_ports {scan_in* scan_en}]
    set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in* scan_en}]
    set_output_delay {*}$ring_outside -max 4500 [get_ports scan_out*]
    set_output_delay {*}$ring_outside -min 0 [get_ports scan_out*]
} else {
    # The scan ports keep 45% of the grade's ring period at speed as well (424 ps at 943, 375 at 833).
    set scan_budget [expr {round(0.45 * $ring_grade_period)}]
    set_input_delay {*}$ring_outside -max $scan_budget [get_ports scan_in*]
    set_input_delay {*}$ring_outside -min 0 [get_ports scan_in*]
    set_output_delay {*}$ring_outside -max $scan_budget [get_ports scan_out*]
    set_output_delay {*}$ring_outside -min 0 [get_ports scan_out*]
}

# RESETS
# The reset pins assert asynchronously into every domain's synchronizer, and in test modes they reach
# the registers through the bypass. The pins change only while the clocks are held or slow.
set reset_pins [get_ports {ring_rst_n fab_rst_n trst_n}]
if {$block_mode eq "shift"} {
    # The tester holds TRST asserted through scan, so that the TAP, which has no scan chain, stays in
    # Test-Logic-Reset and its crossings stay in reset.
    set_case_analysis 0 [get_ports trst_n]
    # It drives the other reset pins in step with the shift clock, as it does scan_en, and the bypass
    # takes them to every register of their domains.
    set_input_delay {*}$ring_outside -max 4500 [get_ports {ring_rst_n fab_rst_n}]
    set_input_delay {*}$ring_outside -min 0 [get_ports {ring_rst_n fab_rst_n}]
} elseif {$block_mode eq "capture"} {
    # The tester holds the reset pins released from the last shift to the next, so the at-speed capture
    # cycles see them constant.
    set_case_analysis 1 $reset_pins
} else {
    # Asynchronous reset pins are bounded by one ring_clk period, the fastest clock that they reach.
    set_max_delay $ring_grade_period -ignore_clock_latency -from $reset_pins
    # The fabric reset drops ahb_hreadyout without a clock, and the master reads it at its next fab_clk
    # edge, so that path has one fabric period with the output budget in it.
    set_max_delay 2500 -ignore_clock_latency -from [get_ports fab_rst_n] -to [get_ports ahb_hreadyout]
    # Asynchronous reset pins have no hold check.
    set_false_path -hold -from $reset_pins
}

# CROSSINGS
# Configuration and status cross between fab_clk and ring_clk by toggle handshakes with qualified data,
# and MBIST start and results between tck and ring_clk by two-flop synchronizers. Each crossing is
# bounded by one ring_clk period, so that qualified data settles before its synchronized toggle, and
# has no hold check, as the clocks are asynchronous. In shift the fabric pair is synchronous.
if {$block_mode ne "shift"} {
    # Configuration requests and their data, fab_clk to ring_clk.
    set_max_delay $ring_grade_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks ring_clk]
    # The same crossing has no hold check between asynchronous clocks.
    set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks ring_clk]
    # Acknowledges, counters and status, ring_clk to fab_clk.
    set_max_delay $ring_grade_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks fab_clk]
    # The same crossing has no hold check between asynchronous clocks.
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks fab_clk]
}
# MBIST start and the ring reset into the TAP side, tck to ring_clk.
set_max_delay $ring_grade_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks ring_clk]
# The same crossing has no hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks tck] -to [get_clocks ring_clk]
# MBIST status and its handshake, ring_clk to tck.
set_max_delay $ring_grade_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks tck]
# The same crossing has no hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks tck]

# TILE CONSTANT OUTPUTS
# A tile drives bits 255 and 248 of its delivered and spilled records as 0, so its timing view has no arc
# to those pins. Case analysis carries the constant to the block ports and the staging registers that
# they feed, which would otherwise be unconstrained endpoints.
# The constant bits of the tiles' records, as above.
set_case_analysis 0 [get_pins {u_tile*/eng_out_tdata[255] u_tile*/eng_out_tdata[248] u_tile*/spill_data[255] u_tile*/spill_data[248]}]
