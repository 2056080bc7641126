# LOADS AND DERATES
set_load 5 [all_outputs]
set_load 10 [get_ports scan_out*]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival ring_clk]

# RING LINKS
set_input_delay {*}$outside -max 520 [get_ports {ring_in_slot* ring_in_token*}]
set_input_delay {*}$outside -min 20 [get_ports {ring_in_slot* ring_in_token*}]
set_output_delay {*}$outside -max 560 [get_ports {ring_out_slot* ring_out_token*}]
set_output_delay {*}$outside -min -20 [get_ports {ring_out_slot* ring_out_token*}]

# ENGINE
# The inputs hold 30 ps before the mean arrival, since the block times them from one of its own
# registers, whose branch of the tree differs from the tile's and gets the derates apart.
set_input_delay {*}$outside -max 420 [get_ports {eng_in_tdata* eng_in_tvalid eng_out_tready}]
set_input_delay {*}$outside -min -30 [get_ports {eng_in_tdata* eng_in_tvalid eng_out_tready}]
set_output_delay {*}$outside -max 420 [get_ports {eng_in_tready eng_out_tdata* eng_out_tvalid}]
set_output_delay {*}$outside -min 0 [get_ports {eng_in_tready eng_out_tdata* eng_out_tvalid}]

# SPILL AND REFILL
set_input_delay {*}$outside -max 350 [get_ports {spill_credit refill_valid refill_data*}]
set_input_delay {*}$outside -min 20 [get_ports {spill_credit refill_valid refill_data*}]
set_output_delay {*}$outside -max 563 [get_ports {spill_valid spill_data* refill_req}]
set_output_delay {*}$outside -min -20 [get_ports {spill_valid spill_data* refill_req}]

# CONFIGURATION, STATUS AND STOP NUMBER
set_input_delay {*}$outside -max 450 [get_ports {cfg_age_limit* cfg_class2_fill* stop_id*}]
set_input_delay {*}$outside -min 20 [get_ports {cfg_age_limit* cfg_class2_fill* stop_id*}]
set_output_delay {*}$outside -max 563 [get_ports stat_*]
set_output_delay {*}$outside -min -20 [get_ports stat_*]

# RESETS
set_input_delay {*}$outside -max 350 [get_ports {ring_rst ring_rst_early}]
set_input_delay {*}$outside -min 20 [get_ports {ring_rst ring_rst_early}]

# SCAN
if {$tile_mode eq "shift"} {
    set_input_delay {*}$outside -max 4800 [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
    set_input_delay {*}$outside -max 5200 [get_ports scan_in*]
    set_input_delay {*}$outside -min 5000 [get_ports scan_in*]
    set_output_delay {*}$outside -max 4800 [get_ports scan_out*]
    set_output_delay {*}$outside -min 0 [get_ports scan_out*]
} else {
    # The top's lockup latch opens on the falling edge. scan_out goes straight to a block port that the
    # tester reads only in the next shift, so the top's wire is all that follows it.
    set_input_delay {*}$outside -max 672 [get_ports scan_in*]
    set_input_delay {*}$outside -min 472 [get_ports scan_in*]
    set_output_delay {*}$outside -max 200 [get_ports scan_out*]
    set_output_delay {*}$outside -min 0 [get_ports scan_out*]
}
