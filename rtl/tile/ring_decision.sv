// Consume, pass or insert choice for the slot at link-in, loaded into the decision-stage selects.
module ring_decision #(
  parameter int SLOT_DEPTH      = 6,
  parameter int INJECTION_DEPTH = 4,
  parameter int GROUPS          = 8,
  parameter int HOLD_OFF        = 7
) (
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic [2:0]                              stop,

  // LINK-IN SLOT
  input  logic                                    link_in_valid,
  input  logic [2:0]                              link_in_source,
  input  logic                                    link_in_reserve,
  input  logic                                    link_in_for_stop,
  input  logic                                    link_in_reserved,
  input  logic [7:0]                              link_in_admit_all,
  input  logic [7:0]                              link_in_admit_aged,

  // STOP STATE
  input  logic                                    fill_zero,
  input  logic                                    egress_room,
  input  logic                                    spill_allowed,

  // WAITING RECORDS
  input  logic [SLOT_DEPTH-1:0]                   slot_valid,
  input  logic [SLOT_DEPTH-1:0][7:0]              slot_dest_onehot,
  input  logic [SLOT_DEPTH-1:0]                   slot_aged,
  input  logic [SLOT_DEPTH-1:0][SLOT_DEPTH-1:0]   slot_older,       // [i][j]: entry i entered before entry j
  input  logic                                    head_valid,
  input  logic [7:0]                              head_dest_onehot,
  input  logic                                    head_aged,
  input  logic [INJECTION_DEPTH-1:0]              head_position,

  // STATE UPDATES
  output logic [SLOT_DEPTH-1:0]                   slot_insert,
  output logic                                    head_insert,
  output logic                                    consume_deliver,
  output logic                                    consume_spill,

  // DECISION STAGE
  output logic [GROUPS-1:0]                       select_pass,
  output logic [GROUPS-1:0][SLOT_DEPTH-1:0]       select_slot,
  output logic [GROUPS-1:0][INJECTION_DEPTH-1:0]  select_injection,
  output logic                                    decision_valid,
  output logic                                    decision_reserve,
  output logic [2:0]                              decision_source,
  output logic                                    decision_deliver,
  output logic                                    decision_spill,
  output logic                                    starving
);

  localparam int CANDIDATES = SLOT_DEPTH + 1;
  localparam int HEAD = SLOT_DEPTH;

  logic                  deliver_possible;
  logic                  consumed;
  logic                  marked_freed;
  logic                  ordinary_free;
  logic                  passing;
  logic [CANDIDATES-1:0] candidate_valid;
  logic [CANDIDATES-1:0] candidate_aged;
  logic [7:0]            candidate_dest [CANDIDATES];
  logic [CANDIDATES-1:0] eligible;
  logic [CANDIDATES-1:0] oldest;
  logic                  any_eligible;
  logic                  aged_eligible;
  logic [2:0]            hold_count;
  logic                  holding;
  logic                  claim;
  logic                  insert_allowed;
  logic                  inserting;

  // SLOT DECODE
  assign deliver_possible = fill_zero & egress_room;
  assign consume_deliver = link_in_for_stop & deliver_possible;
  assign consume_spill = link_in_for_stop & ~deliver_possible & spill_allowed;
  assign consumed = link_in_for_stop & (deliver_possible | spill_allowed);
  assign passing = link_in_valid & ~consumed;

  assign marked_freed = consumed & link_in_reserve;
  assign ordinary_free = (~link_in_valid & ~link_in_reserved) | (consumed & ~link_in_reserve);

  // ELIGIBLE RECORDS
  // The injection-queue head is the last candidate, younger than every slot-buffer entry. Ages count
  // from ingress, so an older record for the same destination is admitted whenever a younger one is,
  // and taking the oldest admitted record keeps each destination in order without further logic.
  always_comb begin
    for (int i = 0; i < SLOT_DEPTH; i++) begin
      candidate_valid[i] = slot_valid[i];
      candidate_aged[i] = slot_aged[i];
      candidate_dest[i] = slot_dest_onehot[i];
    end
    candidate_valid[HEAD] = head_valid;
    candidate_aged[HEAD] = head_aged;
    candidate_dest[HEAD] = head_dest_onehot;
    for (int i = 0; i < CANDIDATES; i++)
      eligible[i] = candidate_valid[i] & |(candidate_dest[i] & (link_in_admit_all | (link_in_admit_aged & {8{candidate_aged[i]}})));
  end

  // OLDEST ELIGIBLE
  always_comb begin
    for (int i = 0; i < SLOT_DEPTH; i++) begin
      oldest[i] = eligible[i];
      for (int j = 0; j < SLOT_DEPTH; j++)
        if (j != i)
          oldest[i] = oldest[i] & ~(eligible[j] & slot_older[j][i]);
    end
    oldest[HEAD] = eligible[HEAD] & ~|eligible[SLOT_DEPTH-1:0];
  end

  // The oldest eligible record is aged whenever any eligible record is.
  assign any_eligible = |eligible;
  assign aged_eligible = |(eligible & candidate_aged);

  // INSERT
  assign holding = hold_count != 3'd0;
  assign claim = (link_in_reserved | marked_freed) & ~holding & aged_eligible;
  assign insert_allowed = ordinary_free | claim;
  assign inserting = any_eligible & insert_allowed;
  assign slot_insert = oldest[SLOT_DEPTH-1:0] & {SLOT_DEPTH{insert_allowed}};
  assign head_insert = oldest[HEAD] & insert_allowed;

  // HOLD-OFF
  always_ff @(posedge clk)
    if (rst)
      hold_count <= 3'd0;
    else if (claim)
      hold_count <= 3'(HOLD_OFF);
    else if (link_in_reserved & holding)
      hold_count <= hold_count - 3'd1;

  // SELECT REGISTERS
  // Each group of link-leg bits has its own copy of the selects, kept apart from the others by the
  // attribute so that synthesis does not join them back into one register.
  for (genvar g = 0; g < GROUPS; g++) begin : g_select
    (* keep *) logic                       pass_copy;
    (* keep *) logic [SLOT_DEPTH-1:0]      slot_copy;
    (* keep *) logic [INJECTION_DEPTH-1:0] injection_copy;

    always_ff @(posedge clk) begin
      pass_copy <= ~inserting;
      slot_copy <= slot_insert;
      injection_copy <= head_position & {INJECTION_DEPTH{head_insert}};
    end

    assign select_pass[g] = pass_copy;
    assign select_slot[g] = slot_copy;
    assign select_injection[g] = injection_copy;
  end

  // OUTGOING HEADER
  // A starving stop marks every valid record that passes it. A freed marked slot that is not used
  // leaves empty and reserved, carrying this stop's number.
  always_ff @(posedge clk)
    if (rst) begin
      decision_valid <= 1'b0;
      decision_reserve <= 1'b0;
      decision_source <= 3'd0;
      decision_deliver <= 1'b0;
      decision_spill <= 1'b0;
      starving <= 1'b0;
    end else begin
      decision_valid <= passing | inserting;
      decision_reserve <= ~inserting & ((passing & (link_in_reserve | aged_eligible)) | link_in_reserved | marked_freed);
      decision_source <= (inserting | marked_freed) ? stop : link_in_source;
      decision_deliver <= consume_deliver;
      decision_spill <= consume_spill;
      starving <= aged_eligible & ~insert_allowed;
    end

endmodule
