// Records that wait on their destinations, with their ages and their order of entry.
module ring_slot_buffer #(
  parameter int SLOT_DEPTH      = 6,
  parameter int INJECTION_DEPTH = 4,
  parameter int ENTRY_WIDTH     = 251,
  parameter int GATE_WIDTH      = 64
) (
  input  logic                                         clk,
  input  logic                                         rst,
  input  logic                                         scan_en,
  input  logic [7:0]                                   aged_from,        // age at which a record is aged one cycle later
  input  logic                                         aged_at_entry,    // AGE_LIMIT is 0

  // INJECTION-QUEUE HEAD
  input  logic                                         head_valid,
  input  logic [7:0]                                   head_dest_onehot,
  input  logic [7:0]                                   head_next_age,
  input  logic                                         head_next_aged,
  input  logic [INJECTION_DEPTH-1:0]                   head_position,
  input  logic [INJECTION_DEPTH-1:0][ENTRY_WIDTH-1:0]  injection_entry,
  input  logic                                         head_insert,
  output logic                                         head_move,

  // DECISION
  input  logic [SLOT_DEPTH-1:0]                        slot_insert,
  output logic [SLOT_DEPTH-1:0]                        slot_valid,
  output logic [SLOT_DEPTH-1:0][7:0]                   slot_dest_onehot,
  output logic [SLOT_DEPTH-1:0]                        slot_aged,
  output logic [SLOT_DEPTH-1:0][SLOT_DEPTH-1:0]        slot_older,
  output logic [SLOT_DEPTH-1:0][ENTRY_WIDTH-1:0]       slot_entry
);

  logic [SLOT_DEPTH-1:0]                  valid;
  logic [SLOT_DEPTH-1:0]                  free_first;
  logic [SLOT_DEPTH-1:0]                  write;
  logic [SLOT_DEPTH-1:0]                  fill_target;
  logic [INJECTION_DEPTH-1:0]             fill_source;
  logic [ENTRY_WIDTH-1:0]                 fill_entry;
  logic [SLOT_DEPTH-1:0][7:0]             age;
  logic [SLOT_DEPTH-1:0][7:0]             age_step;
  logic [SLOT_DEPTH-1:0][SLOT_DEPTH-1:0]  older;       // upper triangle [i][j], i < j

  // FREE ENTRY
  // A record leaving this cycle keeps its entry until the link-out register has taken it, so only
  // entries that are already free are written.
  always_comb
    for (int i = 0; i < SLOT_DEPTH; i++) begin
      free_first[i] = ~valid[i];
      for (int j = 0; j < i; j++)
        free_first[i] = free_first[i] & valid[j];
    end

  assign head_move = head_valid & ~head_insert & ~&valid;
  assign write = free_first & {SLOT_DEPTH{head_move}};

  // ENTRY FILL
  // The data of a moving record is copied one cycle after the move, from the injection-queue entry that
  // held it, so that no late signal reaches a clock-gate enable. The copy lands before the link leg can
  // read the entry, and the engine cannot overwrite the source entry before that edge.
  always_ff @(posedge clk)
    if (rst)
      fill_target <= '0;
    else
      fill_target <= write;

  // The source is only read in the cycle after a move, so it follows the head without an enable.
  always_ff @(posedge clk)
    fill_source <= head_position;

  always_comb begin
    fill_entry = '0;
    for (int k = 0; k < INJECTION_DEPTH; k++)
      fill_entry = fill_entry | (injection_entry[k] & {ENTRY_WIDTH{fill_source[k]}});
  end

  for (genvar i = 0; i < SLOT_DEPTH; i++) begin : g_entry
    ring_gated_register #(
      .WIDTH      (ENTRY_WIDTH),
      .GATE_WIDTH (GATE_WIDTH)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (fill_target[i]),
      .d       (fill_entry),
      .q       (slot_entry[i])
    );
  end

  // VALID
  always_ff @(posedge clk)
    if (rst)
      valid <= '0;
    else
      valid <= (valid & ~slot_insert) | write;

  assign slot_valid = valid;

  // DESTINATIONS AND AGES
  // A free entry follows the head in every cycle, so it already holds the right destination and age
  // when the head moves in, and the late move decision reaches only the valid bits.
  always_comb
    for (int i = 0; i < SLOT_DEPTH; i++)
      age_step[i] = age[i] + {7'd0, age[i] != 8'hff};

  always_ff @(posedge clk)
    for (int i = 0; i < SLOT_DEPTH; i++)
      if (rst) begin
        age[i] <= 8'd0;
        slot_aged[i] <= 1'b0;
      end else if (~valid[i]) begin
        age[i] <= head_next_age;
        slot_aged[i] <= head_next_aged;
      end else begin
        age[i] <= age_step[i];
        slot_aged[i] <= aged_at_entry | (age[i] >= aged_from);
      end

  always_ff @(posedge clk)
    for (int i = 0; i < SLOT_DEPTH; i++)
      if (~valid[i])
        slot_dest_onehot[i] <= head_dest_onehot;

  // ORDER
  // Entries fill lowest first, so of two free entries the lower is written first. A held record is
  // therefore older than any record that a free entry will take.
  always_ff @(posedge clk)
    for (int i = 0; i < SLOT_DEPTH; i++)
      for (int j = i + 1; j < SLOT_DEPTH; j++)
        if (valid[i] & ~valid[j])
          older[i][j] <= 1'b1;
        else if (~valid[i] & valid[j])
          older[i][j] <= 1'b0;

  always_comb
    for (int i = 0; i < SLOT_DEPTH; i++)
      for (int j = 0; j < SLOT_DEPTH; j++)
        if (i < j)
          slot_older[i][j] = older[i][j];
        else if (i > j)
          slot_older[i][j] = ~older[j][i];
        else
          slot_older[i][j] = 1'b0;

`ifndef SYNTHESIS
  // CHECKS
  logic [SLOT_DEPTH-1:0] blocked;
  logic [SLOT_DEPTH-1:0] slot_same_as_head;

  always_comb
    for (int i = 0; i < SLOT_DEPTH; i++) begin
      slot_same_as_head[i] = slot_dest_onehot[i] == head_dest_onehot;
      blocked[i] = 1'b0;
      for (int j = 0; j < SLOT_DEPTH; j++)
        if (j != i)
          blocked[i] = blocked[i] | (valid[j] & slot_older[j][i] & (slot_dest_onehot[j] == slot_dest_onehot[i]));
    end

  assert property (@(posedge clk) disable iff (rst) $onehot0(slot_insert) && (slot_insert & ~valid) == '0)
    else $error("slot-buffer insert of an empty entry or of two entries");
  assert property (@(posedge clk) disable iff (rst) (slot_insert & blocked) == '0)
    else $error("record inserted ahead of an older record for the same destination");
  assert property (@(posedge clk) disable iff (rst) !(head_insert && |(valid & slot_same_as_head)))
    else $error("injection-queue head inserted ahead of a slot-buffer record for the same destination");
`endif

endmodule
