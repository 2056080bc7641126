`timescale 1ns/1ps

module ring_tile_tb;

  localparam int STOP = 2;
  localparam int HISTORY = 4096;
  localparam int AGE_LIMIT = 32;
  localparam int CLASS2_FILL = 64;
  localparam int EGRESS_MARGIN = 12;    // cycles from link-in to the engine port, with tready stalls

  // CLOCK
  real  ring_period_ns = 0.943;
  real  ring_high_ns;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", ring_period_ns));
    ring_high_ns = $floor(ring_period_ns * 500.0 + 0.5) / 1000.0;
    #0.3;
    forever begin
      ring_clk = 1'b1;
      #(ring_high_ns);
      ring_clk = 1'b0;
      #(ring_period_ns - ring_high_ns);
    end
  end

  // PORTS
  logic         ring_rst = 1'b1;
  logic         ring_rst_early = 1'b1;
  logic         eng_rst_early = 1'b1;
  logic [255:0] ring_in_slot = '0;
  logic [15:0]  ring_in_token = '0;
  wire  [255:0] ring_out_slot;
  wire  [15:0]  ring_out_token;
  wire          eng_in_tready;
  wire  [255:0] eng_out_tdata;
  wire          eng_out_tvalid;
  logic         eng_out_tready = 1'b1;
  wire          spill_valid;
  wire          refill_req;
  wire  [3:0]   scan_out;

  // PRE_ENG_RST builds the bench on a tile without eng_rst_early, which then takes every pulse as a ring
  // reset.
  ring_tile dut (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .ring_rst_early  (ring_rst_early),
`ifndef PRE_ENG_RST
    .eng_rst_early   (eng_rst_early),
`endif
    .stop_id         (3'(STOP)),
    .ring_in_slot    (ring_in_slot),
    .ring_in_token   (ring_in_token),
    .ring_out_slot   (ring_out_slot),
    .ring_out_token  (ring_out_token),
    .eng_in_tdata    ('0),
    .eng_in_tvalid   (1'b0),
    .eng_in_tready   (eng_in_tready),
    .eng_out_tdata   (eng_out_tdata),
    .eng_out_tvalid  (eng_out_tvalid),
    .eng_out_tready  (eng_out_tready),
    .spill_valid     (spill_valid),
    .spill_data      (),
    .spill_credit    (1'b0),
    .refill_req      (refill_req),
    .refill_valid    (1'b0),
    .refill_data     ('0),
    .cfg_age_limit   (8'(AGE_LIMIT)),
    .cfg_class2_fill (8'(CLASS2_FILL)),
    .stat_delivered  (),
    .stat_spilled    (),
    .stat_refilled   (),
    .stat_fill       (),
    .stat_class      (),
    .stat_starving   (),
    .stat_draining   (),
    .scan_in         (4'd0),
    .scan_out        (scan_out),
    .scan_en         (1'b0),
    .test_mode       (1'b0)
  );

  // ERRORS
  // Each error is counted against the port that showed it, so that the summary tells the link from the
  // engine port.
  typedef enum int {AT_LINK, AT_ENGINE, AT_BENCH} error_place_t;

  int    bench_errors = 0;
  int    place_errors [3] = '{default: 0};
  int    edge_count = 0;
  string test_name = "link";
  int    seed = 1;

  function automatic void fail(string text, error_place_t place = AT_BENCH);
    bench_errors++;
    place_errors[place]++;
    if (bench_errors <= 40)
      $display("BENCH ERROR t=%0t edge %0d: %s", $realtime, edge_count, text);
  endfunction

  // SCHEDULE
  // Index e holds what the tile samples at edge e: the slot at ring_in and the resets.
  logic [255:0] slot_at [HISTORY];
  bit           rst_at [HISTORY];
  bit           early_at [HISTORY];
  bit           engine_early_at [HISTORY];
  bit           ready_at [HISTORY];

  function automatic void clear_schedule();
    for (int e = 0; e < HISTORY; e++) begin
      slot_at[e] = '0;
      rst_at[e] = 1'b0;
      early_at[e] = 1'b0;
      engine_early_at[e] = 1'b0;
      ready_at[e] = 1'b1;
    end
  endfunction

  // A reset pulse of length cycles: ring_rst_early at edges first to first + length - 1, ring_rst one
  // edge later. A ring reset drives eng_rst_early with ring_rst_early. An MBIST session leaves it low,
  // so that the record on offer stays until the engine takes it.
  function automatic void reset_pulse(int first, int length, bit session = 1'b0);
    for (int e = first; e < first + length; e++) begin
      early_at[e] = 1'b1;
      engine_early_at[e] = !session;
      rst_at[e + 1] = 1'b1;
    end
  endfunction

  int unsigned serial = 0;

  function automatic logic [255:0] record_for(int dest);
    logic [255:0] slot = '0;
    serial++;
    slot[255] = 1'b1;
    slot[254:252] = 3'(dest);
    slot[251:249] = 3'((STOP + 5) % 8);
    slot[247:0] = {$urandom, $urandom, $urandom, 184'(serial)};
    return slot;
  endfunction

  function automatic int other_stop();
    int dest;
    do dest = $urandom_range(7); while (dest == STOP);
    return dest;
  endfunction

  // LINK-OUT MODEL
  // A slot sampled at link-in at edge e leaves link-out at edge e + 2, unless ring_rst is 1 at any of the
  // three edges. A record for the stop itself is consumed and leaves its slot empty.
  int passed = 0;
  int discarded = 0;

  function automatic void check_link_out(int e);
    logic [255:0] expected;
    bit           reset_seen;
    if (e < 2)
      return;
    reset_seen = rst_at[e - 2] || rst_at[e - 1] || rst_at[e];
    expected = slot_at[e - 2];
    if (ring_out_slot[255] === 1'b1) begin
      if (reset_seen)
        fail($sformatf("link-out holds a record that entered link-in at edge %0d, before a reset", e - 2),
             AT_LINK);
      else if (expected[255] !== 1'b1 || expected[254:252] == 3'(STOP))
        fail($sformatf("link-out holds a record, expected an empty slot (serial %0d)", ring_out_slot[31:0]),
             AT_LINK);
      else if (ring_out_slot !== expected)
        fail($sformatf("link-out holds serial %0d, expected %0d", ring_out_slot[31:0], expected[31:0]), AT_LINK);
      else
        passed++;
    end else if (ring_out_slot[255] !== 1'b0) begin
      fail("link-out valid is unknown", AT_LINK);
    end else if (expected[255] && expected[254:252] != 3'(STOP)) begin
      if (reset_seen)
        discarded++;
      else
        fail($sformatf("record serial %0d from link-in at edge %0d did not reach link-out", expected[31:0],
                       e - 2), AT_LINK);
    end
  endfunction

  // ENGINE PORT MODEL
  // Records for the stop are delivered in order. A reset discards every record that entered link-in
  // before it, so none of them may reach the engine after the reset's first edge, but for the record on
  // offer at an edge of a session, which the engine may still take.
  logic [255:0] owed [$];
  int           owed_entry [$];
  int           delivered = 0;
  int           last_reset_edge = -1;
  int unsigned  latest_serial = 0;
  int unsigned  serial_at_reset = 0;
  bit           offer_held = 1'b0;
  logic [255:0] offer_data;

  function automatic logic [255:0] as_delivered(logic [255:0] slot);
    logic [255:0] data = slot;
    data[255] = 1'b0;
    data[248] = 1'b0;
    return data;
  endfunction

  function automatic void engine_edge(int e, bit transfer);
    if (transfer) begin
      if (last_reset_edge >= 0 && eng_out_tdata[31:0] <= serial_at_reset &&
          (owed.size() == 0 || eng_out_tdata !== as_delivered(owed[0])))
        fail($sformatf("engine took serial %0d, which entered link-in before the reset at edge %0d",
                       eng_out_tdata[31:0], last_reset_edge), AT_ENGINE);
      else if (owed.size() == 0)
        fail($sformatf("engine took serial %0d, which no record owes", eng_out_tdata[31:0]), AT_ENGINE);
      else if (eng_out_tdata !== as_delivered(owed[0]))
        fail($sformatf("engine took serial %0d, expected %0d", eng_out_tdata[31:0], owed[0][31:0]), AT_ENGINE);
      else begin
        delivered++;
        void'(owed.pop_front());
        void'(owed_entry.pop_front());
      end
    end
    if (slot_at[e][255])
      latest_serial = slot_at[e][31:0];
    if (rst_at[e]) begin
      bit keep = offer_held && !engine_early_at[e] && !engine_early_at[e - 1] && owed.size() > 0;
      last_reset_edge = e;
      serial_at_reset = latest_serial;
      if (keep && offer_data !== as_delivered(owed[0]))
        fail($sformatf("the record on offer is serial %0d, expected %0d", offer_data[31:0], owed[0][31:0]),
             AT_ENGINE);
      while (owed.size() > (keep ? 1 : 0)) begin
        void'(owed.pop_back());
        void'(owed_entry.pop_back());
      end
      if (keep)
        owed_entry[0] = e;
    end else if (slot_at[e][255] && slot_at[e][254:252] == 3'(STOP)) begin
      owed.push_back(slot_at[e]);
      owed_entry.push_back(e);
    end
    if (owed.size() > 0 && e - owed_entry[0] > EGRESS_MARGIN + 8)
      fail($sformatf("serial %0d from link-in at edge %0d was not delivered", owed[0][31:0], owed_entry[0]),
           AT_ENGINE);
  endfunction

  // AXI4-Stream on eng_out: an offer holds until it is taken, unless a ring reset drops it.
  function automatic void engine_hold(int e, bit transfer);
    bit reset_now = engine_early_at[e + 1] || engine_early_at[e];
    if (offer_held && !reset_now) begin
      if (eng_out_tvalid !== 1'b1)
        fail("eng_out_tvalid fell before the engine took the record", AT_ENGINE);
      else if (eng_out_tdata !== offer_data)
        fail("eng_out_tdata changed before the engine took the record", AT_ENGINE);
    end
    if (eng_out_tvalid === 1'b1 && engine_early_at[e + 1])
      fail("eng_out_tvalid is 1 while eng_rst_early is 1", AT_ENGINE);
    offer_held = eng_out_tvalid === 1'b1 && !transfer;
    offer_data = eng_out_tdata;
  endfunction

  // DRIVER AND CHECKS
  // Inputs for edge e + 1 are set at the falling edge after edge e, and the outputs of edge e are read
  // there. eng_out_tvalid follows ring_rst_early within the cycle, so it is read after the inputs change.
  bit running = 1'b0;
  int last_edge = 0;

  always @(posedge ring_clk)
    edge_count <= edge_count + 1;

  always @(negedge ring_clk) begin
    automatic int e = edge_count;
    bit transfer;
    if (running)
      check_link_out(e);
    ring_in_slot = slot_at[e + 1];
    ring_rst_early = early_at[e + 1];
    eng_rst_early = engine_early_at[e + 1];
    ring_rst = rst_at[e + 1];
    eng_out_tready = ready_at[e + 1];
    #0.05;
    transfer = eng_out_tvalid === 1'b1 && eng_out_tready;
    if (running) begin
      if ($isunknown(eng_out_tvalid) || $isunknown(eng_in_tready))
        fail("an engine handshake output is unknown", AT_ENGINE);
      if (spill_valid !== 1'b0 || refill_req !== 1'b0)
        fail("the stop spilled or refilled, which this bench does not serve");
      engine_hold(e, transfer);
      engine_edge(e + 1, transfer);
    end
  end

  // RUNS
  // link: a lone record for another stop enters link-in at edge n, a reset pulse of 1 to 3 cycles
  // starts with ring_rst_early at an edge from n - 3 to n + 3.
  // traffic: a record in every slot, about one in six for the stop and never two within four slots, so
  // that the egress buffer never fills, tready low for single cycles, and reset pulses of 1 to 3 cycles at
  // random gaps.
  // session: the same traffic with MBIST sessions of 4 to 20 cycles, in which eng_rst_early stays low.
  task automatic plan_link(ref int e);
    for (int length = 1; length <= 3; length++)
      for (int offset = -3; offset <= 3; offset++) begin
        slot_at[e] = record_for(other_stop());
        reset_pulse(e + offset, length);
        e += 16;
      end
  endtask

  task automatic plan_traffic(ref int e, input int pulses, input bit session = 1'b0);
    int last = e + 40 * pulses;
    int own_gap = 0;
    for (int k = e; k < last; k++) begin
      own_gap++;
      if (own_gap >= 4 && $urandom_range(2) == 0) begin
        slot_at[k] = record_for(STOP);
        own_gap = 0;
      end else begin
        slot_at[k] = record_for(other_stop());
      end
      ready_at[k] = ready_at[k - 1] ? $urandom_range(3) != 0 : 1'b1;
    end
    for (int p = 0; p < pulses; p++)
      if (session)
        reset_pulse(e + 40 * p + $urandom_range(8, 16), $urandom_range(4, 20), 1'b1);
      else
        reset_pulse(e + 40 * p + $urandom_range(8, 30), $urandom_range(1, 3));
    e = last;
  endtask

  initial begin
    automatic int e = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("BENCH START test=%s seed=%0d ring period %0.3f ns", test_name, seed, ring_period_ns);

    // Power-up reset, then the run's plan, then a quiet tail that drains the stop.
    clear_schedule();
    reset_pulse(0, 8);
    e = 20;
    case (test_name)
      "link": plan_link(e);
      "traffic": plan_traffic(e, 60);
      "session": plan_traffic(e, 60, 1'b1);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    last_edge = e + 30;
    if (last_edge >= HISTORY - 4)
      $fatal(1, "the plan runs past the bench's history");

    wait (edge_count == 12);
    @(negedge ring_clk);
    running = 1'b1;
    wait (edge_count == last_edge);
    @(negedge ring_clk);
    if (owed.size() > 0)
      fail($sformatf("%0d records for the stop were never delivered", owed.size()), AT_ENGINE);
    if (test_name != "link" && delivered == 0)
      fail("no record reached the engine", AT_ENGINE);
    $display("BENCH NOTE %0d records passed, %0d discarded by resets, %0d delivered to the engine", passed,
             discarded, delivered);
    $display("BENCH NOTE errors at link-out %0d, at the engine port %0d, of the bench %0d", place_errors[AT_LINK],
             place_errors[AT_ENGINE], place_errors[AT_BENCH]);
    if (bench_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", bench_errors);
    $finish;
  end

endmodule
