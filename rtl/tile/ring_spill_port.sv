// Spill and refill port of a stop, with its fill, staging credits and own occupancy class.
module ring_spill_port #(
  parameter int RECORD_WIDTH  = 254,
  parameter int GATE_WIDTH    = 64,
  parameter int QUEUE_ENTRIES = 128,
  parameter int CLASS3_FILL   = 102,
  parameter int CREDITS       = 2,
  parameter int REFILLS       = 2
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic [7:0]               class2_fill,

  // DECISION
  input  logic                     consume_spill,
  input  logic                     spill,
  input  logic [RECORD_WIDTH-1:0]  decision_record,   // dest, source and payload
  output logic                     fill_zero,
  output logic                     spill_allowed,
  output logic [1:0]               own_class,

  // EGRESS
  input  logic                     egress_room,
  input  logic                     engine_transfer,
  output logic                     claim_refill,
  output logic                     refill_register_valid,
  output logic [RECORD_WIDTH-1:0]  refill_record,

  // SOUTH PORT
  output logic                     spill_valid,
  output logic [255:0]             spill_data,
  input  logic                     spill_credit,
  output logic                     refill_req,
  input  logic                     refill_valid,
  input  logic [RECORD_WIDTH-1:0]  refill_data,       // dest, source and payload of the refilled record

  // STATUS
  output logic                     stat_spilled,
  output logic                     stat_refilled,
  output logic [7:0]               stat_fill,
  output logic [1:0]               stat_class,
  output logic                     stat_draining
);

  logic [RECORD_WIDTH-1:0] spill_record;
  logic [1:0]              credits;
  logic [1:0]              credits_next;
  logic [7:0]              fill;
  logic [7:0]              fill_next;
  logic                    last_credit;
  logic                    fill_one;
  logic                    fill_almost_full;
  logic                    fill_full;
  logic                    no_credit_next;
  logic                    full_next;
  logic                    zero_next;
  logic [7:0]              refillable;
  logic [7:0]              refillable_kept;
  logic [7:0]              refillable_returned;
  logic [1:0]              in_flight;
  logic                    draining;
  logic [1:0]              fill_class;

  // SPILL OUTPUT REGISTER
  ring_gated_register #(
    .WIDTH      (RECORD_WIDTH),
    .GATE_WIDTH (GATE_WIDTH)
  ) u_spill (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (spill),
    .d       (decision_record),
    .q       (spill_record)
  );

  assign spill_data = {1'b0, spill_record[253:248], 1'b0, spill_record[247:0]};

  // REFILL REGISTER
  ring_gated_register #(
    .WIDTH      (RECORD_WIDTH),
    .GATE_WIDTH (GATE_WIDTH)
  ) u_refill (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (refill_valid),
    .d       (refill_data),
    .q       (refill_record)
  );

  // PORT REGISTERS
  always_ff @(posedge clk)
    if (rst) begin
      spill_valid <= 1'b0;
      refill_register_valid <= 1'b0;
      refill_req <= 1'b0;
    end else begin
      spill_valid <= spill;
      refill_register_valid <= refill_valid;
      refill_req <= claim_refill;
    end

  // COUNTERS
  // The fill counts a record from its spill until its refill leaves the refill register for the egress.
  // The credit pulse goes straight into the credit and refillable counts, which are its registers, and
  // only chooses between counts formed ahead.
  assign claim_refill = (refillable != 8'd0) & (in_flight < 2'(REFILLS)) & egress_room;
  assign credits_next = credits - 2'(consume_spill) + 2'(spill_credit);
  assign refillable_kept = refillable - 8'(claim_refill);
  assign refillable_returned = refillable + 8'd1 - 8'(claim_refill);
  assign fill_next = fill + 8'(consume_spill) - 8'(refill_register_valid);

  // The spill decision comes late in the cycle, so the flags for the next decision are formed from
  // the current counts and it only chooses between them. A refill cannot leave while the fill is 0,
  // and a spill cannot be taken without a credit.
  assign last_credit = credits == 2'd1;
  assign fill_one = fill == 8'd1;
  assign fill_almost_full = fill == 8'(QUEUE_ENTRIES - 1);
  assign fill_full = fill == 8'(QUEUE_ENTRIES);
  assign no_credit_next = ~spill_credit & (consume_spill ? last_credit : credits == 2'd0);
  assign full_next = consume_spill ? (fill_almost_full & ~refill_register_valid) | fill_full : fill_full & ~refill_register_valid;
  assign zero_next = ~consume_spill & (fill_zero | (fill_one & refill_register_valid));

  always_ff @(posedge clk)
    if (rst) begin
      credits <= 2'(CREDITS);
      fill <= 8'd0;
      refillable <= 8'd0;
      in_flight <= 2'd0;
      fill_zero <= 1'b1;
      spill_allowed <= 1'b1;
    end else begin
      credits <= credits_next;
      fill <= fill_next;
      refillable <= spill_credit ? refillable_returned : refillable_kept;
      in_flight <= in_flight + 2'(claim_refill) - 2'(refill_register_valid);
      fill_zero <= zero_next;
      spill_allowed <= ~no_credit_next & ~full_next;
    end

  // OWN CLASS
  always_comb
    if (draining | (fill >= 8'(CLASS3_FILL)))
      fill_class = 2'd3;
    else if (fill >= class2_fill)
      fill_class = 2'd2;
    else if (fill != 8'd0)
      fill_class = 2'd1;
    else
      fill_class = 2'd0;

  // Draining starts when the engine takes a record while the queue holds some, and ends when it is empty.
  always_ff @(posedge clk)
    if (rst) begin
      draining <= 1'b0;
      own_class <= 2'd0;
    end else begin
      draining <= (draining | (engine_transfer & ~fill_zero)) & ~zero_next;
      own_class <= fill_class;
    end

  // STATUS
  always_ff @(posedge clk)
    if (rst) begin
      stat_spilled <= 1'b0;
      stat_refilled <= 1'b0;
      stat_fill <= 8'd0;
      stat_class <= 2'd0;
      stat_draining <= 1'b0;
    end else begin
      stat_spilled <= spill;
      stat_refilled <= refill_register_valid;
      stat_fill <= fill;
      stat_class <= own_class;
      stat_draining <= draining;
    end

`ifndef SYNTHESIS
  // CHECKS
  logic [3:0] credits_wide;
  logic [8:0] fill_wide;
  logic [2:0] request_count;
  logic [2:0] request_age [REFILLS];

  assign credits_wide = {2'b00, credits} - 4'(consume_spill) + 4'(spill_credit);
  assign fill_wide = {1'b0, fill} + 9'(consume_spill) - 9'(refill_register_valid);

  assert property (@(posedge clk) disable iff (rst) fill <= 8'(QUEUE_ENTRIES))
    else $error("fill above the queue's entries");
  assert property (@(posedge clk) disable iff (rst) fill_wide <= 9'(QUEUE_ENTRIES))
    else $error("fill would pass the queue's entries");
  assert property (@(posedge clk) disable iff (rst) credits <= 2'(CREDITS) && credits_wide <= 4'(CREDITS))
    else $error("staging credits above their number or below 0");
  assert property (@(posedge clk) disable iff (rst) !(consume_spill && !spill_allowed))
    else $error("spill without a credit");
  assert property (@(posedge clk) disable iff (rst) fill_zero == (fill == 8'd0) && spill_allowed == (credits != 2'd0 && fill < 8'(QUEUE_ENTRIES)))
    else $error("fill or credit flags out of step with the counts");

  // Requests in flight, oldest first, aged from the cycle in which refill_req was high.
  always_ff @(posedge clk)
    if (rst) begin
      request_count <= 3'd0;
      request_age[0] <= 3'd0;
      request_age[1] <= 3'd0;
    end else begin
      if (refill_valid) begin
        request_age[0] <= request_age[1] + 3'd1;
        request_age[1] <= 3'd0;
      end else begin
        request_age[0] <= request_age[0] + 3'(request_count != 3'd0);
        request_age[1] <= request_age[1] + 3'(request_count > 3'd1);
      end
      if (refill_req) begin
        if (request_count - 3'(refill_valid) == 3'd0)
          request_age[0] <= 3'd1;
        else
          request_age[1] <= 3'd1;
      end
      request_count <= request_count + 3'(refill_req) - 3'(refill_valid);
    end

  // A record is in the refill register at most 6 cycles after its request.
  assert property (@(posedge clk) disable iff (rst) refill_valid |-> request_count != 3'd0 && request_age[0] <= 3'd5)
    else $error("refill register loaded late or without a request");
  assert property (@(posedge clk) disable iff (rst) request_count == 3'd0 || request_age[0] <= 3'd5)
    else $error("refill not back within 6 cycles of its request");
  assert property (@(posedge clk) disable iff (rst) request_count <= 3'(REFILLS))
    else $error("more refills in flight than allowed");
`endif

endmodule
