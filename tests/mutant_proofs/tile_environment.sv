// Reset distribution and south-port behaviour of the block around one tile, for the mutant proofs.
module tile_environment (
  input  logic clock,
  input  logic pin_reset,        // ring_rst_n low, free after the first 32 cycles
  input  logic mbist_hold,       // free
  output logic ring_rst,
  output logic ring_rst_early,
  output logic eng_rst_early,
  input  logic spill_valid,
  input  logic spill_credit,
  input  logic refill_req,
  input  logic refill_valid,
  output logic [2:0] spills_unanswered,
  output logic [2:0] requests_unanswered,
  output logic       reset_taken         // the tile has seen a reset edge since power-up
);

  // POWER-UP RESET
  // The pin is held for its minimum length of 32 cycles from the first cycle.
  reg [5:0] start_count = 6'd0;
  wire      pin_low;

  always @(posedge clock)
    if (start_count != 6'd32)
      start_count <= start_count + 6'd1;

  assign pin_low = (start_count != 6'd32) | pin_reset;

  // RESET CHAIN
  // As in the block, the pin sets the distribution stages without a clock, which is modelled by letting
  // it act in the cycle in which it is low.
  reg  sync_meta = 1'b0;
  reg  sync_out = 1'b0;
  reg  hold_q = 1'b1;
  reg  early_q = 1'b1;
  reg  final_q = 1'b1;
  reg  eng_hold_q = 1'b1;
  reg  eng_early_q = 1'b1;
  wire reset_n;

  assign reset_n = sync_out & ~pin_low;

  always @(posedge clock) begin
    sync_meta <= ~pin_low;
    sync_out <= sync_meta & ~pin_low;
    hold_q <= ~reset_n | mbist_hold;
    early_q <= hold_q | pin_low;
    final_q <= early_q | pin_low;
    eng_hold_q <= ~reset_n;
    eng_early_q <= eng_hold_q | pin_low;
  end

  initial reset_taken = 1'b0;

  always @(posedge clock)
    reset_taken <= reset_taken | ring_rst;

  assign ring_rst_early = early_q | pin_low;
  assign ring_rst = final_q | pin_low;
  assign eng_rst_early = eng_early_q | pin_low;

  // SOUTH PORT
  // A credit answers a spill sent in an earlier cycle, and a refill a request made in an earlier cycle.
  // The bank controller leaves reset with the tile, so both counts start again from 0.
  initial begin
    spills_unanswered = 3'd0;
    requests_unanswered = 3'd0;
  end

  always @(posedge clock)
    if (ring_rst) begin
      spills_unanswered <= 3'd0;
      requests_unanswered <= 3'd0;
    end else begin
      spills_unanswered <= spills_unanswered + spill_valid - spill_credit;
      requests_unanswered <= requests_unanswered + refill_req - refill_valid;
    end

  always @* begin
    assume (!spill_credit || spills_unanswered != 3'd0);
    assume (!refill_valid || requests_unanswered != 3'd0);
  end

endmodule
