// Egress buffer to the engine, fed by the delivery leg, with tready acting in its own cycle.
module ring_egress_buffer #(
  parameter int RECORD_WIDTH = 254,
  parameter int GATE_WIDTH   = 64
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     rst_early,
  input  logic                     eng_rst_early,     // ring reset without the MBIST session
  input  logic                     scan_en,

  // CLAIMS
  input  logic                     claim_deliver,
  input  logic                     claim_refill,
  output logic                     room,

  // DELIVERY LEG
  input  logic                     deliver,
  input  logic [RECORD_WIDTH-1:0]  decision_record,  // dest, source and payload
  input  logic                     refill_valid,
  input  logic [RECORD_WIDTH-1:0]  refill_record,

  // ENGINE
  output logic [255:0]             eng_out_tdata,
  output logic                     eng_out_tvalid,
  input  logic                     eng_out_tready,
  output logic                     transfer,
  output logic                     stat_delivered
);

  // The output register is one of the four entries, and the FIFO behind it holds the other three.
  localparam int ENTRIES = 4;
  localparam int FIFO_DEPTH = ENTRIES - 1;

  logic                                    write;
  logic [RECORD_WIDTH-1:0]                 write_record;
  logic [FIFO_DEPTH-1:0]                   write_position;
  logic [FIFO_DEPTH-1:0]                   read_position;
  logic [FIFO_DEPTH-1:0]                   fifo_write;
  logic [FIFO_DEPTH-1:0][RECORD_WIDTH-1:0] fifo_entry;
  logic [FIFO_DEPTH-1:0]                   fifo_valid;
  logic                                    fifo_ready;
  logic                                    fifo_pop_ready;
  logic                                    in_reset_q;
  logic [RECORD_WIDTH-1:0]                 fifo_head;
  logic                                    output_load;
  logic                                    valid_q;
  logic                                    valid_next;
  logic [RECORD_WIDTH-1:0]                 output_record;
  logic [2:0]                              claimed;
  logic [2:0]                              claimed_kept;
  logic [2:0]                              claimed_next;

  // CLAIMS
  // A record counts from the decision to deliver it, or from its refill request, until the engine
  // takes it, so a refill never finds the buffer full. eng_out_tready only chooses between two counts
  // that are formed ahead. A reset leaves the record on offer counted, since an MBIST session keeps it.
  assign claimed_kept = claimed + 3'(claim_deliver) + 3'(claim_refill);
  assign claimed_next = transfer ? claimed_kept - 3'd1 : claimed_kept;

  always_ff @(posedge clk)
    if (rst) begin
      claimed <= 3'(valid_next);
      room <= 1'b1;
    end else begin
      claimed <= claimed_next;
      room <= transfer ? claimed_kept <= 3'(ENTRIES) : claimed_kept < 3'(ENTRIES);
    end

  // DELIVERY LEG
  // Bits 255 and 248 are not stored, and the engine reads them as 0.
  assign write = deliver | refill_valid;
  assign write_record = deliver ? decision_record : refill_record;
  assign fifo_write = write_position & {FIFO_DEPTH{write}};

  // FIFO
  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : g_entry
    ring_gated_register #(
      .WIDTH      (RECORD_WIDTH),
      .GATE_WIDTH (GATE_WIDTH)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (fifo_write[k]),
      .d       (write_record),
      .q       (fifo_entry[k])
    );
  end

  assign fifo_ready = |(fifo_valid & read_position);

  // A reset discards what the FIFO holds, so nothing moves to the output register in it. The tile's reset
  // is taken from a local copy of rst_early, which equals rst, because rst reaches the clock gate's enable
  // through the tile's reset tree and left the standard grade 2.2 ps short of its setup goal there.
  always_ff @(posedge clk)
    in_reset_q <= rst_early;

  assign fifo_pop_ready = fifo_ready & ~in_reset_q;

  always_comb begin
    fifo_head = '0;
    for (int k = 0; k < FIFO_DEPTH; k++)
      fifo_head = fifo_head | (fifo_entry[k] & {RECORD_WIDTH{read_position[k]}});
  end

  // OUTPUT REGISTER
  // eng_out_tready is not registered. It completes the transfer and loads the next record in the
  // same cycle, as AXI4-Stream requires.
  assign transfer = eng_out_tvalid & eng_out_tready;
  assign output_load = fifo_pop_ready & (~eng_out_tvalid | eng_out_tready);

  ring_gated_register #(
    .WIDTH      (RECORD_WIDTH),
    .GATE_WIDTH (GATE_WIDTH)
  ) u_output (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (output_load),
    .d       (fifo_head),
    .q       (output_record)
  );

  assign eng_out_tdata = {1'b0, output_record[253:248], 1'b0, output_record[247:0]};

  // CONTROL
  // An MBIST session resets the tile but leaves the record on offer until the engine takes it, as
  // AXI4-Stream requires. Only the ring reset itself clears it.
  assign valid_next = !eng_rst_early && (fifo_pop_ready || (eng_out_tvalid && !eng_out_tready));

  always_ff @(posedge clk)
    valid_q <= valid_next;

  // The ring reset asserts without a clock, so valid falls with it at once
  assign eng_out_tvalid = valid_q & ~eng_rst_early;

  always_ff @(posedge clk)
    if (rst) begin
      write_position <= FIFO_DEPTH'(1);
      read_position <= FIFO_DEPTH'(1);
      fifo_valid <= '0;
    end else begin
      if (write)
        write_position <= {write_position[FIFO_DEPTH-2:0], write_position[FIFO_DEPTH-1]};
      if (output_load)
        read_position <= {read_position[FIFO_DEPTH-2:0], read_position[FIFO_DEPTH-1]};
      fifo_valid <= (fifo_valid & ~(read_position & {FIFO_DEPTH{output_load}})) | fifo_write;
    end

  // A record that the engine takes during a session is counted too
  always_ff @(posedge clk)
    stat_delivered <= transfer;

`ifndef SYNTHESIS
  // CHECKS
  assert property (@(posedge clk) disable iff (rst) claimed <= 3'(ENTRIES))
    else $error("egress buffer claimed beyond its entries");
  assert property (@(posedge clk) disable iff (rst) !(deliver && refill_valid))
    else $error("consume and refill met on the delivery leg");
  assert property (@(posedge clk) disable iff (rst) (fifo_write & fifo_valid) == '0)
    else $error("egress FIFO entry written while full");
`endif

endmodule
