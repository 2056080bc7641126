# FLOORPLAN
set floorplan_utilization 0.58
set floorplan_aspect 1.5                 ;# height over width
set floorplan_margin 1.08                ;# die edge to core, 20 sites and 4 rows
set placement_site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
# Bits go in order from the south-west corner, alternating between the two layers of an edge.
set pin_layers(west) {M4 M6}
set pin_layers(east) {M4 M6}
set pin_layers(north) {M3 M5}
set pin_layers(south) {M3 M5}
set pin_corner_keepout 2.0               ;# no pin this close to a corner, for the top's turns
set pin_length 0.4
set pin_width(M3) 0.018                 ;# minimum widths, one track each
set pin_width(M4) 0.024
set pin_width(M5) 0.024
set pin_width(M6) 0.032
set pins(west) {ring_in_slot ring_in_token}
set pins(east) {ring_out_slot ring_out_token}
set pins(north) {eng_in_tdata eng_in_tvalid eng_in_tready eng_out_tdata eng_out_tvalid eng_out_tready}
set pins(south_west) {spill_valid spill_data spill_credit cfg_age_limit cfg_class2_fill stop_id ring_rst ring_rst_early eng_rst_early}
set pins(south_centre) ring_clk
set pins(south_east) {scan_en test_mode scan_in scan_out stat_delivered stat_spilled stat_refilled stat_fill stat_class stat_starving stat_draining refill_req refill_valid refill_data}

# POWER GRID
set grid_rail_layers {M1 M2}
set grid_strap(M5) {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set grid_strap(M6) {width 0.16 spacing 0.096 pitch 5.4 offset 0.513}
set grid_pin_layer M6

# ROUTING LAYERS
set signal_layers M2-M6
set clock_layers M4-M6
set lowest_layer M1
set highest_layer M6

# SCAN
set scan_chains 4
set scan_balance_pct 2.0
set scan_band 2.7                        ;# height that a chain sweeps at a time, ten rows

# PLACEMENT
set placement_density 0.70
set placement_max_utilization 0.75

# PORT BUFFERS
set port_buffer BUFx2_ASAP7_75t_R

# CLOCK TREE
# No BUFx12f: the tree builder also takes the root cell for the head of each gated branch, and its
# BUFx12f copies drew 1.0 of the 1.6 mW of the clock buffers in sign-off's workload.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_root_buffer BUFx8_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 40                    ;# ps, half the tile's limit, the rest for routing and corners
set clock_max_slew 50                    ;# ps at the register pins, under the TT limit of 60

# TIMING REPAIR
set hold_margin 10                       ;# ps, for what flat timing across the block finds worse
set setup_margin 10

# THRESHOLDS
# SLVT goes to the cells of paths under slvt_target, up to the share below the specification's 32%.
set slvt_target 15                       ;# ps at SS
set slvt_limit_pct 25

# ROUTING
set routing_adjustment 0.25              ;# share of each layer's tracks that global routing keeps back
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_SL}

# SPARE CELLS
set spare_pitch 12.0                     ;# um, side of the square that one cluster serves
set spare_reach 14.0                     ;# um, from a control register to the nearest spare of each kind
set spare_cluster_width 2.7
set spare_flavour R
set spare_gates {INVx2 2 BUFx2 1 NAND2x1 2 NOR2x1 2 AND2x2 1 OR2x2 1 AO21x1 1 AO22x1 1 XOR2x1 1}
set spare_flops {SDFHx1 2}
set spare_reset_flops {}
set spare_data {{\.g_gate\\?\[\d+\\?\]\.bits} {^u_link\.\w+_entry}}  ;# data lanes; the database escapes brackets
