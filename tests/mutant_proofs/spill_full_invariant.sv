// The original tile alone, checked never to take a spill while its fill is at 128.
module spill_full_invariant (
  input  logic         clock,
  input  logic         pin_reset,
  input  logic         mbist_hold,
  input  logic [2:0]   stop_id,
  input  logic [255:0] ring_in_slot,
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

  wire ring_rst;
  wire ring_rst_early;
  wire eng_rst_early;
  wire spill_valid;
  wire refill_req;
  wire       consume_spill;
  wire       decision_spill;
  wire       spill_allowed;
  wire       refill_register_valid;
  wire [7:0] fill;
  wire       fill_full;
  wire [1:0] credits;
  wire [7:0] refillable;
  wire [1:0] in_flight;
  wire [2:0] spills_unanswered;
  wire [2:0] requests_unanswered;
  wire       reset_taken;

  tile_environment u_environment (
    .clock          (clock),
    .pin_reset      (pin_reset),
    .mbist_hold     (mbist_hold),
    .ring_rst       (ring_rst),
    .ring_rst_early (ring_rst_early),
    .eng_rst_early  (eng_rst_early),
    .spill_valid    (spill_valid),
    .spill_credit   (spill_credit),
    .refill_req     (refill_req),
    .refill_valid        (refill_valid),
    .spills_unanswered   (spills_unanswered),
    .requests_unanswered (requests_unanswered),
    .reset_taken         (reset_taken)
  );

  gold_tile u_gold (
    .ring_clk                  (clock),
    .ring_rst                  (ring_rst),
    .ring_rst_early            (ring_rst_early),
    .eng_rst_early             (eng_rst_early),
    .stop_id                   (stop_id),
    .ring_in_slot              (ring_in_slot),
    .ring_in_token             (ring_in_token),
    .ring_out_slot             (),
    .ring_out_token            (),
    .eng_in_tdata              (eng_in_tdata),
    .eng_in_tvalid             (eng_in_tvalid),
    .eng_in_tready             (),
    .eng_out_tdata             (),
    .eng_out_tvalid            (),
    .eng_out_tready            (eng_out_tready),
    .spill_valid               (spill_valid),
    .spill_data                (),
    .spill_credit              (spill_credit),
    .refill_req                (refill_req),
    .refill_valid              (refill_valid),
    .refill_data               (refill_data),
    .cfg_age_limit             (cfg_age_limit),
    .cfg_class2_fill           (cfg_class2_fill),
    .stat_delivered            (),
    .stat_spilled              (),
    .stat_refilled             (),
    .stat_fill                 (),
    .stat_class                (),
    .stat_starving             (),
    .stat_draining             (),
    .scan_in                   (scan_in),
    .scan_out                  (),
    .scan_en                   (1'b0),
    .test_mode                 (1'b0),
    .consume_spill             (consume_spill),
    .decision_spill            (decision_spill),
    .spill_allowed             (spill_allowed),
    .refill_register_valid     (refill_register_valid),
    .\u_spill_port.fill        (fill),
    .\u_spill_port.fill_full   (fill_full),
    .\u_spill_port.credits     (credits),
    .\u_spill_port.refillable  (refillable),
    .\u_spill_port.in_flight   (in_flight)
  );

  // RECORD ACCOUNTING
  // A spilled record is counted from its decision, through its staging credit, as refillable and in
  // flight, until it leaves the refill register. These counts make the claim inductive.
  wire [8:0] unanswered;
  wire [8:0] flight;
  wire       accounting;

  assign unanswered = 9'(spills_unanswered) + 9'(decision_spill) + 9'(spill_valid);
  assign flight = 9'(refill_req) + 9'(requests_unanswered) + 9'(refill_register_valid);

  assign accounting = credits <= 2'd2 &&
                      9'(2'd2 - credits) == unanswered &&
                      9'(in_flight) == flight &&
                      in_flight <= 2'd2 &&
                      fill <= 8'd128 &&
                      9'(fill) == unanswered + 9'(refillable) + flight &&
                      spill_allowed == (credits != 2'd0 && fill < 8'd128);

  // CLAIM
  always @*
    if (reset_taken)
      assert (accounting && !(consume_spill && fill_full));

endmodule
