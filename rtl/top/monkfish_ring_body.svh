// Body of the record ring, shared by monkfish_ring and monkfish_ring_wide, whose parameter WIDE_BANKS
// chooses the banks' memory organisation.

  // RESET SYNCHRONIZERS
  // Each crossing is reset from both of its domains' pins, so that neither
  // half leaves reset holding a toggle that the other half has cleared. The
  // register block takes the fabric pin from its own reset, and the ring
  // pin alone from u_fab_ring_reset_sync.
  logic ring_reset_n;
  logic ring_fab_reset_n;
  logic ring_tap_reset_n;
  logic fab_reset_n;
  logic fab_ring_reset_n;
  logic tck_ring_reset_n;

  reset_synchronizer u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_reset_n)
  );

  reset_synchronizer u_ring_fab_reset_sync (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n && fab_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_fab_reset_n)
  );

  reset_synchronizer u_ring_tap_reset_sync (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n && trst_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_tap_reset_n)
  );

  reset_synchronizer u_fab_reset_sync (
    .clk         (fab_clk),
    .reset_in_n  (fab_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (fab_reset_n)
  );

  reset_synchronizer u_fab_ring_reset_sync (
    .clk         (fab_clk),
    .reset_in_n  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (fab_ring_reset_n)
  );

  reset_synchronizer u_tck_ring_reset_sync (
    .clk         (tck),
    .reset_in_n  (trst_n && ring_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (tck_ring_reset_n)
  );

  // RING RESET DISTRIBUTION
  // Every tile (0 to 7) and bank (8 to 11) gets the ring reset through the
  // same three stages, so the whole ring leaves reset on one cycle. The
  // MBIST hold enters at the first stage.
  // The stages belong to the reset synchronizer: the pin sets them without
  // a clock, so that no tile runs from its power-up state while the pin is
  // low, and they release one cycle apart behind the synchronizer. Their
  // set is released while their input still holds 1, so the release cannot
  // leave them in between.
  logic        ring_hold;
  logic        reset_hold_q;
  logic [11:0] reset_early_q;
  logic [11:0] reset_final_q;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      reset_hold_q  <= 1'b1;
      reset_early_q <= '1;
      reset_final_q <= '1;
    end else begin
      reset_hold_q  <= !ring_reset_n || ring_hold;
      reset_early_q <= {12{reset_hold_q}};
      reset_final_q <= reset_early_q;
    end
  end

  // The engine ports' reset leaves the MBIST hold out, so that a session keeps each record that a tile
  // has on offer at eng_out until the engine takes it. It runs beside the first two stages.
  logic       eng_reset_hold_q;
  logic [7:0] eng_reset_early_q;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      eng_reset_hold_q  <= 1'b1;
      eng_reset_early_q <= '1;
    end else begin
      eng_reset_hold_q  <= !ring_reset_n;
      eng_reset_early_q <= {8{eng_reset_hold_q}};
    end
  end

  // RING
  logic [7:0][255:0] ring_slot;
  logic [7:0][15:0]  ring_token;

  // SPILL PORTS
  logic [7:0]        spill_valid;
  logic [7:0][255:0] spill_data;
  logic [7:0]        spill_credit;
  logic [7:0]        refill_req;
  logic [7:0]        refill_valid;
  logic [3:0][255:0] refill_data;

  // CONFIGURATION AND STATUS
  logic [7:0]        cfg_age_limit;
  logic [7:0]        cfg_class2_fill;
  logic [7:0]        stat_delivered;
  logic [7:0]        stat_spilled;
  logic [7:0]        stat_refilled;
  logic [7:0][7:0]   stat_fill;
  logic [7:0][1:0]   stat_class;
  logic [7:0]        stat_starving;
  logic [7:0]        stat_draining;

  // Tile chains are joined to the block's chains by scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][3:0]   tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = 32'd0;

  // TILES
  ring_tile u_tile0 (
    .ring_in_slot    (ring_slot[7]),
    .ring_in_token   (ring_token[7]),
    .ring_out_slot   (ring_slot[0]),
    .ring_out_token  (ring_token[0]),
    .eng_in_tdata    (eng0_in_tdata),
    .eng_in_tvalid   (eng0_in_tvalid),
    .eng_in_tready   (eng0_in_tready),
    .eng_out_tdata   (eng0_out_tdata),
    .eng_out_tvalid  (eng0_out_tvalid),
    .eng_out_tready  (eng0_out_tready),
    .spill_valid     (spill_valid[0]),
    .spill_data      (spill_data[0]),
    .spill_credit    (spill_credit[0]),
    .refill_req      (refill_req[0]),
    .refill_valid    (refill_valid[0]),
    .refill_data     (refill_data[0]),
    .cfg_age_limit   (cfg_age_limit),
    .cfg_class2_fill (cfg_class2_fill),
    .stat_delivered  (stat_delivered[0]),
    .stat_spilled    (stat_spilled[0]),
    .stat_refilled   (stat_refilled[0]),
    .stat_fill       (stat_fill[0]),
    .stat_class      (stat_class[0]),
    .stat_starving   (stat_starving[0]),
    .stat_draining   (stat_draining[0]),
    .stop_id         (3'd0),
    .ring_clk        (ring_clk),
    .ring_rst        (reset_final_q[0]),
    .ring_rst_early  (reset_early_q[0]),
    .eng_rst_early   (eng_reset_early_q[0]),
    .scan_in         (scan_in[3:0]),
    .scan_out        (tile_scan_out[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  ring_tile u_tile1 (
    .ring_in_slot    (ring_slot[0]),
    .ring_in_token   (ring_token[0]),
    .ring_out_slot   (ring_slot[1]),
    .ring_out_token  (ring_token[1]),
    .eng_in_tdata    (eng1_in_tdata),
    .eng_in_tvalid   (eng1_in_tvalid),
    .eng_in_tready   (eng1_in_tready),
    .eng_out_tdata   (eng1_out_tdata),
    .eng_out_tvalid  (eng1_out_tvalid),
    .eng_out_tready  (eng1_out_tready),
    .spill_valid     (spill_valid[1]),
    .spill_data      (spill_data[1]),
    .spill_credit    (spill_credit[1]),
    .refill_req      (refill_req[1]),
    .refill_valid    (refill_valid[1]),
    .refill_data     (refill_data[1]),
    .cfg_age_limit   (cfg_age_limit),
    .cfg_class2_fill (cfg_class2_fill),
    .stat_delivered  (stat_delivered[1]),
    .stat_spilled    (stat_spilled[1]),
    .stat_refilled   (stat_refilled[1]),
    .stat_fill       (stat_fill[1]),
    .stat_class      (stat_class[1]),
    .stat_starving   (stat_starving[1]),
    .stat_draining   (stat_draining[1]),
    .stop_id         (3'd1),
    .ring_clk        (ring_clk),
    .ring_rst        (reset_final_q[1]),
    .ring_rst_early  (reset_early_q[1]),
    .eng_rst_early   (eng_reset_early_q[1]),
    .scan_in         (scan_in[7:4]),
    .scan_out        (tile_scan_out[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  ring_tile u_tile2 (
    .ring_in_slot    (ring_slot[1]),
    .ring_in_token   (ring_token[1]),
    .ring_out_slot   (ring_slot[2]),
    .ring_out_token  (ring_token[2]),
    .eng_in_tdata    (eng2_in_tdata),
    .eng_in_tvalid   (eng2_in_tvalid),
    .eng_in_tready   (eng2_in_tready),
    .eng_out_tdata   (eng2_out_tdata),
    .eng_out_tvalid  (eng2_out_tvalid),
    .eng_out_tready  (eng2_out_tready),
    .spill_valid     (spill_valid[2]),
    .spill_data      (spill_data[2]),
    .spill_credit    (spill_credit[2]),
    .refill_req      (refill_req[2]),
    .refill_valid    (refill_valid[2]),
    .refill_data     (refill_data[2]),
    .cfg_age_limit   (cfg_age_limit),
    .cfg_class2_fill (cfg_class2_fill),
    .stat_delivered  (stat_delivered[2]),
    .stat_spilled    (stat_spilled[2]),
    .stat_refilled   (stat_refilled[2]),
    .stat_fill       (stat_fill[2]),
    .stat_class      (stat_class[2]),
    .stat_starving   (stat_starving[2]),
    .stat_draining   (stat_draining[2]),
    .stop_id         (3'd2),
    .ring_clk        (ring_clk),
    .ring_rst        (reset_final_q[2]),
    .ring_rst_early  (reset_early_q[2]),
    .eng_rst_early   (eng_reset_early_q[2]),
    .scan_in         (scan_in[11:8]),
    .scan_out        (tile_scan_out[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  ring_tile u_tile3 (
    .ring_in_slot    (ring_slot[2]),
    .ring_in_token   (ring_token[2]),
    .ring_out_slot   (ring_slot[3]),
    .ring_out_token  (ring_token[3]),
    .eng_in_tdata    (eng3_in_tdata),
    .eng_in_tvalid   (eng3_in_tvalid),
    .eng_in_tready   (eng3_in_tready),
    .eng_out_tdata   (eng3_out_tdata),
    .eng_out_tvalid  (eng3_out_tvalid),
    .eng_out_tready  (eng3_out_tready),
    .spill_valid     (spill_valid[3]),
    .spill_data      (spill_data[3]),
    .spill_credit    (spill_credit[3]),
    .refill_req      (refill_req[3]),
    .refill_valid    (refill_valid[3]),
    .refill_data     (refill_data[3]),
    .cfg_age_limit   (cfg_age_limit),
    .cfg_class2_fill (cfg_class2_fill),
    .stat_delivered  (stat_delivered[3]),
    .stat_spilled    (stat_spilled[3]),
    .stat_refilled   (stat_refilled[3]),
    .stat_fill       (stat_fill[3]),
    .stat_class      (stat_class[3]),
    .stat_starving   (stat_starving[3]),
    .stat_draining   (stat_draining[3]),
    .stop_id         (3'd3),
    .ring_clk        (ring_clk),
    .ring_rst        (reset_final_q[3]),
    .ring_rst_early  (reset_early_q[3]),
    .eng_rst_early   (eng_reset_early_q[3]),
    .scan_in         (scan_in[15:12]),
    .scan_out        (tile_scan_out[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  ring_tile u_tile4 (
    .ring_in_slot    (ring_slot[3]),
    .ring_in_token   (ring_token[3]),
    .ring_out_slot   (ring_slot[4]),
    .ring_out_token  (ring_token[4]),
    .eng_in_tdata    (eng4_in_tdata),
    .eng_in_tvalid   (eng4_in_tvalid),
    .eng_in_tready   (eng4_in_tready),
    .eng_out_tdata   (eng4_out_tdata),
    .eng_out_tvalid  (eng4_out_tvalid),
    .eng_out_tready  (eng4_out_tready),
    .spill_valid     (spill_valid[4]),
    .spill_data      (spill_data[4]),
    .spill_credit    (spill_credit[4]),
    .refill_req      (refill_req[4]),
    .refill_valid    (refill_valid[4]),
    .refill_data     (refill_data[3]),
    .cfg_age_limit   (cfg_age_limit),
    .cfg_class2_fill (cfg_class2_fill),
    .stat_delivered  (stat_delivered[4]),
    .stat_spilled    (stat_spilled[4]),
    .stat_refilled   (stat_refilled[4]),
    .stat_fill       (stat_fill[4]),
    .stat_class      (stat_class[4]),
    .stat_starving   (stat_starving[4]),
    .stat_draining   (stat_draining[4]),
    .stop_id         (3'd4),
    .ring_clk        (ring_clk),
    .ring_rst        (reset_final_q[4]),
    .ring_rst_early  (reset_early_q[4]),
    .eng_rst_early   (eng_reset_early_q[4]),
    .scan_in         (scan_in[19:16]),
    .scan_out        (tile_scan_out[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  ring_tile u_tile5 (
    .ring_in_slot    (ring_slot[4]),
    .ring_in_token   (ring_token[4]),
    .ring_out_slot   (ring_slot[5]),
    .ring_out_token  (ring_token[5]),
    .eng_in_tdata    (eng5_in_tdata),
    .eng_in_tvalid   (eng5_in_tvalid),
    .eng_in_tready   (eng5_in_tready),
    .eng_out_tdata   (eng5_out_tdata),
    .eng_out_tvalid  (eng5_out_tvalid),
    .eng_out_tready  (eng5_out_tready),
    .spill_valid     (spill_valid[5]),
    .spill_data      (spill_data[5]),
    .spill_credit    (spill_credit[5]),
    .refill_req      (refill_req[5]),
    .refill_valid    (refill_valid[5]),
    .refill_data     (refill_data[2]),
    .cfg_age_limit   (cfg_age_limit),
    .cfg_class2_fill (cfg_class2_fill),
    .stat_delivered  (stat_delivered[5]),
    .stat_spilled    (stat_spilled[5]),
    .stat_refilled   (stat_refilled[5]),
    .stat_fill       (stat_fill[5]),
    .stat_class      (stat_class[5]),
    .stat_starving   (stat_starving[5]),
    .stat_draining   (stat_draining[5]),
    .stop_id         (3'd5),
    .ring_clk        (ring_clk),
    .ring_rst        (reset_final_q[5]),
    .ring_rst_early  (reset_early_q[5]),
    .eng_rst_early   (eng_reset_early_q[5]),
    .scan_in         (scan_in[23:20]),
    .scan_out        (tile_scan_out[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  ring_tile u_tile6 (
    .ring_in_slot    (ring_slot[5]),
    .ring_in_token   (ring_token[5]),
    .ring_out_slot   (ring_slot[6]),
    .ring_out_token  (ring_token[6]),
    .eng_in_tdata    (eng6_in_tdata),
    .eng_in_tvalid   (eng6_in_tvalid),
    .eng_in_tready   (eng6_in_tready),
    .eng_out_tdata   (eng6_out_tdata),
    .eng_out_tvalid  (eng6_out_tvalid),
    .eng_out_tready  (eng6_out_tready),
    .spill_valid     (spill_valid[6]),
    .spill_data      (spill_data[6]),
    .spill_credit    (spill_credit[6]),
    .refill_req      (refill_req[6]),
    .refill_valid    (refill_valid[6]),
    .refill_data     (refill_data[1]),
    .cfg_age_limit   (cfg_age_limit),
    .cfg_class2_fill (cfg_class2_fill),
    .stat_delivered  (stat_delivered[6]),
    .stat_spilled    (stat_spilled[6]),
    .stat_refilled   (stat_refilled[6]),
    .stat_fill       (stat_fill[6]),
    .stat_class      (stat_class[6]),
    .stat_starving   (stat_starving[6]),
    .stat_draining   (stat_draining[6]),
    .stop_id         (3'd6),
    .ring_clk        (ring_clk),
    .ring_rst        (reset_final_q[6]),
    .ring_rst_early  (reset_early_q[6]),
    .eng_rst_early   (eng_reset_early_q[6]),
    .scan_in         (scan_in[27:24]),
    .scan_out        (tile_scan_out[6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  ring_tile u_tile7 (
    .ring_in_slot    (ring_slot[6]),
    .ring_in_token   (ring_token[6]),
    .ring_out_slot   (ring_slot[7]),
    .ring_out_token  (ring_token[7]),
    .eng_in_tdata    (eng7_in_tdata),
    .eng_in_tvalid   (eng7_in_tvalid),
    .eng_in_tready   (eng7_in_tready),
    .eng_out_tdata   (eng7_out_tdata),
    .eng_out_tvalid  (eng7_out_tvalid),
    .eng_out_tready  (eng7_out_tready),
    .spill_valid     (spill_valid[7]),
    .spill_data      (spill_data[7]),
    .spill_credit    (spill_credit[7]),
    .refill_req      (refill_req[7]),
    .refill_valid    (refill_valid[7]),
    .refill_data     (refill_data[0]),
    .cfg_age_limit   (cfg_age_limit),
    .cfg_class2_fill (cfg_class2_fill),
    .stat_delivered  (stat_delivered[7]),
    .stat_spilled    (stat_spilled[7]),
    .stat_refilled   (stat_refilled[7]),
    .stat_fill       (stat_fill[7]),
    .stat_class      (stat_class[7]),
    .stat_starving   (stat_starving[7]),
    .stat_draining   (stat_draining[7]),
    .stop_id         (3'd7),
    .ring_clk        (ring_clk),
    .ring_rst        (reset_final_q[7]),
    .ring_rst_early  (reset_early_q[7]),
    .eng_rst_early   (eng_reset_early_q[7]),
    .scan_in         (scan_in[31:28]),
    .scan_out        (tile_scan_out[7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );


  // BANK CONTROLLERS
  // Bank b's macros report on mbist_fail[BANK_MACROS * b +: BANK_MACROS]: in the standard organisation
  // 2b for record bits 127:0 and 2b + 1 for bits 255:128, in the wide one b for the whole record.
  localparam int BANK_MACROS  = WIDE_BANKS ? 1 : 2;
  localparam int MACROS       = 4 * BANK_MACROS;
  localparam int STATUS_BITS  = 9 * MACROS + 2;

  logic       mbist_own;
  logic       mbist_chip_enable;
  logic       mbist_write_enable;
  logic [7:0] mbist_address;
  logic       mbist_data;
  logic [MACROS-1:0] mbist_fail;

  bank_controller #(.WIDE_BANKS(WIDE_BANKS)) u_bank0 (
    .clk                (ring_clk),
    .reset              (reset_final_q[8]),
    .scan_en            (scan_en),
    .spill_valid        ({spill_valid[7], spill_valid[0]}),
    .spill_data         ({spill_data[7], spill_data[0]}),
    .spill_credit       ({spill_credit[7], spill_credit[0]}),
    .refill_req         ({refill_req[7], refill_req[0]}),
    .refill_valid       ({refill_valid[7], refill_valid[0]}),
    .refill_data        (refill_data[0]),
    .mbist_own          (mbist_own),
    .mbist_chip_enable  (mbist_chip_enable),
    .mbist_write_enable (mbist_write_enable),
    .mbist_address      (mbist_address),
    .mbist_data         (mbist_data),
    .mbist_fail         (mbist_fail[BANK_MACROS * 0 +: BANK_MACROS])
  );

  bank_controller #(.WIDE_BANKS(WIDE_BANKS)) u_bank1 (
    .clk                (ring_clk),
    .reset              (reset_final_q[9]),
    .scan_en            (scan_en),
    .spill_valid        ({spill_valid[6], spill_valid[1]}),
    .spill_data         ({spill_data[6], spill_data[1]}),
    .spill_credit       ({spill_credit[6], spill_credit[1]}),
    .refill_req         ({refill_req[6], refill_req[1]}),
    .refill_valid       ({refill_valid[6], refill_valid[1]}),
    .refill_data        (refill_data[1]),
    .mbist_own          (mbist_own),
    .mbist_chip_enable  (mbist_chip_enable),
    .mbist_write_enable (mbist_write_enable),
    .mbist_address      (mbist_address),
    .mbist_data         (mbist_data),
    .mbist_fail         (mbist_fail[BANK_MACROS * 1 +: BANK_MACROS])
  );

  bank_controller #(.WIDE_BANKS(WIDE_BANKS)) u_bank2 (
    .clk                (ring_clk),
    .reset              (reset_final_q[10]),
    .scan_en            (scan_en),
    .spill_valid        ({spill_valid[5], spill_valid[2]}),
    .spill_data         ({spill_data[5], spill_data[2]}),
    .spill_credit       ({spill_credit[5], spill_credit[2]}),
    .refill_req         ({refill_req[5], refill_req[2]}),
    .refill_valid       ({refill_valid[5], refill_valid[2]}),
    .refill_data        (refill_data[2]),
    .mbist_own          (mbist_own),
    .mbist_chip_enable  (mbist_chip_enable),
    .mbist_write_enable (mbist_write_enable),
    .mbist_address      (mbist_address),
    .mbist_data         (mbist_data),
    .mbist_fail         (mbist_fail[BANK_MACROS * 2 +: BANK_MACROS])
  );

  bank_controller #(.WIDE_BANKS(WIDE_BANKS)) u_bank3 (
    .clk                (ring_clk),
    .reset              (reset_final_q[11]),
    .scan_en            (scan_en),
    .spill_valid        ({spill_valid[4], spill_valid[3]}),
    .spill_data         ({spill_data[4], spill_data[3]}),
    .spill_credit       ({spill_credit[4], spill_credit[3]}),
    .refill_req         ({refill_req[4], refill_req[3]}),
    .refill_valid       ({refill_valid[4], refill_valid[3]}),
    .refill_data        (refill_data[3]),
    .mbist_own          (mbist_own),
    .mbist_chip_enable  (mbist_chip_enable),
    .mbist_write_enable (mbist_write_enable),
    .mbist_address      (mbist_address),
    .mbist_data         (mbist_data),
    .mbist_fail         (mbist_fail[BANK_MACROS * 3 +: BANK_MACROS])
  );


  // MBIST
  logic        mbist_start_toggle;
  logic        mbist_status_request;
  logic        mbist_status_ack;
  logic [STATUS_BITS-1:0] mbist_status_snapshot;
  logic        mbist_busy;

  mbist_sequencer #(.MACROS(MACROS)) u_mbist (
    .clk                (ring_clk),
    .reset              (!ring_reset_n),
    .link_reset         (!ring_tap_reset_n),
    .start_toggle       (mbist_start_toggle),
    .status_request     (mbist_status_request),
    .status_ack         (mbist_status_ack),
    .status_snapshot    (mbist_status_snapshot),
    .ring_hold          (ring_hold),
    .busy               (mbist_busy),
    .mbist_own          (mbist_own),
    .mbist_chip_enable  (mbist_chip_enable),
    .mbist_write_enable (mbist_write_enable),
    .mbist_address      (mbist_address),
    .mbist_data         (mbist_data),
    .mbist_fail         (mbist_fail)
  );

  // TAP
  tap_controller #(.WIDE_BANKS(WIDE_BANKS), .STATUS_BITS(STATUS_BITS)) u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .link_reset_n    (tck_ring_reset_n),
    .tms             (tap_tms),
    .tdi             (tap_tdi),
    .tdo             (tap_tdo),
    .tdo_en          (tap_tdo_en),
    .start_toggle    (mbist_start_toggle),
    .status_request  (mbist_status_request),
    .status_ack      (mbist_status_ack),
    .status_snapshot (mbist_status_snapshot)
  );

  // REGISTER BLOCK
  logic        config_toggle;
  logic [17:0] config_payload;
  logic        config_ack;
  logic        read_toggle;
  logic [4:0]  read_address;
  logic        read_ack;
  logic [31:0] read_data;

  register_block #(.WIDE_BANKS(WIDE_BANKS)) u_registers (
    .clk            (fab_clk),
    .reset          (!fab_reset_n),
    .link_reset     (!fab_ring_reset_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .mbist_busy     (mbist_busy),
    .config_toggle  (config_toggle),
    .config_payload (config_payload),
    .config_ack     (config_ack),
    .read_toggle    (read_toggle),
    .read_address   (read_address),
    .read_ack       (read_ack),
    .read_data      (read_data)
  );

  ring_registers u_ring_registers (
    .clk             (ring_clk),
    .reset           (!ring_reset_n),
    .link_reset      (!ring_fab_reset_n),
    .config_toggle   (config_toggle),
    .config_payload  (config_payload),
    .config_ack      (config_ack),
    .read_toggle     (read_toggle),
    .read_address    (read_address),
    .read_ack        (read_ack),
    .read_data       (read_data),
    .cfg_age_limit   (cfg_age_limit),
    .cfg_class2_fill (cfg_class2_fill),
    .stat_delivered  (stat_delivered),
    .stat_spilled    (stat_spilled),
    .stat_refilled   (stat_refilled),
    .stat_fill       (stat_fill),
    .stat_class      (stat_class),
    .stat_starving   (stat_starving),
    .stat_draining   (stat_draining)
  );

