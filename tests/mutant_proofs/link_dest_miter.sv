// Original and mutated tile side by side, where the mutated tile may see any destination in an empty
// slot, with every output compared but the destination of an empty slot leaving on the ring.
module link_dest_miter (
  input  logic         clock,
  input  logic         pin_reset,
  input  logic         mbist_hold,
  input  logic [2:0]   stop_id,
  input  logic [255:0] ring_in_slot,
  input  logic [2:0]   gate_empty_dest,    // destination field of an empty slot at the mutated tile
  input  logic [15:0]  ring_in_token,
  input  logic [255:0] eng_in_tdata,
  input  logic         eng_in_tvalid,
  input  logic         eng_out_tready,
  input  logic         spill_credit,
  input  logic         refill_valid,
  input  logic [255:0] refill_data,
  input  logic [7:0]   cfg_age_limit,
  input  logic [7:0]   cfg_class2_fill,
  input  logic [3:0]   scan_in
);

  wire       ring_rst;
  wire       ring_rst_early;
  wire       eng_rst_early;
  wire [2:0] spills_unanswered;
  wire [2:0] requests_unanswered;
  wire       reset_taken;
  wire [255:0] gate_ring_in_slot;

  wire [255:0] gold_ring_out_slot;
  wire [15:0]  gold_ring_out_token;
  wire [255:0] gold_eng_out_tdata;
  wire [255:0] gold_spill_data;
  wire         gold_spill_valid;
  wire         gold_refill_req;
  wire [22:0]  gold_flags;

  wire [255:0] gate_ring_out_slot;
  wire [15:0]  gate_ring_out_token;
  wire [255:0] gate_eng_out_tdata;
  wire [255:0] gate_spill_data;
  wire         gate_spill_valid;
  wire         gate_refill_req;
  wire [22:0]  gate_flags;

  tile_environment u_environment (
    .clock          (clock),
    .pin_reset      (pin_reset),
    .mbist_hold     (mbist_hold),
    .ring_rst       (ring_rst),
    .ring_rst_early (ring_rst_early),
    .eng_rst_early  (eng_rst_early),
    .spill_valid    (gold_spill_valid),
    .spill_credit   (spill_credit),
    .refill_req     (gold_refill_req),
    .refill_valid        (refill_valid),
    .spills_unanswered   (spills_unanswered),
    .requests_unanswered (requests_unanswered),
    .reset_taken         (reset_taken)
  );

  // TILES
  // Scan is held off, since the chains are stitched after synthesis.
  gold_tile u_gold (
    .ring_clk        (clock),
    .ring_rst        (ring_rst),
    .ring_rst_early  (ring_rst_early),
    .eng_rst_early   (eng_rst_early),
    .stop_id         (stop_id),
    .ring_in_slot    (ring_in_slot),
    .ring_in_token   (ring_in_token),
    .ring_out_slot   (gold_ring_out_slot),
    .ring_out_token  (gold_ring_out_token),
    .eng_in_tdata    (eng_in_tdata),
    .eng_in_tvalid   (eng_in_tvalid),
    .eng_in_tready   (gold_flags[0]),
    .eng_out_tdata   (gold_eng_out_tdata),
    .eng_out_tvalid  (gold_flags[1]),
    .eng_out_tready  (eng_out_tready),
    .spill_valid     (gold_spill_valid),
    .spill_data      (gold_spill_data),
    .spill_credit    (spill_credit),
    .refill_req      (gold_refill_req),
    .refill_valid    (refill_valid),
    .refill_data     (refill_data),
    .cfg_age_limit   (cfg_age_limit),
    .cfg_class2_fill (cfg_class2_fill),
    .stat_delivered  (gold_flags[2]),
    .stat_spilled    (gold_flags[3]),
    .stat_refilled   (gold_flags[4]),
    .stat_fill       (gold_flags[12:5]),
    .stat_class      (gold_flags[14:13]),
    .stat_starving   (gold_flags[15]),
    .stat_draining   (gold_flags[16]),
    .scan_in         (scan_in),
    .scan_out        (gold_flags[20:17]),
    .scan_en         (1'b0),
    .test_mode       (1'b0)
  );

  // The previous stop may have passed on an empty slot whose destination differs between the two rings.
  assign gate_ring_in_slot[255] = ring_in_slot[255];
  assign gate_ring_in_slot[254:252] = ring_in_slot[255] ? ring_in_slot[254:252] : gate_empty_dest;
  assign gate_ring_in_slot[251:0] = ring_in_slot[251:0];

  gate_tile u_gate (
    .ring_clk        (clock),
    .ring_rst        (ring_rst),
    .ring_rst_early  (ring_rst_early),
    .eng_rst_early   (eng_rst_early),
    .stop_id         (stop_id),
    .ring_in_slot    (gate_ring_in_slot),
    .ring_in_token   (ring_in_token),
    .ring_out_slot   (gate_ring_out_slot),
    .ring_out_token  (gate_ring_out_token),
    .eng_in_tdata    (eng_in_tdata),
    .eng_in_tvalid   (eng_in_tvalid),
    .eng_in_tready   (gate_flags[0]),
    .eng_out_tdata   (gate_eng_out_tdata),
    .eng_out_tvalid  (gate_flags[1]),
    .eng_out_tready  (eng_out_tready),
    .spill_valid     (gate_spill_valid),
    .spill_data      (gate_spill_data),
    .spill_credit    (spill_credit),
    .refill_req      (gate_refill_req),
    .refill_valid    (refill_valid),
    .refill_data     (refill_data),
    .cfg_age_limit   (cfg_age_limit),
    .cfg_class2_fill (cfg_class2_fill),
    .stat_delivered  (gate_flags[2]),
    .stat_spilled    (gate_flags[3]),
    .stat_refilled   (gate_flags[4]),
    .stat_fill       (gate_flags[12:5]),
    .stat_class      (gate_flags[14:13]),
    .stat_starving   (gate_flags[15]),
    .stat_draining   (gate_flags[16]),
    .scan_in         (scan_in),
    .scan_out        (gate_flags[20:17]),
    .scan_en         (1'b0),
    .test_mode       (1'b0)
  );

  assign gold_flags[21] = gold_spill_valid;
  assign gold_flags[22] = gold_refill_req;
  assign gate_flags[21] = gate_spill_valid;
  assign gate_flags[22] = gate_refill_req;

  // OUTPUTS
  always @* begin
    assert (gold_ring_out_slot[255] == gate_ring_out_slot[255]);
    assert (!gold_ring_out_slot[255] || gold_ring_out_slot[254:252] == gate_ring_out_slot[254:252]);
    assert (gold_ring_out_slot[251:0] == gate_ring_out_slot[251:0]);
    assert (gold_ring_out_token == gate_ring_out_token);
    assert (gold_eng_out_tdata == gate_eng_out_tdata);
    assert (gold_spill_data == gate_spill_data);
    assert (gold_flags == gate_flags);
  end

endmodule
