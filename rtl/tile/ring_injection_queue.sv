// Queue of records from the engine, with a registered tready and the ages of its entries.
module ring_injection_queue #(
  parameter int DEPTH       = 4,
  parameter int ENTRY_WIDTH = 251,
  parameter int GATE_WIDTH  = 64
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                rst_early,
  input  logic                                scan_en,
  input  logic [7:0]                          aged_from,        // age at which a record is aged one cycle later
  input  logic                                aged_at_entry,    // AGE_LIMIT is 0

  // ENGINE
  input  logic [ENTRY_WIDTH-1:0]              in_entry,         // dest and payload of eng_in_tdata
  input  logic                                in_valid,
  output logic                                in_ready,

  // HEAD
  input  logic                                pop,
  output logic                                head_valid,
  output logic [7:0]                          head_dest_onehot,
  output logic                                head_aged,
  output logic [7:0]                          head_next_age,    // the head's age and aged flag in the next cycle
  output logic                                head_next_aged,
  output logic [DEPTH-1:0]                    head_position,
  output logic [DEPTH-1:0][ENTRY_WIDTH-1:0]   entry
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic                         push;
  logic                         ready_q;
  logic [DEPTH-1:0]             write;
  logic [DEPTH-1:0]             valid;
  logic [DEPTH-1:0]             tail_position;
  logic [COUNT_WIDTH-1:0]       count;
  logic                         not_full;
  logic                         two_free;
  logic [7:0]                   in_dest_onehot;
  logic [DEPTH-1:0][7:0]        dest_onehot;
  logic [DEPTH-1:0][7:0]        age;
  logic [DEPTH-1:0][7:0]        age_step;
  logic [DEPTH-1:0]             aged_step;
  logic [DEPTH-1:0]             behind_position;
  logic                         write_at_head;
  logic                         write_behind_head;
  logic                         stay_valid;
  logic                         stay_aged;
  logic [7:0]                   stay_dest;
  logic                         advance_valid;
  logic                         advance_aged;
  logic [7:0]                   advance_dest;

  assign push = in_valid & in_ready;
  assign write = tail_position & {DEPTH{push}};

  always_comb
    for (int d = 0; d < 8; d++)
      in_dest_onehot[d] = in_entry[ENTRY_WIDTH-1 -: 3] == 3'(d);

  // ENTRY REGISTERS
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    ring_gated_register #(
      .WIDTH      (ENTRY_WIDTH + 8),
      .GATE_WIDTH (GATE_WIDTH)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (write[k]),
      .d       ({in_dest_onehot, in_entry}),
      .q       ({dest_onehot[k], entry[k]})
    );
  end

  // POINTERS
  always_ff @(posedge clk)
    if (rst) begin
      valid <= '0;
      head_position <= DEPTH'(1);
      tail_position <= DEPTH'(1);
    end else begin
      valid <= (valid & ~(head_position & {DEPTH{pop}})) | write;
      if (pop)
        head_position <= {head_position[DEPTH-2:0], head_position[DEPTH-1]};
      if (push)
        tail_position <= {tail_position[DEPTH-2:0], tail_position[DEPTH-1]};
    end

  // TREADY
  // tready for the next cycle is worked out from the entries alone for each outcome of this cycle's
  // pop and handshake, which come late and only choose between them.
  always_comb begin
    count = '0;
    for (int k = 0; k < DEPTH; k++)
      count = count + COUNT_WIDTH'(valid[k]);
  end

  assign not_full = count < COUNT_WIDTH'(DEPTH);
  assign two_free = count < COUNT_WIDTH'(DEPTH - 1);

  always_ff @(posedge clk)
    if (rst_early)
      ready_q <= 1'b0;
    else if (pop)
      ready_q <= not_full | ~push;
    else
      ready_q <= two_free | (not_full & ~push);

  // The ring reset asserts without a clock, so ready falls with it at once
  assign in_ready = ready_q & ~rst_early;

  // AGES
  // An entry ages while it holds a record and rests at 0 while it is free, so a write needs no reset.
  always_comb
    for (int k = 0; k < DEPTH; k++) begin
      age_step[k] = age[k] + {7'd0, age[k] != 8'hff};
      aged_step[k] = aged_at_entry | (age[k] >= aged_from);
    end

  always_ff @(posedge clk)
    for (int k = 0; k < DEPTH; k++)
      if (rst | ~valid[k])
        age[k] <= 8'd0;
      else
        age[k] <= age_step[k];

  // HEAD
  // The head's valid, destination and aged bits have registers of their own, so that the decision
  // reads them straight from flip-flops. They are formed for the entry at the head and for the one
  // behind it, including a record written in this cycle, and the late pop only chooses.
  assign behind_position = {head_position[DEPTH-2:0], head_position[DEPTH-1]};

  assign write_at_head = push & |(tail_position & head_position);
  assign write_behind_head = push & |(tail_position & behind_position);

  always_comb begin
    stay_valid = |(valid & head_position) | write_at_head;
    advance_valid = |(valid & behind_position) | write_behind_head;
    stay_aged = |(valid & aged_step & head_position) | (write_at_head & aged_at_entry);
    advance_aged = |(valid & aged_step & behind_position) | (write_behind_head & aged_at_entry);
    stay_dest = 8'd0;
    advance_dest = 8'd0;
    for (int k = 0; k < DEPTH; k++) begin
      stay_dest = stay_dest | (dest_onehot[k] & {8{valid[k] & head_position[k]}});
      advance_dest = advance_dest | (dest_onehot[k] & {8{valid[k] & behind_position[k]}});
    end
    stay_dest = stay_dest | (in_dest_onehot & {8{write_at_head}});
    advance_dest = advance_dest | (in_dest_onehot & {8{write_behind_head}});
  end

  always_ff @(posedge clk)
    if (rst) begin
      head_valid <= 1'b0;
      head_aged <= 1'b0;
    end else if (pop) begin
      head_valid <= advance_valid;
      head_aged <= advance_aged;
    end else begin
      head_valid <= stay_valid;
      head_aged <= stay_aged;
    end

  always_ff @(posedge clk)
    if (pop)
      head_dest_onehot <= advance_dest;
    else
      head_dest_onehot <= stay_dest;

  always_comb begin
    head_next_aged = |(aged_step & head_position);
    head_next_age = 8'd0;
    for (int k = 0; k < DEPTH; k++)
      head_next_age = head_next_age | (age_step[k] & {8{head_position[k]}});
  end

`ifndef SYNTHESIS
  // CHECKS
  logic [DEPTH-1:0] aged;
  logic [7:0]       position_dest;

  always_ff @(posedge clk)
    for (int k = 0; k < DEPTH; k++)
      aged[k] <= (rst | ~valid[k]) ? aged_at_entry : aged_step[k];

  always_comb begin
    position_dest = 8'd0;
    for (int k = 0; k < DEPTH; k++)
      position_dest = position_dest | (dest_onehot[k] & {8{head_position[k]}});
  end

  assert property (@(posedge clk) disable iff (rst) (write & valid) == '0)
    else $error("injection queue entry written while full");
  assert property (@(posedge clk) disable iff (rst) !(pop && !head_valid))
    else $error("injection queue popped while empty");
  assert property (@(posedge clk) disable iff (rst)
                   head_valid == |(valid & head_position)
                   && (!head_valid || (head_dest_onehot == position_dest && head_aged == |(aged & head_position))))
    else $error("head registers out of step with the head entry");
`endif

endmodule
