`timescale 1ns/1ps

module reset_split_tb;

  localparam real FAB_PERIOD_NS = 2.5;
  localparam real WINDOW_NS = 0.010;      // the link reset is unknown this long around its edge
  localparam int  RING_RESET_CYCLES = 40; // above the minimum of 32
  localparam int  FAB_RESET_CYCLES = 8;   // above the minimum of 4
  localparam real TAP_RESET_NS = 25.0;    // above the minimum of 10 ns
  localparam int  MARCH_CYCLES = 2560;
  localparam int  SESSION_HELD_MAX = MARCH_CYCLES + 200;
  localparam int  MACROS = 8;
  localparam int  STATUS_BITS = 9 * MACROS + 2;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] ID_VALUE = 32'h4D4B_5202;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_AGE_LIMIT = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;

  // CLOCKS
  // ring_clk and fab_clk run free. tck is driven by the TAP steps, each rising edge 0.3 ns after a ring_clk
  // edge, so that an Update-DR has a known place among the ring edges.
  real     ring_period_ns = 0.943;
  real     ring_high_ns;
  logic    ring_clk = 1'b0;
  logic    fab_clk = 1'b0;
  logic    tck = 1'b0;
  longint  ring_edges = 0;
  longint  fab_edges = 0;
  realtime ring_edge_time = 0;
  realtime fab_edge_time = 0;
  realtime tck_edge_time = -1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", ring_period_ns));
    ring_high_ns = $floor(ring_period_ns * 500.0 + 0.5) / 1000.0;
    #0.31;
    forever begin
      ring_clk = 1'b1;
      #(ring_high_ns);
      ring_clk = 1'b0;
      #(ring_period_ns - ring_high_ns);
    end
  end

  initial begin
    #0.77;
    forever #(FAB_PERIOD_NS / 2.0) fab_clk = !fab_clk;
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    ring_edge_time = $realtime;
  end

  always @(posedge fab_clk) begin
    fab_edges++;
    fab_edge_time = $realtime;
  end

  always @(posedge tck)
    tck_edge_time = $realtime;

  // PORTS
  logic         ring_rst_n = 1'b1;
  logic         fab_rst_n = 1'b1;
  logic         trst_n = 1'b1;
  logic [255:0] in_tdata [8];
  logic [7:0]   in_tvalid = '0;
  wire  [7:0]   in_tready;
  wire  [255:0] out_tdata [8];
  wire  [7:0]   out_tvalid;
  logic [7:0]   out_tready = '1;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  wire          tap_tdo;
  wire          tap_tdo_en;

  initial
    foreach (in_tdata[e])
      in_tdata[e] = '0;

  monkfish_ring dut (
    .ring_clk        (ring_clk),
    .fab_clk         (fab_clk),
    .tck             (tck),
    .ring_rst_n      (ring_rst_n),
    .fab_rst_n       (fab_rst_n),
    .trst_n          (trst_n),
    .eng0_in_tdata   (in_tdata[0]), .eng0_in_tvalid (in_tvalid[0]), .eng0_in_tready (in_tready[0]),
    .eng0_out_tdata  (out_tdata[0]), .eng0_out_tvalid (out_tvalid[0]), .eng0_out_tready (out_tready[0]),
    .eng1_in_tdata   (in_tdata[1]), .eng1_in_tvalid (in_tvalid[1]), .eng1_in_tready (in_tready[1]),
    .eng1_out_tdata  (out_tdata[1]), .eng1_out_tvalid (out_tvalid[1]), .eng1_out_tready (out_tready[1]),
    .eng2_in_tdata   (in_tdata[2]), .eng2_in_tvalid (in_tvalid[2]), .eng2_in_tready (in_tready[2]),
    .eng2_out_tdata  (out_tdata[2]), .eng2_out_tvalid (out_tvalid[2]), .eng2_out_tready (out_tready[2]),
    .eng3_in_tdata   (in_tdata[3]), .eng3_in_tvalid (in_tvalid[3]), .eng3_in_tready (in_tready[3]),
    .eng3_out_tdata  (out_tdata[3]), .eng3_out_tvalid (out_tvalid[3]), .eng3_out_tready (out_tready[3]),
    .eng4_in_tdata   (in_tdata[4]), .eng4_in_tvalid (in_tvalid[4]), .eng4_in_tready (in_tready[4]),
    .eng4_out_tdata  (out_tdata[4]), .eng4_out_tvalid (out_tvalid[4]), .eng4_out_tready (out_tready[4]),
    .eng5_in_tdata   (in_tdata[5]), .eng5_in_tvalid (in_tvalid[5]), .eng5_in_tready (in_tready[5]),
    .eng5_out_tdata  (out_tdata[5]), .eng5_out_tvalid (out_tvalid[5]), .eng5_out_tready (out_tready[5]),
    .eng6_in_tdata   (in_tdata[6]), .eng6_in_tvalid (in_tvalid[6]), .eng6_in_tready (in_tready[6]),
    .eng6_out_tdata  (out_tdata[6]), .eng6_out_tvalid (out_tvalid[6]), .eng6_out_tready (out_tready[6]),
    .eng7_in_tdata   (in_tdata[7]), .eng7_in_tvalid (in_tvalid[7]), .eng7_in_tready (in_tready[7]),
    .eng7_out_tdata  (out_tdata[7]), .eng7_out_tvalid (out_tvalid[7]), .eng7_out_tready (out_tready[7]),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .tap_tdo_en      (tap_tdo_en),
    .scan_in         ('0),
    .scan_out        (),
    .scan_en         (1'b0),
    .test_mode       (1'b0)
  );

  // NETLIST ACCESS
  // The generated file names the netlist's flops: every flop of the block for the X check, the first stage
  // of each synchronizer, and the flops that drive the link resets and the toggles.
  `include "reset_split_netlist.svh"

  // ERRORS
  int    errors = 0;
  string case_name = "read";
  int    split_edge = 1;
  int    resolve_mask = -1;
  bit    settle_all = 1'b0;
  int    seed = 1;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("split: FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("split: %s", text);
  endfunction

  // SPLIT RESET
  // The pin falls half a window before the chosen edge. For the window, the flop that drives the link reset
  // (and the TAP's start toggle where the TAP clears it) holds X, so each flop of the receiving domain may
  // take the reset at that edge or not. Synchronizer first stages left unknown then settle to 0 or 1, from
  // resolve_mask bit by bit or at random, as a real synchronizer does. With +settle=all every other flop
  // that took X settles at random too, which shows what a split does to the logic after it.
  logic    before_flops [SPLIT_FLOPS];
  logic    after_flops [SPLIT_FLOPS];

  task automatic wait_until(realtime t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  task automatic split_reset(string pin, string roles [$], string clock, realtime target);
    logic    kept [$];
    int      settled = 0;
    realtime opened;
    wait_until(target - 1.0);
    sample_flops(before_flops);
    if (target - WINDOW_NS / 2.0 < $realtime)
      fail($sformatf("the split at %0.3f ns was asked for too late", target));
    wait_until(target - WINDOW_NS / 2.0);
    opened = $realtime;
    case (pin)
      "ring_rst_n": ring_rst_n = 1'b0;
      "fab_rst_n":  fab_rst_n = 1'b0;
      "trst_n":     trst_n = 1'b0;
      default:      fail($sformatf("no pin %s", pin));
    endcase
    #0.001;
    foreach (roles[r]) begin
      kept.push_back(role_value(roles[r]));
      role_set(roles[r], 1'bx);
    end
    wait_until(target + WINDOW_NS / 2.0);
    foreach (roles[r])
      role_set(roles[r], kept[r]);
    for (int m = 0; m < SPLIT_META; m++)
      if ($isunknown(meta_value(m))) begin
        logic value = resolve_mask < 0 ? 1'($urandom) : 1'(resolve_mask >> settled);
        meta_set(m, value);
        note($sformatf("%s settled to %0d", meta_name(m), value));
        settled++;
      end
    note($sformatf("%s fell at %0.3f ns, %0d synchronizer stages settled", pin, opened, settled));
    sample_flops(after_flops);
    for (int i = 0, shown = 0; i < SPLIT_FLOPS; i++)
      if (!$isunknown(before_flops[i]) && $isunknown(after_flops[i])) begin
        if (shown++ < 12)
          note($sformatf("%s took X at the split edge", flop_name(i)));
        if (settle_all) begin
          logic value = 1'($urandom);
          flop_set(i, value);
          note($sformatf("%s settled to %0d", flop_name(i), value));
        end
      end
    if ((clock == "ring" ? ring_edge_time : fab_edge_time) < opened)
      fail($sformatf("no %s_clk edge lies in the window", clock));
    if (clock != "ring" && ring_edge_time >= opened)
      note("a ring_clk edge lies in the window as well");
    if (clock != "fab" && fab_edge_time >= opened)
      note("a fab_clk edge lies in the window as well");
    if (tck_edge_time >= opened)
      note("a tck edge lies in the window as well");
  endtask

  // No flop that was known before the split may be unknown once the resets have settled.
  task automatic check_flops(string when);
    int unknown = 0;
    sample_flops(after_flops);
    for (int i = 0; i < SPLIT_FLOPS; i++)
      if (!$isunknown(before_flops[i]) && $isunknown(after_flops[i])) begin
        if (unknown < 12)
          fail($sformatf("flop %s is unknown %s", flop_name(i), when));
        unknown++;
      end
    note($sformatf("%0d flops checked %s, %0d unknown", SPLIT_FLOPS, when, unknown));
  endtask

  // ENGINES
  int delivered [8] = '{default: 0};

  always @(posedge ring_clk)
    for (int e = 0; e < 8; e++)
      if (out_tvalid[e] === 1'b1 && out_tready[e])
        delivered[e]++;

  task automatic send_records(int engine, int dest, int count);
    for (int k = 0; k < count; k++) begin
      int cycles = 0;
      @(negedge ring_clk);
      in_tdata[engine] = {1'b0, 3'(dest), 3'(engine), 1'b0, 216'd0, 16'(engine), 16'(k)};
      in_tvalid[engine] = 1'b1;
      do begin
        @(posedge ring_clk);
        cycles++;
      end while (in_tready[engine] !== 1'b1 && cycles < 2000);
      if (cycles >= 2000)
        fail($sformatf("engine %0d could not send", engine));
      @(negedge ring_clk);
      in_tvalid[engine] = 1'b0;
    end
  endtask

  task automatic wait_ring_up(string when);
    int cycles = 0;
    while (in_tready !== 8'hff && cycles < 4000) begin
      @(posedge ring_clk);
      cycles++;
    end
    if (in_tready !== 8'hff)
      fail($sformatf("the ring did not come up %s (in_tready %b)", when, in_tready));
  endtask

  // AHB MASTER
  // Inputs change at falling edges, and the slave's outputs are read there. The bus has one slave, so HREADY
  // is HREADYOUT.
  event    address_taken;
  realtime address_edge_time;

  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                              output logic error, output int waits);
    int cycles = 0;
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    while (ahb_hreadyout !== 1'b1 && cycles < 400) begin
      @(negedge fab_clk);
      cycles++;
    end
    address_edge_time = $realtime + FAB_PERIOD_NS / 2.0;
    -> address_taken;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 400) begin
      @(negedge fab_clk);
      waits++;
    end
    if (waits >= 400 || cycles >= 400)
      fail($sformatf("access to 0x%03h did not end", address));
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, output logic error);
    int waits;
    ahb_transfer(1'b0, address, '0, data, error, waits);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    int          waits;
    ahb_transfer(1'b1, address, data, unused, error, waits);
    if (error !== 1'b0)
      fail($sformatf("write to 0x%03h ended with HRESP %b", address, error));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    logic        error;
    ahb_read(address, data, error);
    if (error !== 1'b0 || data !== expected)
      fail($sformatf("%s: 0x%03h read 0x%08h with HRESP %b, expected 0x%08h OKAY", what, address, data, error,
                     expected));
  endtask

  task automatic wait_config_sent();
    logic [31:0] status;
    logic        error;
    int          polls = 0;
    do begin
      ahb_read(ADDRESS_STATUS, status, error);
      polls++;
    end while ((status[1] !== 1'b0 || status[0] !== 1'b0) && polls < 200);
    if (status[1] !== 1'b0 || status[0] !== 1'b0 || error !== 1'b0)
      fail($sformatf("STATUS reads 0x%08h with HRESP %b, the configuration is not sent", status, error));
  endtask

  // An ERROR response takes two cycles, HREADYOUT low and then high, both with HRESP high.
  logic previous_ready = 1'b1;
  logic previous_resp = 1'b0;

  always @(negedge fab_clk) begin
    if (fab_rst_n === 1'b1) begin
      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))
        fail($sformatf("HREADYOUT %b HRESP %b", ahb_hreadyout, ahb_hresp));
      else if (ahb_hreadyout && ahb_hresp && !(previous_resp && !previous_ready))
        fail("HREADYOUT and HRESP high without the first cycle of ERROR before");
      else if (previous_resp && !previous_ready && !(ahb_hreadyout && ahb_hresp))
        fail("the first cycle of ERROR is not followed by its second");
    end
    previous_ready = ahb_hreadyout;
    previous_resp = ahb_hresp;
  end

  // TAP
  event    update_edge;
  realtime update_ring_edge_time;

  task automatic tap_step(bit tms, bit tdi, output logic tdo, input bit mark = 1'b0);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge ring_clk);
    if (mark) begin
      update_ring_edge_time = $realtime;
      -> update_edge;
    end
    #0.3;
    tdo = tap_tdo;
    tck = 1'b1;
    #10.0;
    tck = 1'b0;
    #9.0;
  endtask

  task automatic tap_idle(int steps);
    logic tdo;
    repeat (steps) tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_reset();
    logic tdo;
    repeat (6) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic load_instruction(logic [3:0] code);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // The step that leaves Update-DR is marked, so a split can be placed against it.
  task automatic scan_data(int length, logic [STATUS_BITS-1:0] data_in, output logic [STATUS_BITS-1:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo, 1'b1);
  endtask

  task automatic start_session();
    logic [STATUS_BITS-1:0] unused;
    load_instruction(IR_MBIST_CTRL);
    scan_data(1, 1, unused);
  endtask

  task automatic read_status(output logic [STATUS_BITS-1:0] status);
    load_instruction(IR_MBIST_STATUS);
    scan_data(STATUS_BITS, '0, status);
  endtask

  // RING HOLD
  // A session holds every tile in reset, so all eight in_tready fall together. held_from and held_to give
  // the ring cycles of the last such stretch.
  bit     watch_hold = 1'b0;
  longint held_from = -1;
  longint held_to = -1;
  int     held_stretches = 0;
  bit     hold_unknown = 1'b0;

  always @(posedge ring_clk)
    if (watch_hold) begin
      if ($isunknown(in_tready)) begin
        if (!hold_unknown)
          fail($sformatf("in_tready is %b", in_tready));
        hold_unknown = 1'b1;
      end else if (in_tready == 8'h00) begin
        if (held_to >= 0 || held_from < 0) begin
          held_from = ring_edges;
          held_to = -1;
          held_stretches++;
        end
      end else if (held_from >= 0 && held_to < 0) begin
        held_to = ring_edges;
      end
    end

  // BOOT
  task automatic boot();
    #0.1;
    ring_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    trst_n = 1'b0;
    #50.0;
    fab_rst_n = 1'b1;
    trst_n = 1'b1;
    #2.3;
    ring_rst_n = 1'b1;
    tap_reset();
    wait_ring_up("after power-up");
    wait_config_sent();
  endtask

  // CASE A: RING RESET AGAINST A RING READ
  // The read of DELIVERED 1 is started after a read of DELIVERED 2 has left another count in the crossing's
  // data register. ring_rst_n falls at the fab_clk edge split_edge cycles after the read's address phase.
  task automatic run_read();
    logic [31:0] data;
    logic        error;
    int          waits;
    string       roles [$] = '{"fab_ring"};
    fork
      send_records(0, 1, 3);
      send_records(3, 2, 5);
    join
    repeat (200) @(posedge ring_clk);
    if (delivered[1] != 3 || delivered[2] != 5)
      fail($sformatf("stops 1 and 2 took %0d and %0d records, expected 3 and 5", delivered[1], delivered[2]));
    ahb_transfer(1'b0, 12'h110, '0, data, error, waits);
    if (error !== 1'b0 || data !== 32'd3)
      fail($sformatf("DELIVERED 1 reads 0x%08h with HRESP %b before the reset", data, error));
    note($sformatf("a read of DELIVERED 1 takes %0d wait states", waits));
    read_expect(12'h120, 32'd5, "DELIVERED 2 before the reset");

    fork
      begin
        ahb_transfer(1'b0, 12'h110, '0, data, error, waits);
      end
      begin
        @(address_taken);
        split_reset("ring_rst_n", roles, "fab", address_edge_time + split_edge * FAB_PERIOD_NS);
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #0.2;
        ring_rst_n = 1'b1;
      end
    join
    note($sformatf("the read ended after %0d wait states with HRESP %b and data 0x%08h", waits, error, data));
    if (error === 1'b0 && data !== 32'd3)
      fail($sformatf("the read ended OKAY with 0x%08h, not the count 3%s", data,
                     data === 32'd5 ? " (the previous read's data)" : ""));
    else if (error !== 1'b0 && error !== 1'b1)
      fail("the read ended with HRESP unknown");

    wait_ring_up("after the ring reset");
    wait_config_sent();
    repeat (20) @(posedge fab_clk);
    check_flops("after the ring reset");
    read_expect(ADDRESS_ID, ID_VALUE, "ID after the ring reset");
    read_expect(12'h110, 32'd0, "DELIVERED 1 after the ring reset");
  endtask

  // CASE B: TAP RESET AGAINST AN MBIST START
  // mbist_start starts the first session after power-up, mbist_restart the second, and trst_n falls at the
  // ring_clk edge split_edge cycles after the one before the Update-DR's tck edge. mbist_trst drops trst_n
  // after a whole session with no start at all. A start is either taken whole, with the ring held for the
  // session and a done status after it, or not at all.
  task automatic session_whole(string when);
    logic [STATUS_BITS-1:0] status;
    longint                 start = ring_edges;
    watch_hold = 1'b1;
    fork
      begin
        int taken_at = 0;
        @(update_edge);
        do begin
          @(posedge ring_clk);
          #0.001;
          taken_at++;
        end while (role_value("mbist_busy") !== 1'b0 && taken_at < 20);
        note($sformatf("the sequencer took the start at the ring_clk edge %0d after the Update-DR edge", taken_at));
      end
    join_none
    start_session();
    while (!(held_to >= 0 && held_from >= start) && ring_edges - start < SESSION_HELD_MAX + 2000)
      @(posedge ring_clk);
    tap_idle(12);
    read_status(status);
    if (held_to < 0 || held_from < start)
      fail($sformatf("the session %s did not hold and release the ring", when));
    if (status[1:0] !== 2'b10 || status[9:2] !== 8'hff)
      fail($sformatf("MBIST_STATUS reads busy %b done %b pass %b %s", status[0], status[1], status[9:2], when));
  endtask

  task automatic run_mbist();
    logic [STATUS_BITS-1:0] early_status;
    logic [STATUS_BITS-1:0] late_status;
    logic [STATUS_BITS-1:0] unused;
    logic                   done_before = 1'b0;
    string                  roles [$] = '{"ring_tap", "start_toggle"};
    longint                 from;
    int                     stretches;
    if (case_name != "mbist_start") begin
      session_whole("before the reset");
      done_before = 1'b1;
    end
    watch_hold = 1'b1;
    stretches = held_stretches;
    fork
      begin
        if (case_name == "mbist_trst") begin
          @(posedge ring_clk);
          update_ring_edge_time = $realtime;
          -> update_edge;
        end else begin
          load_instruction(IR_MBIST_CTRL);
          scan_data(1, 1, unused);
        end
      end
      begin
        @(update_edge);
        #0.001;
        split_reset("trst_n", roles, "ring", update_ring_edge_time + split_edge * ring_period_ns);
        #(TAP_RESET_NS);
        trst_n = 1'b1;
      end
    join
    from = ring_edges;
    note($sformatf("trst_n fell %0d ring_clk edges after the Update-DR edge", split_edge));

    // Early status, once the TAP's crossing is out of reset, and late status after a whole session.
    tap_reset();
    tap_idle(12);
    read_status(early_status);
    while (ring_edges - from < SESSION_HELD_MAX + 400)
      @(posedge ring_clk);
    tap_idle(4);
    read_status(late_status);
    watch_hold = 1'b0;

    note($sformatf("status busy %b done %b early, busy %b done %b pass %b late; %0d ring holds", early_status[0],
                   early_status[1], late_status[0], late_status[1], late_status[9:2], held_stretches - stretches));
    if ($isunknown(early_status[1:0]) || $isunknown(late_status[9:0]))
      fail("MBIST_STATUS holds unknown bits");
    if (held_stretches - stretches > 1)
      fail("the ring was held more than once");
    if (held_stretches > stretches) begin
      if (held_to < 0)
        fail($sformatf("the ring is still held %0d cycles after the reset (busy without a session)",
                       ring_edges - held_from));
      else if (held_to - held_from < MARCH_CYCLES)
        fail($sformatf("the ring was held for %0d cycles, less than the March test", held_to - held_from));
      if (late_status[1:0] !== 2'b10 || late_status[9:2] !== 8'hff)
        fail("the session that held the ring did not end done with every macro passing");
      if (case_name == "mbist_trst")
        fail("the TAP reset started a session");
    end else begin
      if (early_status[1:0] !== {done_before, 1'b0} || late_status[1:0] !== {done_before, 1'b0})
        fail($sformatf("no session held the ring, but MBIST_STATUS went from done %b to busy %b done %b, %s %b %b",
                       done_before, early_status[0], early_status[1], "then busy and done", late_status[0],
                       late_status[1]));
    end
    check_flops("after the TAP reset and the session");
  endtask

  // CASE C: FABRIC RESET AFTER A COUNT_CLEAR
  // COUNT_CLEAR is the last configuration sent, the odd or even send since power-up, and the counters have
  // moved on since. fab_rst_n falls at the ring_clk edge split_edge cycles after a reference edge: the next
  // one for config_odd and config_even, and the first after the toggle of a further send for config_flight.
  logic [31:0] counts [9];
  int          counted_stops [3] = '{1, 2, 6};

  task automatic read_counts(output logic [31:0] values [9], input string when);
    logic error;
    for (int s = 0; s < 3; s++)
      for (int k = 0; k < 3; k++) begin
        ahb_read(12'h100 + 12'(16 * counted_stops[s] + 4 * k), values[3 * s + k], error);
        if (error !== 1'b0)
          fail($sformatf("counter %0d of stop %0d ended with HRESP %b %s", k, counted_stops[s], error, when));
      end
  endtask

  task automatic run_config();
    logic [31:0] after [9];
    string       roles [$] = '{"ring_fab"};
    realtime     reference;
    if (case_name != "config_even")
      ahb_write(ADDRESS_AGE_LIMIT, 32'd40);
    ahb_write(ADDRESS_CONTROL, 32'h3);
    wait_config_sent();
    note($sformatf("config_toggle is %b after the COUNT_CLEAR send", !role_value("config_toggle")));

    // Stop 6 stalls, so that it spills and refills.
    out_tready[6] = 1'b0;
    fork
      send_records(0, 1, 3);
      send_records(3, 2, 5);
      send_records(4, 6, 8);
    join
    repeat (300) @(posedge ring_clk);
    out_tready[6] = 1'b1;
    repeat (300) @(posedge ring_clk);
    read_counts(counts, "before the reset");
    if (counts[0] !== delivered[1] || counts[3] !== delivered[2] || counts[6] !== delivered[6])
      fail($sformatf("DELIVERED reads %0d %0d %0d, the engines took %0d %0d %0d", counts[0], counts[3], counts[6],
                     delivered[1], delivered[2], delivered[6]));
    note($sformatf("DELIVERED, SPILLED, REFILLED of stops 1, 2, 6: %p", counts));
    if (counts[7] == 0)
      fail("stop 6 did not spill, so SPILLED and REFILLED are not exercised");

    // The reference of config_flight is the first ring_clk edge after the toggle of an AGE_LIMIT send.
    if (case_name == "config_flight") begin
      logic toggle = role_value("config_toggle");
      fork
        ahb_write(ADDRESS_AGE_LIMIT, 32'd50);
      join_none
      do begin
        @(posedge fab_clk);
        #0.001;
      end while (role_value("config_toggle") === toggle);
      reference = ring_edge_time + ring_period_ns;
    end else begin
      @(posedge ring_clk);
      reference = $realtime + ring_period_ns;
    end
    split_reset("fab_rst_n", roles, "ring", reference + split_edge * ring_period_ns);
    repeat (FAB_RESET_CYCLES) @(posedge fab_clk);
    #0.3;
    fab_rst_n = 1'b1;
    wait fork;

    wait_config_sent();
    repeat (40) @(posedge ring_clk);
    check_flops("after the fabric reset");
    read_counts(after, "after the reset");
    for (int i = 0; i < 9; i++)
      if (after[i] !== counts[i])
        fail($sformatf("counter %0d of stop %0d reads %0d after the fabric reset, %0d before", i % 3,
                       counted_stops[i / 3], after[i], counts[i]));
  endtask

  // RUN
  real watchdog_us = 40.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: %s still running after %0.1f us", case_name, watchdog_us));
    $display("SPLIT FAIL %s edge %0d (%0d errors)", case_name, split_edge, errors);
    $finish;
  end

  initial begin
    string settle_text;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("edge=%d", split_edge));
    void'($value$plusargs("resolve=%d", resolve_mask));
    if ($value$plusargs("settle=%s", settle_text))
      settle_all = settle_text == "all";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    note($sformatf("case %s, edge %0d, resolve %0d, seed %0d, %0d flops, %0d synchronizer stages%s", case_name,
                   split_edge, resolve_mask, seed, SPLIT_FLOPS, SPLIT_META, settle_all ? ", every flop settles" : ""));
    boot();
    case (case_name)
      "read":          run_read();
      "mbist_start":   run_mbist();
      "mbist_restart": run_mbist();
      "mbist_trst":    run_mbist();
      "config_odd":    run_config();
      "config_even":   run_config();
      "config_flight": run_config();
      default:         fail($sformatf("unknown case %s", case_name));
    endcase
    if (errors == 0)
      $display("SPLIT PASS %s edge %0d", case_name, split_edge);
    else
      $display("SPLIT FAIL %s edge %0d (%0d errors)", case_name, split_edge, errors);
    $finish;
  end

endmodule
