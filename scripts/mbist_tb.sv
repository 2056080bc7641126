`timescale 1ns / 100fs

module mbist_tb;

  localparam real RING_PERIOD_NS = 0.943;
  localparam real FAB_PERIOD_NS = 2.5;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam int  CYCLE_LIMIT = 20000;
  localparam int  WATCHDOG_CYCLES = 60000;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;

  // The derivative has one 256-bit macro a bank, so four pass flags and addresses in place of eight.
`ifdef MONKFISH_RING_WIDE
  localparam string BLOCK = "monkfish_ring_wide";
  localparam int    MACROS = 4;
`else
  localparam string BLOCK = "monkfish_ring";
  localparam int    MACROS = 8;
`endif
  localparam int    STATUS_BITS = 9 * MACROS + 2;

  logic ring_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic tck = 1'b0;
  logic ring_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  wire  tap_tdo;
  wire  tap_tdo_en;
  int   ring_cycles = 0;
  int   results = 0;                  // results file, +results=PATH
  int   scans = 0;

  // CLOCKS
  // The start offsets keep the three clocks apart.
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

  always @(posedge ring_clk) ring_cycles <= ring_cycles + 1;

  // BLOCK WITH IDLE ENGINES AND BUS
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
    .eng0_in_tdata   ('0), .eng0_in_tvalid (1'b0), .eng0_in_tready (), .eng0_out_tdata (), .eng0_out_tvalid (), .eng0_out_tready (1'b1),
    .eng1_in_tdata   ('0), .eng1_in_tvalid (1'b0), .eng1_in_tready (), .eng1_out_tdata (), .eng1_out_tvalid (), .eng1_out_tready (1'b1),
    .eng2_in_tdata   ('0), .eng2_in_tvalid (1'b0), .eng2_in_tready (), .eng2_out_tdata (), .eng2_out_tvalid (), .eng2_out_tready (1'b1),
    .eng3_in_tdata   ('0), .eng3_in_tvalid (1'b0), .eng3_in_tready (), .eng3_out_tdata (), .eng3_out_tvalid (), .eng3_out_tready (1'b1),
    .eng4_in_tdata   ('0), .eng4_in_tvalid (1'b0), .eng4_in_tready (), .eng4_out_tdata (), .eng4_out_tvalid (), .eng4_out_tready (1'b1),
    .eng5_in_tdata   ('0), .eng5_in_tvalid (1'b0), .eng5_in_tready (), .eng5_out_tdata (), .eng5_out_tvalid (), .eng5_out_tready (1'b1),
    .eng6_in_tdata   ('0), .eng6_in_tvalid (1'b0), .eng6_in_tready (), .eng6_out_tdata (), .eng6_out_tvalid (), .eng6_out_tready (1'b1),
    .eng7_in_tdata   ('0), .eng7_in_tvalid (1'b0), .eng7_in_tready (), .eng7_out_tdata (), .eng7_out_tvalid (), .eng7_out_tready (1'b1),
    .ahb_hsel        (1'b0),
    .ahb_haddr       ('0),
    .ahb_htrans      ('0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      ('0),
    .ahb_hready      (1'b1),
    .ahb_hrdata      (),
    .ahb_hreadyout   (),
    .ahb_hresp       (),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .tap_tdo_en      (tap_tdo_en),
    .scan_in         ('0),
    .scan_out        (),
    .scan_en         (1'b0),
    .test_mode       (1'b0)
  );

  // TAP MASTER
  // TMS and TDI change on the falling edge of tck, and TDO is taken on the rising edge.
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_idle(int cycles);
    logic ignored;
    repeat (cycles) tap_step(1'b0, 1'b0, ignored);
  endtask

  // From Run-Test/Idle through Shift-xR and back, bit 0 first. Every scan goes into the results file.
  task automatic tap_shift(input logic instruction, input int length, input logic [127:0] data_in,
                           output logic [127:0] data_out);
    logic ignored;
    realtime start_ns = $realtime;
    tap_step(1'b1, 1'b0, ignored);
    if (instruction) tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    data_out = '0;
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, data_in[bit_index], data_out[bit_index]);
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    scans++;
    $fdisplay(results, "scan %0d %s %0d bits in 0x%0h out 0x%0h from %.1f ns", scans, instruction ? "IR" : "DR",
              length, data_in & ((128'd1 << length) - 1), data_out, start_ns);
  endtask

  // SESSION
  initial begin
    logic [127:0] captured;
    logic [STATUS_BITS-1:0] status;
    int start_cycle;
    int end_cycle;
    int polls = 0;
    int failing = 0;
    string results_path = "mbist_results.txt";
    string verdict;
    logic [31:0] idcode_expected;
    logic [31:0] idcode;

    void'($value$plusargs("results=%s", results_path));
    if (!$value$plusargs("idcode=%h", idcode_expected)) begin
      $display("MBIST FAIL no +idcode=HEX given");
      $finish;
    end
    results = $fopen(results_path, "w");
    if (results == 0) begin
      $display("MBIST FAIL cannot write %s", results_path);
      $finish;
    end
    $fdisplay(results, "mbist results of %s, ring_clk %.3f ns, tck %.1f ns", BLOCK, RING_PERIOD_NS,
              TCK_PERIOD_NS);
    $fdisplay(results, "tap: trst_n low from 0.1 to 50.1 ns, then Test-Logic-Reset and two cycles of Run-Test/Idle");
    $fdisplay(results, "tap: IR 0x%0h is MBIST_CTRL and 0x%0h is MBIST_STATUS, values are hex with bit 0 shifted first",
              MBIST_CTRL, MBIST_STATUS);

    #0.1;
    ring_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    trst_n = 1'b0;
    #50;
    trst_n = 1'b1;
    #1.7;
    fab_rst_n = 1'b1;
    #2.3;
    ring_rst_n = 1'b1;
    repeat (100) @(posedge ring_clk);

    tap_step(1'b1, 1'b0, captured[0]);
    tap_idle(2);

    // Test-Logic-Reset selects IDCODE, which tells the revisions apart.
    tap_shift(1'b0, 32, '0, captured);
    idcode = captured[31:0];
    $display("mbist: IDCODE 0x%08h, expected 0x%08h", idcode, idcode_expected);
    $fdisplay(results, "idcode 0x%08h", idcode);

    tap_shift(1'b1, 4, 128'(MBIST_CTRL), captured);
    if (captured[3:0] !== 4'b0001) begin
      $display("MBIST FAIL Capture-IR gave %b, expected 0001", captured[3:0]);
      $finish;
    end

    // The session starts at Update-DR, the rising edge of tck after Exit1-DR.
    tap_shift(1'b0, 1, 128'd1, captured);
    start_cycle = ring_cycles;
    tap_shift(1'b1, 4, 128'(MBIST_STATUS), captured);

    do begin
      tap_shift(1'b0, STATUS_BITS, '0, captured);
      status = captured[STATUS_BITS-1:0];
      polls++;
    end while (!(status[0] === 1'b0 && status[1] === 1'b1));
    end_cycle = ring_cycles;

    $fdisplay(results, "cycles %0d ring_clk cycles from Update-DR of the start to the end of the last scan",
              end_cycle - start_cycle);
    for (int macro = 0; macro < MACROS; macro++) begin
      if (status[2 + macro] === 1'b1) begin
        $display("mbist: macro %0d pass", macro);
        $fdisplay(results, "macro %0d pass first_failing_address none", macro);
      end else begin
        $display("mbist: macro %0d FAIL, first failing address %0d", macro, status[2 + MACROS + 8 * macro +: 8]);
        $fdisplay(results, "macro %0d FAIL first_failing_address %0d", macro, status[2 + MACROS + 8 * macro +: 8]);
        failing++;
      end
    end
    $display("mbist: %0d status scans, from Update-DR of the start to the end of the last scan", polls);
    $display("FIGURE mbist_cycles %0d", end_cycle - start_cycle);
    if (idcode !== idcode_expected) begin
      verdict = $sformatf("MBIST FAIL IDCODE reads 0x%08h, expected 0x%08h", idcode, idcode_expected);
    end else if ($isunknown(status)) begin
      verdict = $sformatf("MBIST FAIL the status has unknown bits: %b", status);
    end else if (failing) begin
      verdict = $sformatf("MBIST FAIL %0d of %0d macros failing", failing, MACROS);
    end else if (end_cycle - start_cycle > CYCLE_LIMIT) begin
      verdict = $sformatf("MBIST FAIL %0d ring cycles, above %0d", end_cycle - start_cycle, CYCLE_LIMIT);
    end else begin
      verdict = $sformatf("MBIST PASS %0d ring cycles", end_cycle - start_cycle);
    end
    $display("%s", verdict);
    $fdisplay(results, "verdict %s", verdict);
    $fclose(results);
    $finish;
  end

  // WATCHDOG
  initial begin
    wait (ring_cycles == WATCHDOG_CYCLES);
    $display("MBIST FAIL no done after %0d ring cycles", WATCHDOG_CYCLES);
    $finish;
  end

endmodule
