`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_BLOCK
  localparam int CHAINS = 32;
`else
  localparam int CHAINS = 4;
`endif
  localparam int FLUSH = 2048;          // longer than any chain
  localparam int TAIL = 2048;
  localparam int CYCLES = FLUSH + 16 + TAIL;
  localparam int MARKER = 6;            // a run of six, which 0011 never makes
  localparam real PERIOD_NS = 10.0;

  logic               clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;
  logic [CHAINS-1:0]  sent [CYCLES];
  logic [CHAINS-1:0]  seen [CYCLES];

  always #(PERIOD_NS / 2) clk = !clk;

  // DESIGN IN SHIFT
`ifdef SCAN_BLOCK
`ifdef MONKFISH_RING_WIDE
  monkfish_ring_wide dut (
`else
  monkfish_ring dut (
`endif
    .ring_clk        (clk),
    .fab_clk         (clk),
    .tck             (1'b0),
    .ring_rst_n      (1'b1),
    .fab_rst_n       (1'b1),
    .trst_n          (1'b0),
    .eng0_in_tdata   ('0), .eng0_in_tvalid (1'b0), .eng0_in_tready (), .eng0_out_tdata (), .eng0_out_tvalid (), .eng0_out_tready (1'b0),
    .eng1_in_tdata   ('0), .eng1_in_tvalid (1'b0), .eng1_in_tready (), .eng1_out_tdata (), .eng1_out_tvalid (), .eng1_out_tready (1'b0),
    .eng2_in_tdata   ('0), .eng2_in_tvalid (1'b0), .eng2_in_tready (), .eng2_out_tdata (), .eng2_out_tvalid (), .eng2_out_tready (1'b0),
    .eng3_in_tdata   ('0), .eng3_in_tvalid (1'b0), .eng3_in_tready (), .eng3_out_tdata (), .eng3_out_tvalid (), .eng3_out_tready (1'b0),
    .eng4_in_tdata   ('0), .eng4_in_tvalid (1'b0), .eng4_in_tready (), .eng4_out_tdata (), .eng4_out_tvalid (), .eng4_out_tready (1'b0),
    .eng5_in_tdata   ('0), .eng5_in_tvalid (1'b0), .eng5_in_tready (), .eng5_out_tdata (), .eng5_out_tvalid (), .eng5_out_tready (1'b0),
    .eng6_in_tdata   ('0), .eng6_in_tvalid (1'b0), .eng6_in_tready (), .eng6_out_tdata (), .eng6_out_tvalid (), .eng6_out_tready (1'b0),
    .eng7_in_tdata   ('0), .eng7_in_tvalid (1'b0), .eng7_in_tready (), .eng7_out_tdata (), .eng7_out_tvalid (), .eng7_out_tready (1'b0),
    .ahb_hsel        (1'b0),
    .ahb_haddr       ('0),
    .ahb_htrans      ('0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       ('0),
    .ahb_hwdata      ('0),
    .ahb_hready      (1'b1),
    .ahb_hrdata      (),
    .ahb_hreadyout   (),
    .ahb_hresp       (),
    .tap_tms         (1'b1),
    .tap_tdi         (1'b0),
    .tap_tdo         (),
    .tap_tdo_en      (),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_en         (1'b1),
    .test_mode       (1'b1)
  );
`else
  ring_tile dut (
    .ring_clk        (clk),
    .ring_rst        (1'b0),
    .ring_rst_early  (1'b0),
    .eng_rst_early   (1'b0),
    .ring_in_slot    ('0),
    .ring_in_token   ('0),
    .ring_out_slot   (),
    .ring_out_token  (),
    .eng_in_tdata    ('0),
    .eng_in_tvalid   (1'b0),
    .eng_in_tready   (),
    .eng_out_tdata   (),
    .eng_out_tvalid  (),
    .eng_out_tready  (1'b0),
    .spill_valid     (),
    .spill_data      (),
    .spill_credit    (1'b0),
    .refill_req      (),
    .refill_valid    (1'b0),
    .refill_data     ('0),
    .cfg_age_limit   ('0),
    .cfg_class2_fill ('0),
    .stat_delivered  (),
    .stat_spilled    (),
    .stat_refilled   (),
    .stat_fill       (),
    .stat_class      (),
    .stat_starving   (),
    .stat_draining   (),
    .stop_id         ('0),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_en         (1'b1),
    .test_mode       (1'b1)
  );
`endif

  // PATTERN
  // Each chain gets 0011 repeating at its own phase, so that merged chains differ. Right after the
  // flush comes the marker, a run of ones with a zero on either side.
  function automatic logic pattern(int chain, int cycle);
    if (cycle == FLUSH || cycle == FLUSH + MARKER + 1) begin
      return 1'b0;
    end
    if (cycle > FLUSH && cycle <= FLUSH + MARKER) begin
      return 1'b1;
    end
    return ((cycle + chain) % 4) >= 2;
  endfunction

  // SHIFT
  // Inputs change on the falling edge, and the outputs are sampled just before the rising edge.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      sent[cycle] = scan_in;
      #(PERIOD_NS / 2 - 0.1);
      seen[cycle] = scan_out;
    end
    judge();
    $finish;
  end

  // VERDICT
  // The marker leaves a chain of L flops L cycles after it went in, inverted when L is odd. Every bit
  // from the end of the flush on must then match, with nothing unknown. The passing chains together
  // must hold as many flops as +flops gives, the scan flops of the netlist.
  task automatic judge();
    int failures = 0;
    int flops = 0;
    int expected = -1;
    void'($value$plusargs("flops=%d", expected));
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = -1;
      int mismatches = 0;
      int first_bad = -1;
      logic inverted;
      for (int cycle = FLUSH; cycle + MARKER <= CYCLES && length < 0; cycle++) begin
        logic run_high = 1'b1;
        logic run_low = 1'b1;
        for (int offset = 0; offset < MARKER; offset++) begin
          run_high &= seen[cycle + offset][chain] === 1'b1;
          run_low &= seen[cycle + offset][chain] === 1'b0;
        end
        if (run_high || run_low) begin
          length = cycle - FLUSH - 1;
          inverted = run_low;
        end
      end
      if (length < 1 || length >= FLUSH) begin
        $display("scan: chain %0d FAIL, no marker came out within %0d cycles", chain, FLUSH - 1);
        failures++;
        continue;
      end
      if (inverted != length[0]) begin
        $display("scan: chain %0d FAIL, length %0d but the data is %0sinverted", chain, length,
                 inverted ? "" : "not ");
        failures++;
        continue;
      end
      for (int cycle = FLUSH; cycle < CYCLES; cycle++) begin
        if (seen[cycle][chain] !== (sent[cycle - length][chain] ^ inverted)) begin
          mismatches++;
          if (first_bad < 0) first_bad = cycle;
        end
      end
      if (mismatches) begin
        $display("scan: chain %0d FAIL, length %0d, %0d bits wrong, the first at shift cycle %0d", chain,
                 length, mismatches, first_bad);
        failures++;
        continue;
      end
      $display("scan: chain %0d length %0d %0s", chain, length, inverted ? "inverted" : "not inverted");
      flops += length;
    end
    $display("scan: %0d chains, %0d flops on passing chains, %0d scan flops in the netlist", CHAINS, flops,
             expected);
    if (failures) begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    end else if (flops != expected) begin
      $display("SCAN FAIL the chains hold %0d flops, the netlist has %0d", flops, expected);
    end else begin
      $display("SCAN PASS %0d chains, %0d flops", CHAINS, flops);
    end
  endtask

endmodule
