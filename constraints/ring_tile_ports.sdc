# LOADS AND DERATES
set_load 5 [all_outputs]
set_load 10 [get_ports scan_out*]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival ring_clk]

# BUDGETS BY GRADE
# The maximum input and output delays of each interface, in ps, split in the constraints note: at 943 ps
# from the plan's estimates, at 833 ps from the top's delays measured on the routed block of Release 1.3.
if {$ring_grade_period == 943} {
    set budget [dict create ring_in 520 ring_out 560 eng_in 420 eng_out 420 spine_in 350 spine_out 563 \
        cfg_in 450 stat_out 563 rst_in 350]
} elseif {$ring_grade_period == 833} {
    set budget [dict create ring_in 590 ring_out 613 eng_in 430 eng_out 420 spine_in 400 spine_out 500 \
        cfg_in 500 stat_out 455 rst_in 240]
} else {
    error "ring_tile_ports.sdc: no port budgets for a ring period of $ring_grade_period ps"
}
# The top's lockup latch opens on the falling edge.
set scan_fall [expr {round($ring_grade_period / 2.0)}]

# RING LINKS
# The driving tile guarantees 10 ps from its registers' mean clock to the pin, and the receiving tile
# holds from 10 ps after it. The driver's link-out flops sit on a short branch of its tree, and with 20
# ps its ring_out pins kept 6.9 ps of hold at FF with no setup room left for pads at 833 ps.
set_input_delay {*}$outside -max [dict get $budget ring_in] [get_ports {ring_in_slot* ring_in_token*}]
set_input_delay {*}$outside -min 10 [get_ports {ring_in_slot* ring_in_token*}]
set_output_delay {*}$outside -max [dict get $budget ring_out] [get_ports {ring_out_slot* ring_out_token*}]
set_output_delay {*}$outside -min -10 [get_ports {ring_out_slot* ring_out_token*}]

# ENGINE
# The inputs hold 30 ps before the mean arrival, since the block times them from one of its own
# registers, whose branch of the tree differs from the tile's and gets the derates apart.
set_input_delay {*}$outside -max [dict get $budget eng_in] [get_ports {eng_in_tdata* eng_in_tvalid eng_out_tready}]
set_input_delay {*}$outside -min -30 [get_ports {eng_in_tdata* eng_in_tvalid eng_out_tready}]
set_output_delay {*}$outside -max [dict get $budget eng_out] [get_ports {eng_in_tready eng_out_tdata* eng_out_tvalid}]
set_output_delay {*}$outside -min 0 [get_ports {eng_in_tready eng_out_tdata* eng_out_tvalid}]

# SPILL AND REFILL
set_input_delay {*}$outside -max [dict get $budget spine_in] [get_ports {spill_credit refill_valid refill_data*}]
set_input_delay {*}$outside -min 20 [get_ports {spill_credit refill_valid refill_data*}]
set_output_delay {*}$outside -max [dict get $budget spine_out] [get_ports {spill_valid spill_data* refill_req}]
set_output_delay {*}$outside -min -20 [get_ports {spill_valid spill_data* refill_req}]

# CONFIGURATION, STATUS AND STOP NUMBER
set_input_delay {*}$outside -max [dict get $budget cfg_in] [get_ports {cfg_age_limit* cfg_class2_fill* stop_id*}]
set_input_delay {*}$outside -min 20 [get_ports {cfg_age_limit* cfg_class2_fill* stop_id*}]
set_output_delay {*}$outside -max [dict get $budget stat_out] [get_ports stat_*]
set_output_delay {*}$outside -min -20 [get_ports stat_*]

# RESETS
set_input_delay {*}$outside -max [dict get $budget rst_in] [get_ports {ring_rst ring_rst_early eng_rst_early}]
set_input_delay {*}$outside -min 20 [get_ports {ring_rst ring_rst_early eng_rst_early}]

# SCAN
if {$tile_mode eq "shift"} {
    set_input_delay {*}$outside -max 4800 [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
    set_input_delay {*}$outside -max 5200 [get_ports scan_in*]
    set_input_delay {*}$outside -min 5000 [get_ports scan_in*]
    set_output_delay {*}$outside -max 4800 [get_ports scan_out*]
    set_output_delay {*}$outside -min 0 [get_ports scan_out*]
} else {
    # The top's lockup latch opens on the falling edge (472 ps at 943, 417 at 833). scan_out goes
    # straight to a block port that the tester reads only in the next shift, so the top's wire is all
    # that follows it.
    set_input_delay {*}$outside -max [expr {$scan_fall + 200}] [get_ports scan_in*]
    set_input_delay {*}$outside -min $scan_fall [get_ports scan_in*]
    set_output_delay {*}$outside -max 200 [get_ports scan_out*]
    set_output_delay {*}$outside -min 0 [get_ports scan_out*]
}
