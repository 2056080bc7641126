// One ring stop of Monkfish-RING, serving one shader engine.
module ring_tile #(
  parameter int SLOT_DEPTH = 7
) (
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         ring_rst_early,
  input  logic         eng_rst_early,    // ring_rst_early without the MBIST session
  input  logic [2:0]   stop_id,

  // WEST
  input  logic [255:0] ring_in_slot,
  input  logic [15:0]  ring_in_token,

  // EAST
  output logic [255:0] ring_out_slot,
  output logic [15:0]  ring_out_token,

  // NORTH
  input  logic [255:0] eng_in_tdata,
  input  logic         eng_in_tvalid,
  output logic         eng_in_tready,
  output logic [255:0] eng_out_tdata,
  output logic         eng_out_tvalid,
  input  logic         eng_out_tready,

  // SOUTH
  output logic         spill_valid,
  output logic [255:0] spill_data,
  input  logic         spill_credit,
  output logic         refill_req,
  input  logic         refill_valid,
  input  logic [255:0] refill_data,
  input  logic [7:0]   cfg_age_limit,
  input  logic [7:0]   cfg_class2_fill,
  output logic         stat_delivered,
  output logic         stat_spilled,
  output logic         stat_refilled,
  output logic [7:0]   stat_fill,
  output logic [1:0]   stat_class,
  output logic         stat_starving,
  output logic         stat_draining,

  // SCAN
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  localparam int INJECTION_DEPTH = 4;
  localparam int ENTRY_WIDTH = 251;    // dest and payload
  localparam int RECORD_WIDTH = 254;   // dest, source and payload
  localparam int GROUP_WIDTH = 32;     // link-leg bits per copy of the select registers
  localparam int GROUPS = (ENTRY_WIDTH + GROUP_WIDTH - 1) / GROUP_WIDTH;
  localparam int GATE_WIDTH = 64;      // register bits per clock gate

  if (SLOT_DEPTH < 4 || SLOT_DEPTH > 7) begin : g_depth_check
    $error("SLOT_DEPTH must lie from 4 to 7");
  end

  // PORT REGISTERS
  logic [2:0] stop;
  logic [7:0] own_field;
  logic [7:0] age_limit;
  logic [7:0] aged_from;
  logic       aged_at_entry;
  logic [7:0] class2_fill;

  always_ff @(posedge ring_clk) begin
    stop <= stop_id;
    for (int d = 0; d < 8; d++)
      own_field[d] <= stop_id == 3'(d);
    age_limit <= cfg_age_limit;
    aged_from <= age_limit - 8'd1;
    aged_at_entry <= age_limit == 8'd0;
    class2_fill <= cfg_class2_fill;
  end

  // LINK
  logic                                          link_in_valid;
  logic [2:0]                                    link_in_source;
  logic                                          link_in_reserve;
  logic                                          link_in_for_stop;
  logic                                          link_in_reserved;
  logic [7:0]                                    link_in_admit_all;
  logic [7:0]                                    link_in_admit_aged;
  logic [1:0]                                    own_class;
  logic                                          decision_valid;
  logic                                          decision_reserve;
  logic [2:0]                                    decision_source;
  logic                                          decision_deliver;
  logic                                          decision_spill;
  logic [GROUPS-1:0]                             select_pass;
  logic [GROUPS-1:0][SLOT_DEPTH-1:0]             select_slot;
  logic [GROUPS-1:0][INJECTION_DEPTH-1:0]        select_injection;
  logic [ENTRY_WIDTH-1:0]                        decision_entry;
  logic [2:0]                                    decision_record_source;
  logic [RECORD_WIDTH-1:0]                       decision_record;
  logic [SLOT_DEPTH-1:0][ENTRY_WIDTH-1:0]        slot_entry;
  logic [INJECTION_DEPTH-1:0][ENTRY_WIDTH-1:0]   injection_entry;

  ring_link #(
    .SLOT_DEPTH      (SLOT_DEPTH),
    .INJECTION_DEPTH (INJECTION_DEPTH),
    .ENTRY_WIDTH     (ENTRY_WIDTH),
    .GROUP_WIDTH     (GROUP_WIDTH),
    .GROUPS          (GROUPS)
  ) u_link (
    .clk                    (ring_clk),
    .rst                    (ring_rst),
    .stop                   (stop),
    .ring_in_slot           (ring_in_slot),
    .ring_in_token          (ring_in_token),
    .link_in_valid          (link_in_valid),
    .link_in_source         (link_in_source),
    .link_in_reserve        (link_in_reserve),
    .link_in_for_stop       (link_in_for_stop),
    .link_in_reserved       (link_in_reserved),
    .link_in_admit_all      (link_in_admit_all),
    .link_in_admit_aged     (link_in_admit_aged),
    .own_field              (own_field),
    .own_class              (own_class),
    .decision_valid         (decision_valid),
    .decision_reserve       (decision_reserve),
    .decision_source        (decision_source),
    .select_pass            (select_pass),
    .select_slot            (select_slot),
    .select_injection       (select_injection),
    .decision_entry         (decision_entry),
    .decision_record_source (decision_record_source),
    .decision_consumed      (decision_deliver | decision_spill),
    .slot_entry             (slot_entry),
    .injection_entry        (injection_entry),
    .ring_out_slot          (ring_out_slot),
    .ring_out_token         (ring_out_token)
  );

  assign decision_record = {decision_entry[250:248], decision_record_source, decision_entry[247:0]};

  // INJECTION QUEUE
  logic                                  head_valid;
  logic [7:0]                            head_dest_onehot;
  logic                                  head_aged;
  logic [7:0]                            head_next_age;
  logic                                  head_next_aged;
  logic [INJECTION_DEPTH-1:0]            head_position;
  logic                                  head_insert;
  logic                                  head_move;

  ring_injection_queue #(
    .DEPTH       (INJECTION_DEPTH),
    .ENTRY_WIDTH (ENTRY_WIDTH),
    .GATE_WIDTH  (GATE_WIDTH)
  ) u_injection_queue (
    .clk              (ring_clk),
    .rst              (ring_rst),
    .rst_early        (ring_rst_early),
    .scan_en          (scan_en),
    .aged_from        (aged_from),
    .aged_at_entry    (aged_at_entry),
    .in_entry         ({eng_in_tdata[254:252], eng_in_tdata[247:0]}),
    .in_valid         (eng_in_tvalid),
    .in_ready         (eng_in_tready),
    .pop              (head_insert | head_move),
    .head_valid       (head_valid),
    .head_dest_onehot (head_dest_onehot),
    .head_aged        (head_aged),
    .head_next_age    (head_next_age),
    .head_next_aged   (head_next_aged),
    .head_position    (head_position),
    .entry            (injection_entry)
  );

  // SLOT BUFFER
  logic [SLOT_DEPTH-1:0]                 slot_insert;
  logic [SLOT_DEPTH-1:0]                 slot_valid;
  logic [SLOT_DEPTH-1:0][7:0]            slot_dest_onehot;
  logic [SLOT_DEPTH-1:0]                 slot_aged;
  logic [SLOT_DEPTH-1:0][SLOT_DEPTH-1:0] slot_older;

  ring_slot_buffer #(
    .SLOT_DEPTH      (SLOT_DEPTH),
    .INJECTION_DEPTH (INJECTION_DEPTH),
    .ENTRY_WIDTH     (ENTRY_WIDTH),
    .GATE_WIDTH      (GATE_WIDTH)
  ) u_slot_buffer (
    .clk              (ring_clk),
    .rst              (ring_rst),
    .scan_en          (scan_en),
    .aged_from        (aged_from),
    .aged_at_entry    (aged_at_entry),
    .head_valid       (head_valid),
    .head_dest_onehot (head_dest_onehot),
    .head_next_age    (head_next_age),
    .head_next_aged   (head_next_aged),
    .head_position    (head_position),
    .injection_entry  (injection_entry),
    .head_insert      (head_insert),
    .head_move        (head_move),
    .slot_insert      (slot_insert),
    .slot_valid       (slot_valid),
    .slot_dest_onehot (slot_dest_onehot),
    .slot_aged        (slot_aged),
    .slot_older       (slot_older),
    .slot_entry       (slot_entry)
  );

  // DECISION
  logic fill_zero;
  logic egress_room;
  logic spill_allowed;
  logic consume_deliver;
  logic consume_spill;

  ring_decision #(
    .SLOT_DEPTH      (SLOT_DEPTH),
    .INJECTION_DEPTH (INJECTION_DEPTH),
    .GROUPS          (GROUPS)
  ) u_decision (
    .clk              (ring_clk),
    .rst              (ring_rst),
    .stop             (stop),
    .link_in_valid      (link_in_valid),
    .link_in_source     (link_in_source),
    .link_in_reserve    (link_in_reserve),
    .link_in_for_stop   (link_in_for_stop),
    .link_in_reserved   (link_in_reserved),
    .link_in_admit_all  (link_in_admit_all),
    .link_in_admit_aged (link_in_admit_aged),
    .fill_zero        (fill_zero),
    .egress_room      (egress_room),
    .spill_allowed    (spill_allowed),
    .slot_valid       (slot_valid),
    .slot_dest_onehot (slot_dest_onehot),
    .slot_aged        (slot_aged),
    .slot_older       (slot_older),
    .head_valid       (head_valid),
    .head_dest_onehot (head_dest_onehot),
    .head_aged        (head_aged),
    .head_position    (head_position),
    .slot_insert      (slot_insert),
    .head_insert      (head_insert),
    .consume_deliver  (consume_deliver),
    .consume_spill    (consume_spill),
    .select_pass      (select_pass),
    .select_slot      (select_slot),
    .select_injection (select_injection),
    .decision_valid   (decision_valid),
    .decision_reserve (decision_reserve),
    .decision_source  (decision_source),
    .decision_deliver (decision_deliver),
    .decision_spill   (decision_spill),
    .starving         (stat_starving)
  );

  // EGRESS BUFFER
  logic                    claim_refill;
  logic                    refill_register_valid;
  logic [RECORD_WIDTH-1:0] refill_record;
  logic                    engine_transfer;

  ring_egress_buffer #(
    .RECORD_WIDTH (RECORD_WIDTH),
    .GATE_WIDTH   (GATE_WIDTH)
  ) u_egress_buffer (
    .clk             (ring_clk),
    .rst             (ring_rst),
    .rst_early       (ring_rst_early),
    .eng_rst_early   (eng_rst_early),
    .scan_en         (scan_en),
    .claim_deliver   (consume_deliver),
    .claim_refill    (claim_refill),
    .room            (egress_room),
    .deliver         (decision_deliver),
    .decision_record (decision_record),
    .refill_valid    (refill_register_valid),
    .refill_record   (refill_record),
    .eng_out_tdata   (eng_out_tdata),
    .eng_out_tvalid  (eng_out_tvalid),
    .eng_out_tready  (eng_out_tready),
    .transfer        (engine_transfer),
    .stat_delivered  (stat_delivered)
  );

  // SPILL AND REFILL PORT
  ring_spill_port #(
    .RECORD_WIDTH (RECORD_WIDTH),
    .GATE_WIDTH   (GATE_WIDTH)
  ) u_spill_port (
    .clk                   (ring_clk),
    .rst                   (ring_rst),
    .scan_en               (scan_en),
    .class2_fill           (class2_fill),
    .consume_spill         (consume_spill),
    .spill                 (decision_spill),
    .decision_record       (decision_record),
    .fill_zero             (fill_zero),
    .spill_allowed         (spill_allowed),
    .own_class             (own_class),
    .egress_room           (egress_room),
    .engine_transfer       (engine_transfer),
    .claim_refill          (claim_refill),
    .refill_register_valid (refill_register_valid),
    .refill_record         (refill_record),
    .spill_valid           (spill_valid),
    .spill_data            (spill_data),
    .spill_credit          (spill_credit),
    .refill_req            (refill_req),
    .refill_valid          (refill_valid),
    .refill_data           ({refill_data[254:249], refill_data[247:0]}),
    .stat_spilled          (stat_spilled),
    .stat_refilled         (stat_refilled),
    .stat_fill             (stat_fill),
    .stat_class            (stat_class),
    .stat_draining         (stat_draining)
  );

  // SCAN
  // The chains are stitched after synthesis, which connects scan_in and scan_out.
  assign scan_out = 4'd0;

  // verilator lint_off UNUSEDSIGNAL
  logic unused_inputs;
  assign unused_inputs = ^{scan_in, test_mode, eng_in_tdata[255], eng_in_tdata[251:248], refill_data[255], refill_data[248]};
  // verilator lint_on UNUSEDSIGNAL

endmodule
