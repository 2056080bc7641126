`timescale 1ns / 100fs

module reset_x_tb;

  localparam real RING_PERIOD_NS = 0.943;
  localparam real FAB_PERIOD_NS = 2.5;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam real RESET_NS = 50.0;
  localparam real JUDGED_FROM_NS = 40.0;  // every reset has had its minimum length
  localparam int  RUN_CYCLES = 400;

  logic         ring_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         tck = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         fab_rst_n = 1'b1;
  logic         trst_n = 1'b1;
  logic [255:0] eng0_in_tdata = '0;
  logic         eng0_in_tvalid = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         tap_tms = 1'b1;
  wire  [7:0]   in_tready;
  wire  [7:0]   out_tvalid;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire          tap_tdo_en;
  logic         judged = 1'b0;
  int           unknowns = 0;

  // CLOCKS
  initial begin
    #0.31;
    forever #(RING_PERIOD_NS / 2) ring_clk = !ring_clk;
  end

  initial begin
    #0.77;
    forever #(FAB_PERIOD_NS / 2) fab_clk = !fab_clk;
  end

  initial begin
    #3.3;
    forever #(TCK_PERIOD_NS / 2) tck = !tck;
  end

  // BLOCK
`ifdef MONKFISH_RING_WIDE
  monkfish_ring_wide dut (
`else
  monkfish_ring dut (
`endif
    .ring_clk        (ring_clk),
    .fab_clk         (fab_clk),
    .tck             (tck),
    .ring_rst_n      (ring_rst_n),
    .fab_rst_n       (fab_rst_n),
    .trst_n          (trst_n),
    .eng0_in_tdata   (eng0_in_tdata), .eng0_in_tvalid (eng0_in_tvalid), .eng0_in_tready (in_tready[0]), .eng0_out_tdata (), .eng0_out_tvalid (out_tvalid[0]), .eng0_out_tready (1'b1),
    .eng1_in_tdata   ('0), .eng1_in_tvalid (1'b0), .eng1_in_tready (in_tready[1]), .eng1_out_tdata (), .eng1_out_tvalid (out_tvalid[1]), .eng1_out_tready (1'b1),
    .eng2_in_tdata   ('0), .eng2_in_tvalid (1'b0), .eng2_in_tready (in_tready[2]), .eng2_out_tdata (), .eng2_out_tvalid (out_tvalid[2]), .eng2_out_tready (1'b1),
    .eng3_in_tdata   ('0), .eng3_in_tvalid (1'b0), .eng3_in_tready (in_tready[3]), .eng3_out_tdata (), .eng3_out_tvalid (out_tvalid[3]), .eng3_out_tready (1'b1),
    .eng4_in_tdata   ('0), .eng4_in_tvalid (1'b0), .eng4_in_tready (in_tready[4]), .eng4_out_tdata (), .eng4_out_tvalid (out_tvalid[4]), .eng4_out_tready (1'b1),
    .eng5_in_tdata   ('0), .eng5_in_tvalid (1'b0), .eng5_in_tready (in_tready[5]), .eng5_out_tdata (), .eng5_out_tvalid (out_tvalid[5]), .eng5_out_tready (1'b1),
    .eng6_in_tdata   ('0), .eng6_in_tvalid (1'b0), .eng6_in_tready (in_tready[6]), .eng6_out_tdata (), .eng6_out_tvalid (out_tvalid[6]), .eng6_out_tready (1'b1),
    .eng7_in_tdata   ('0), .eng7_in_tvalid (1'b0), .eng7_in_tready (in_tready[7]), .eng7_out_tdata (), .eng7_out_tvalid (out_tvalid[7]), .eng7_out_tready (1'b1),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      ('0),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hrdata      (),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .tap_tms         (tap_tms),
    .tap_tdi         (1'b0),
    .tap_tdo         (),
    .tap_tdo_en      (tap_tdo_en),
    .scan_in         ('0),
    .scan_out        (),
    .scan_en         (1'b0),
    .test_mode       (1'b0)
  );

  // X CHECK
  // Each output is taken in the middle of its clock's cycle, tap_tdo_en on the rising edge of tck.
  task automatic report(string name, logic value);
    if ($isunknown(value)) begin
      if (unknowns < 10) $display("resetx: %s is %b at %0.3f ns", name, value, $realtime);
      unknowns++;
    end
  endtask

  always @(negedge ring_clk) begin
    if (judged) begin
      for (int engine = 0; engine < 8; engine++) begin
        report($sformatf("eng%0d_in_tready", engine), in_tready[engine]);
        report($sformatf("eng%0d_out_tvalid", engine), out_tvalid[engine]);
      end
    end
  end

  always @(negedge fab_clk) begin
    if (judged) begin
      report("ahb_hreadyout", ahb_hreadyout);
      report("ahb_hresp", ahb_hresp);
    end
  end

  always @(posedge tck) begin
    if (judged) report("tap_tdo_en", tap_tdo_en);
  end

  // RESET FROM X, THEN SOME ACTIVITY
  // The pins fall after time 0, so that the asynchronous resets see an edge.
  initial begin
    #0.1;
    ring_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    trst_n = 1'b0;
    #(JUDGED_FROM_NS - 0.1);
    judged = 1'b1;
    #(RESET_NS - JUDGED_FROM_NS);
    fab_rst_n = 1'b1;
    #1.7;
    trst_n = 1'b1;
    #2.3;
    ring_rst_n = 1'b1;
  end

  // One record from engine 0 to stop 1. Inputs change on the falling edges.
  initial begin
    @(posedge ring_rst_n);
    repeat (40) @(posedge ring_clk);
    @(negedge ring_clk);
    eng0_in_tdata[254:252] = 3'd1;
    eng0_in_tvalid = 1'b1;
    do @(posedge ring_clk); while (in_tready[0] !== 1'b1);
    @(negedge ring_clk);
    eng0_in_tvalid = 1'b0;
  end

  // A read of ID on the bus.
  initial begin
    @(posedge fab_rst_n);
    repeat (8) @(posedge fab_clk);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 12'h000;
    do @(posedge fab_clk); while (ahb_hreadyout !== 1'b1);
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  end

  // Through Shift-IR and Shift-DR once.
  logic tms_walk [20] = '{0, 1, 1, 0, 0, 0, 0, 0, 1, 1, 0, 1, 0, 0, 0, 0, 0, 1, 1, 0};

  initial begin
    @(posedge trst_n);
    foreach (tms_walk[step]) begin
      @(negedge tck);
      tap_tms = tms_walk[step];
    end
  end

  // VERDICT
  initial begin
    @(posedge ring_rst_n);
    repeat (RUN_CYCLES) @(posedge ring_clk);
    $display("resetx: control outputs judged from %0.1f ns to %0.3f ns", JUDGED_FROM_NS, $realtime);
    if (unknowns) begin
      $display("RESETX FAIL %0d unknown control output samples", unknowns);
    end else begin
      $display("RESETX PASS");
    end
    $finish;
  end

endmodule
