# FLOORPLAN
set placement_site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tile_channel 10.0           ;# between tiles, and between a tile row and the spine
set turn_channel 12.0           ;# outside each end column, for the ring turns and their repeaters
set spine_height 100.0
set edge_margin 4.16            ;# tile row to the north or south block edge: the tile's halo and 8 rows
set centre_width 30.0           ;# TAP, register block and MBIST sequencer
set macro_halo 2.0
set sram_macro fakeram_256x128
# A bank's macros by wrapper and side: the west one mirrored, so that both pin edges face the bank logic
# between them.
set bank_macros {u_sram_lo west u_sram_hi east}

# PINS
set pin_layers(west) {M4 M6}
set pin_layers(east) {M4 M6}
set pin_layers(north) {M3 M5}
set pin_layers(south) {M3 M5}
set frozen_pins flow/monkfish_ring_pins.tcl   ;# west and east pins as Release 1.0's abstract has them
set pins(west) {ahb_* tap_* fab_clk tck ring_rst_n fab_rst_n trst_n scan_en test_mode}
set pin_spine_keepout 4.0       ;# west and east pins stay this far inside the spine's height

# POWER GRID
set grid_rail_layers {M1 M2}
set grid_strap(M5) {width 0.12 spacing 0.072 pitch 2.16 offset 1.50}
set grid_strap(M6) {width 0.288 spacing 0.096 pitch 4.32 offset 1.504}
set grid_strap(M7) {width 0.544 pitch 5.0}
set grid_mesh_pitch 10.0        ;# each rail's M8 and M9 straps
set grid_mesh_width 2.0         ;# the widest that M8 and M9 allow
set grid_pin_layer M9
set bump_pitch 50.0
set bump_pad 16.0
set grid_ir_budget_pct 1.8
set tile_grid_halo 2.0          ;# um between a tile and the ends of the block's M5 and M6 straps
set sram_grid_halo {2.0 2.0 2.0 1.9}   ;# um west, south, east and north of a macro to the block's straps
set sram_strap_offset 0.70      ;# um from a macro's west edge to its first M5 strap

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M4-M7

# SCAN
set scan_chains 32
set tile_chains 4
set lockup_cell DLLx1_ASAP7_75t_R
set scan_band 2.7               ;# rows of flops that one chain sweeps at a time

# PLACEMENT
set centre_units {u_tap u_registers u_mbist}
set placement_density 0.60
set placement_max_utilization 0.75

# PORT BUFFERS
set port_buffer BUFx2_ASAP7_75t_R
set port_slew_margin 30        ;# percent of the slew limit kept in hand behind the port buffers
set port_buffer_fast BUFx2_ASAP7_75t_L
set port_buffer_wide BUFx8_ASAP7_75t_R   ;# for an input that reaches several tiles
set port_buffer_fast_slack 60  ;# ps of setup at SS after the tree, under which an engine input takes it

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 40           ;# ps, for the tree, the rest of the 100 ps for routing and corners
set clock_max_slew 50           ;# ps at the register pins, under the TT limit of 60
set sram_clock_lead 35          ;# ps at SS ahead of the mean flop, so that every ring_clk sink fits the skew limit
set sram_clock_reach 80.0       ;# um from a macro's clock pin to the tree net that it joins
set fabric_delay_buffer BUFx2_ASAP7_75t_R
set tile_clock_aim 3.0          ;# ps, tile flops after the block's own mean flop, at SS and FF
set tile_clock_limit 10.0       ;# ps, the most that a tile's flops may lie off the block's own
# The stages stop only beyond tile_clock_stop. On the 1.2 GHz layout the tiles' flops lie 16 to 24 ps
# further after the block's own at FF than at SS off the tree, and three attempts left two tiles 11.5
# and 11.0 ps late at FF on the extracted wires.
set tile_clock_stop 15.0        ;# ps
set tile_clock_reach {120.0 160.0} ;# um from a tile's clock pin to the tree net that feeds its driver, and the far reach
set tile_clock_drivers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
    BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set tile_clock_delays {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}

# TIMING REPAIR
set setup_margin 10
set hold_margin 10

# THRESHOLDS
# SLVT goes to the cells of paths under slvt_target, up to the share below the specification's 32%.
set slvt_target 15                       ;# ps at SS
set slvt_limit_pct 25

# RECOVERY
set recover_setup_margin 32    ;# ps of setup at SS on extracted wires that sizing down must leave, 2 below the worst path

# ROUTING
set eco_slew_margin 20         ;# percent of the slew limit kept in hand by the routed repair
# The ECO stage pads the hold ends under eco_hold_margin: the hold goal of 12.1 ps, the 2.9 ps by which
# sign-off read a scan input below a session of the router at FF on the 1.4 layout, and 1 ps to spare.
set eco_hold_margin 16.0        ;# ps
set routing_adjustment 0.25     ;# share of each signal layer's tracks that global routing keeps back
set tile_pin_strip 1.0          ;# um of M7 blocked inside a tile's west and east edges
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_SL}

# SPARE CELLS
set spare_pitch 20.0                     ;# um, side of the square that one cluster serves
set spare_reach 26.0                     ;# um, from a control register to the nearest spare of each kind
set spare_cluster_width 2.7
set spare_flavour R
set spare_gates {INVx2 2 BUFx2 1 NAND2x1 2 NOR2x1 2 AND2x2 1 OR2x2 1 AO21x1 1 AO22x1 1 XOR2x1 1}
set spare_flops {SDFHx1 2}
set spare_reset_flops {DFFASRHQNx1 1}
set spare_data {{^u_bank\d\.g_stop} {^u_bank\d\.refill_data}}  ;# staging entries and read data
