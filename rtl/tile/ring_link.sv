// Link-in, decision and link-out registers of a stop, with the link leg of its consume/pass/insert mux.
module ring_link #(
  parameter int SLOT_DEPTH      = 6,
  parameter int INJECTION_DEPTH = 4,
  parameter int ENTRY_WIDTH     = 251,
  parameter int GROUP_WIDTH     = 32,
  parameter int GROUPS          = (ENTRY_WIDTH + GROUP_WIDTH - 1) / GROUP_WIDTH
) (
  input  logic                                           clk,
  input  logic                                           rst,
  input  logic [2:0]                                     stop,

  // WEST PORT
  input  logic [255:0]                                   ring_in_slot,
  input  logic [15:0]                                    ring_in_token,

  // LINK-IN STAGE
  output logic                                           link_in_valid,
  output logic [2:0]                                     link_in_source,
  output logic                                           link_in_reserve,
  output logic                                           link_in_for_stop,   // valid and addressed to this stop
  output logic                                           link_in_reserved,   // empty and reserved by another stop
  output logic [7:0]                                     link_in_admit_all,  // destination's class is 0 or 1
  output logic [7:0]                                     link_in_admit_aged, // destination's class is 2

  // OWN TOKEN FIELD
  input  logic [7:0]                                     own_field,        // one-hot stop number
  input  logic [1:0]                                     own_class,

  // DECISION STAGE
  input  logic                                           decision_valid,
  input  logic                                           decision_reserve,
  input  logic [2:0]                                     decision_source,
  input  logic [GROUPS-1:0]                              select_pass,
  input  logic [GROUPS-1:0][SLOT_DEPTH-1:0]              select_slot,
  input  logic [GROUPS-1:0][INJECTION_DEPTH-1:0]         select_injection,
  output logic [ENTRY_WIDTH-1:0]                         decision_entry,   // dest and payload of the slot
  output logic [2:0]                                     decision_record_source,
  input  logic                                           decision_consumed, // read by the checks only

  // INSERT CANDIDATES
  input  logic [SLOT_DEPTH-1:0][ENTRY_WIDTH-1:0]         slot_entry,
  input  logic [INJECTION_DEPTH-1:0][ENTRY_WIDTH-1:0]    injection_entry,

  // EAST PORT
  output logic [255:0]                                   ring_out_slot,
  output logic [15:0]                                    ring_out_token
);

  logic [ENTRY_WIDTH-1:0] link_in_entry;
  logic [2:0]             link_in_dest;
  logic [15:0]            link_in_token;
  logic                   arriving_for_stop;
  logic                   arriving_reserved;
  logic [7:0]             arriving_admit_all;
  logic [7:0]             arriving_admit_aged;
  logic [15:0]            merged_token;
  logic [15:0]            decision_token;
  logic [ENTRY_WIDTH-1:0] link_out_entry_next;
  logic [ENTRY_WIDTH-1:0] link_out_entry;
  logic                   link_out_valid;
  logic [2:0]             link_out_source;
  logic                   link_out_reserve;
  logic [15:0]            link_out_token;

  // HEADER PRE-DECODE
  // The arriving header and token classes are decoded on the way into the link-in register, so that
  // the decision starts from single bits. A reservation that comes back to the stop that made it has
  // gone a revolution untaken, so it is dropped here and the slot counts as free.
  assign arriving_for_stop = ring_in_slot[255] & (ring_in_slot[254:252] == stop);
  assign arriving_reserved = ~ring_in_slot[255] & ring_in_slot[248] & (ring_in_slot[251:249] != stop);

  always_comb
    for (int d = 0; d < 8; d++) begin
      arriving_admit_all[d] = ~ring_in_token[2*d+1];
      arriving_admit_aged[d] = ring_in_token[2*d+1] & ~ring_in_token[2*d];
    end

  // LINK-IN REGISTER
  always_ff @(posedge clk) begin
    link_in_entry[247:0] <= ring_in_slot[247:0];
    if (rst) begin
      link_in_valid <= 1'b0;
      link_in_dest <= 3'd0;
      link_in_source <= 3'd0;
      link_in_reserve <= 1'b0;
      link_in_token <= 16'd0;
      link_in_for_stop <= 1'b0;
      link_in_reserved <= 1'b0;
      link_in_admit_all <= 8'hff;
      link_in_admit_aged <= 8'd0;
    end else begin
      link_in_valid <= ring_in_slot[255];
      link_in_dest <= ring_in_slot[254:252];
      link_in_source <= ring_in_slot[251:249];
      link_in_reserve <= ring_in_slot[248];
      link_in_token <= ring_in_token;
      link_in_for_stop <= arriving_for_stop;
      link_in_reserved <= arriving_reserved;
      link_in_admit_all <= arriving_admit_all;
      link_in_admit_aged <= arriving_admit_aged;
    end
  end

  assign link_in_entry[250:248] = link_in_dest;

  // OWN CLASS INTO THE TOKEN FIELD
  always_comb
    for (int d = 0; d < 8; d++)
      merged_token[2*d +: 2] = own_field[d] ? own_class : link_in_token[2*d +: 2];

  // DECISION REGISTER
  always_ff @(posedge clk) begin
    decision_entry[247:0] <= link_in_entry[247:0];
    if (rst) begin
      decision_entry[250:248] <= 3'd0;
      decision_record_source <= 3'd0;
      decision_token <= 16'd0;
    end else begin
      decision_entry[250:248] <= link_in_entry[250:248];
      decision_record_source <= link_in_source;
      decision_token <= merged_token;
    end
  end

  // LINK LEG
  // Each group of GROUP_WIDTH bits takes its selects from its own copy of the decision registers.
  always_comb
    for (int b = 0; b < ENTRY_WIDTH; b++) begin
      link_out_entry_next[b] = select_pass[b / GROUP_WIDTH] & decision_entry[b];
      for (int i = 0; i < SLOT_DEPTH; i++)
        link_out_entry_next[b] = link_out_entry_next[b] | (select_slot[b / GROUP_WIDTH][i] & slot_entry[i][b]);
      for (int k = 0; k < INJECTION_DEPTH; k++)
        link_out_entry_next[b] = link_out_entry_next[b] | (select_injection[b / GROUP_WIDTH][k] & injection_entry[k][b]);
    end

  // LINK-OUT REGISTER
  always_ff @(posedge clk) begin
    link_out_entry[247:0] <= link_out_entry_next[247:0];
    if (rst) begin
      link_out_entry[250:248] <= 3'd0;
      link_out_valid <= 1'b0;
      link_out_source <= 3'd0;
      link_out_reserve <= 1'b0;
      link_out_token <= 16'd0;
    end else begin
      link_out_entry[250:248] <= link_out_entry_next[250:248];
      link_out_valid <= decision_valid;
      link_out_source <= decision_source;
      link_out_reserve <= decision_reserve;
      link_out_token <= decision_token;
    end
  end

  assign ring_out_slot = {link_out_valid, link_out_entry[250:248], link_out_source, link_out_reserve, link_out_entry[247:0]};
  assign ring_out_token = link_out_token;

`ifndef SYNTHESIS
  // CHECKS
  logic [6:0] link_in_header;

  assign link_in_header = {link_in_valid, link_in_dest, link_in_source};

  // The reserve bit is left out because a starving stop may set it on a passing record. A reset at the
  // edge in between clears the decision stage, so that attempt is left out.
  property passing_record_leaves_in_two_cycles;
    @(posedge clk) disable iff (rst)
      !$past(rst) && $past(link_in_valid) && !decision_consumed
      |=> ring_out_slot[255:249] == $past(link_in_header, 2) && ring_out_slot[247:0] == $past(link_in_entry[247:0], 2);
  endproperty

  assert property (passing_record_leaves_in_two_cycles)
    else $error("record at link-in did not reach link-out two cycles later");
`endif

endmodule
