`timescale 1ns/1ps

module monkfish_ring_tb;
  import ring_model_pkg::*;

  // SPECIFIED FIGURES
  localparam real    FAB_PERIOD_NS = 2.5;
  localparam real    TCK_PERIOD_NS = 20.0;
  localparam int     RING_RESET_MIN_CYCLES = 32;
  localparam int     FAB_RESET_MIN_CYCLES = 4;
  localparam real    TAP_RESET_MIN_NS = 10.0;
  localparam int     SLOT_DEPTH = 7;
  localparam int     INJECTION_ENTRIES = 4;
  localparam int     EGRESS_ENTRIES = 4;
  localparam int     RING_REGISTER_WAIT_MAX = 16;
  localparam int     CONFIG_DELAY_MAX = 16;
  localparam int     MARCH_CYCLES = 2560;
  localparam int     MBIST_CYCLES_MAX = 20000;
  localparam int     AGE_LIMIT_RESET = 32;
  localparam int     CLASS2_FILL_RESET = 64;
  localparam int     FAB_RESET_SYNC_CYCLES = 4;   // hreadyout low after the fabric reset's release
  localparam int     HOLD_OFF_SLOTS = 7;
  localparam int     WAIT_PER_RECORD = REVOLUTION * (HOLD_OFF_SLOTS + 1);
  localparam int     REFILL_IN_FLIGHT = 2;
  localparam int     REFILL_STOP_CYCLES = 6;      // request to egress buffer, a stop alone
  localparam int     REFILL_WAIT_MAX = 2;         // read held for the other stop of the bank
  localparam logic [31:0] ID_VALUE = 32'h4D4B_5201;
  localparam logic [31:0] IDCODE_VALUE = 32'h14D5_2001;

  // BENCH ALLOWANCES
  // The specification gives no latency from a reset's release or a memory test start to the ports.
  localparam int     RING_UP_MAX = 10;          // ring cycles from ring_rst_n high to tready
  localparam int     MBIST_DOWN_GRACE = 72;     // ring cycles from the Update-DR step to idle ports
  localparam int     MBIST_SESSION_MAX = 4000;  // ring cycles to wait for the ring after a start
  localparam int     MBIST_HELD_MAX = MARCH_CYCLES + 12 + MBIST_DOWN_GRACE + RING_UP_MAX;
  localparam real    NEIGHBOUR_RATE_MIN = 0.97; // one record going round for good takes 1/24 of each link
  localparam real    RATE_MARGIN = 0.05;        // measured refill rates against their figures

  // BLOCK UNDER TEST
  // MONKFISH_RING_WIDE selects the derivative, whose banks hold each record in one 256-bit macro. It reads
  // its own ID and IDCODE, and MBIST_STATUS shrinks with the macro count.
`ifdef MONKFISH_RING_WIDE
  localparam int          MACROS = 4;
  localparam logic [31:0] BLOCK_ID = 32'h4D4B_5701;
  localparam logic [31:0] BLOCK_IDCODE = 32'h14D5_7001;
`else
  localparam int          MACROS = 8;
  localparam logic [31:0] BLOCK_ID = ID_VALUE;
  localparam logic [31:0] BLOCK_IDCODE = IDCODE_VALUE;
`endif
  localparam int          STATUS_BITS = 9 * MACROS + 2;

  // REGISTER MAP
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_AGE_LIMIT = 12'h008;
  localparam logic [11:0] ADDRESS_CLASS2_FILL = 12'h00C;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;

  function automatic logic [11:0] address_delivered(int stop);
    return 12'h100 + 12'(16 * stop);
  endfunction

  function automatic logic [11:0] address_spilled(int stop);
    return 12'h104 + 12'(16 * stop);
  endfunction

  function automatic logic [11:0] address_refilled(int stop);
    return 12'h108 + 12'(16 * stop);
  endfunction

  function automatic logic [11:0] address_stop_state(int stop);
    return 12'h10C + 12'(16 * stop);
  endfunction

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // CLOCKS AND RESETS
  real  ring_period_ns = 0.943;
  real  ring_high_ns;
  real  ring_low_ns;
  realtime ring_rise_time = 0.0;
  realtime fab_edge_time = 0.0;
  logic ring_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic tck = 1'b0;
  bit   tck_running = 1'b1;
  logic ring_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic trst_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", ring_period_ns));
    ring_high_ns = $floor(ring_period_ns * 500.0 + 0.5) / 1000.0;
    ring_low_ns = ring_period_ns - ring_high_ns;
    #0.3;
    forever begin
      ring_clk = 1'b1;
      ring_rise_time = $realtime;
      #(ring_high_ns);
      ring_clk = 1'b0;
      #(ring_low_ns);
    end
  end

  initial begin
    #1.1;
    forever begin
      fab_clk = 1'b1;
      fab_edge_time = $realtime;
      #(FAB_PERIOD_NS / 2.0);
      fab_clk = 1'b0;
      #(FAB_PERIOD_NS / 2.0);
    end
  end

  // TCK can be stopped at either level for the TRST runs.
  initial begin
    #3.7;
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      if (tck_running)
        tck = ~tck;
    end
  end

  // PORTS
  logic [255:0] in_tdata [8];
  logic [7:0]   in_tvalid = '0;
  wire  [7:0]   in_tready;
  wire  [255:0] out_tdata [8];
  wire  [7:0]   out_tvalid;
  logic [7:0]   out_tready = '0;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hready;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;

  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  wire          tap_tdo;
  wire          tap_tdo_en;

  logic [31:0]  scan_in = '0;
  wire  [31:0]  scan_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  // The bench is the only slave on its bus, so HREADY follows HREADYOUT.
  assign ahb_hready = ahb_hreadyout;

  initial
    foreach (in_tdata[e])
      in_tdata[e] = '0;

`ifdef MONKFISH_RING_WIDE
  monkfish_ring_wide dut (
`else
  monkfish_ring dut (
`endif
    .ring_clk           (ring_clk),
    .fab_clk            (fab_clk),
    .tck                (tck),
    .ring_rst_n         (ring_rst_n),
    .fab_rst_n          (fab_rst_n),
    .trst_n             (trst_n),
    .eng0_in_tdata   (in_tdata[0]),
    .eng0_in_tvalid  (in_tvalid[0]),
    .eng0_in_tready  (in_tready[0]),
    .eng0_out_tdata  (out_tdata[0]),
    .eng0_out_tvalid (out_tvalid[0]),
    .eng0_out_tready (out_tready[0]),
    .eng1_in_tdata   (in_tdata[1]),
    .eng1_in_tvalid  (in_tvalid[1]),
    .eng1_in_tready  (in_tready[1]),
    .eng1_out_tdata  (out_tdata[1]),
    .eng1_out_tvalid (out_tvalid[1]),
    .eng1_out_tready (out_tready[1]),
    .eng2_in_tdata   (in_tdata[2]),
    .eng2_in_tvalid  (in_tvalid[2]),
    .eng2_in_tready  (in_tready[2]),
    .eng2_out_tdata  (out_tdata[2]),
    .eng2_out_tvalid (out_tvalid[2]),
    .eng2_out_tready (out_tready[2]),
    .eng3_in_tdata   (in_tdata[3]),
    .eng3_in_tvalid  (in_tvalid[3]),
    .eng3_in_tready  (in_tready[3]),
    .eng3_out_tdata  (out_tdata[3]),
    .eng3_out_tvalid (out_tvalid[3]),
    .eng3_out_tready (out_tready[3]),
    .eng4_in_tdata   (in_tdata[4]),
    .eng4_in_tvalid  (in_tvalid[4]),
    .eng4_in_tready  (in_tready[4]),
    .eng4_out_tdata  (out_tdata[4]),
    .eng4_out_tvalid (out_tvalid[4]),
    .eng4_out_tready (out_tready[4]),
    .eng5_in_tdata   (in_tdata[5]),
    .eng5_in_tvalid  (in_tvalid[5]),
    .eng5_in_tready  (in_tready[5]),
    .eng5_out_tdata  (out_tdata[5]),
    .eng5_out_tvalid (out_tvalid[5]),
    .eng5_out_tready (out_tready[5]),
    .eng6_in_tdata   (in_tdata[6]),
    .eng6_in_tvalid  (in_tvalid[6]),
    .eng6_in_tready  (in_tready[6]),
    .eng6_out_tdata  (out_tdata[6]),
    .eng6_out_tvalid (out_tvalid[6]),
    .eng6_out_tready (out_tready[6]),
    .eng7_in_tdata   (in_tdata[7]),
    .eng7_in_tvalid  (in_tvalid[7]),
    .eng7_in_tready  (in_tready[7]),
    .eng7_out_tdata  (out_tdata[7]),
    .eng7_out_tvalid (out_tvalid[7]),
    .eng7_out_tready (out_tready[7]),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .tap_tms            (tap_tms),
    .tap_tdi            (tap_tdi),
    .tap_tdo            (tap_tdo),
    .tap_tdo_en         (tap_tdo_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .scan_en            (scan_en),
    .test_mode          (test_mode)
  );

  // ERRORS
  longint    ring_cycle = 0;
  ring_model model = new();
  int        bench_errors = 0;
  string     test_name = "workload";
  int        seed = 1;

  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= 40)
      $display("BENCH ERROR t=%0t ring cycle %0d: %s", $realtime, ring_cycle, text);
  endfunction

  function automatic void figure(string name, string value);
    $display("FIGURE %s %s", name, value);
  endfunction

  // ENGINE SETTINGS
  typedef struct {
    longint cycle;
    int     dest;
  } script_entry_t;

  bit            source_on [8] = '{default: 0};
  int            offer_pct [8] = '{default: 0};
  int            dest_list [8][$];
  bit            dest_cyclic [8] = '{default: 0};
  int            dest_position [8] = '{default: 0};
  int            offer_budget [8] = '{default: 0};
  bit            one_at_a_time [8] = '{default: 0};
  int            gap_after_delivery [8] = '{default: 0};
  longint        next_offer_cycle [8] = '{default: 0};
  script_entry_t script [8][$];
  bit            script_mode = 0;
  int            ready_pct [8] = '{default: 0};
  longint        stall_from [8][$];
  longint        stall_to [8][$];

  // ENGINE STATE
  bit            offer_valid [8] = '{default: 0};
  record_t       offer_data [8] = '{default: 0};
  int unsigned   last_serial [8] = '{default: 0};
  longint        last_accept_cycle [8] = '{default: 0};
  longint        first_accept_after_up [8] = '{default: 0};
  longint        last_stall_cycle [8] = '{default: 0};
  bit            previous_valid [8] = '{default: 0};
  bit            previous_ready [8] = '{default: 0};
  record_t       previous_data [8] = '{default: 0};
  logic [7:0]    offer_kept = '0;                 // offers held through a memory test session

  // MEASUREMENT
  bit            window_open = 0;
  longint        window_start = 0;
  longint        window_end = 0;
  int            window_delivered [8] = '{default: 0};
  int            window_accepted [8] = '{default: 0};
  int            window_pair [8][8] = '{default: '{default: 0}};
  int            link_use [8] = '{default: 0};
  int            latency_bound [8][8] = '{default: '{default: 0}};
  int            latency_max [8][8] = '{default: '{default: 0}};
  int            latency_base = -1;
  int            case_wait_max = -1;
  bit            wait_check = 0;
  int            wait_largest = 0;
  int            age_limit_now = AGE_LIMIT_RESET;
  int            case_wait_seen = 0;
  bit            exact_latency = 0;
  int            aging_delay = 0;
  int            aging_delay_min = -1;
  int            exact_misses = 0;
  int            aging_seen_min = 0;
  int            aging_seen_max = 0;
  int            watch_source = -1;
  int            watch_dest = -1;
  longint        watch_delivery [$];
  int            watch_latency [$];

  // RING STATE
  typedef enum int {RING_BOOT, RING_RUNNING, RING_GOING_DOWN, RING_DOWN} ring_state_t;
  typedef enum int {DOWN_RESET, DOWN_MBIST} down_reason_t;

  ring_state_t   ring_state = RING_BOOT;
  down_reason_t  down_reason = DOWN_RESET;
  longint        going_down_cycle = 0;
  int            down_grace = 0;
  longint        down_cycle = 0;
  longint        ring_up_cycle = -1;
  longint        ring_release_cycle = -1;
  int            session_cycles = 0;
  bit            ring_pin_low_seen = 0;
  bit            mbist_request = 0;
  bit            x_check_ring = 0;
  bit            x_check_fab = 0;
  bit            x_check_tap = 0;

  // MEMORY TEST HOLD
  // The hold is taken as the first cycle of the stretch with every eng_in_tready at 0 that lasts until the
  // ring runs again or is reset. Under heavy traffic every ingress can be full for a few cycles, and such
  // a stretch can run straight into the hold, so a stretch is judged only when all eight fell together.
  // The record on offer at the hold may be taken, and one more only if the offer went in that cycle.
  longint        hold_cycle = -1;                         // -2 in a stretch that is not judged
  logic [7:0]    previous_in_tready = '0;
  longint        last_hold_cycle = -1;
  longint        last_start_cycle = -1;
  bit            hold_offer_valid [8] = '{default: 0};
  record_t       hold_offer [8] = '{default: 0};
  int            hold_transfers [8] = '{default: 0};
  int unsigned   hold_delivered [8] = '{default: 0};        // records delivered before the hold
  longint        hold_first_transfer [8] = '{default: 0};
  string         hold_fault [8];
  int            ready_after_start [8] = '{default: -1};  // engine held until this many cycles after a start
  int            ready_after_hold [8] = '{default: -1};   // engine held until this many cycles after the hold

  initial
    foreach (source_on[e]) begin
      offer_pct[e] = 100;
      offer_budget[e] = -1;
      ready_pct[e] = 100;
      last_stall_cycle[e] = -1;
      last_accept_cycle[e] = -1;
      first_accept_after_up[e] = -1;
      dest_list[e].push_back((e + 1) % 8);
    end

  function automatic bit in_stall(int e, longint cycle);
    for (int i = 0; i < stall_from[e].size(); i++)
      if (cycle >= stall_from[e][i] && cycle < stall_to[e][i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit held_for_session(int e, longint cycle);
    if (ready_after_start[e] >= 0)
      return last_start_cycle < 0 || cycle < last_start_cycle + ready_after_start[e];
    if (ready_after_hold[e] >= 0)
      return last_hold_cycle < 0 || cycle < last_hold_cycle + ready_after_hold[e];
    return 1'b0;
  endfunction

  function automatic bit choose_record(int e, longint cycle, output int dest);
    dest = 0;
    if (script_mode) begin
      if (script[e].size() == 0 || ring_up_cycle < 0 || ring_state != RING_RUNNING)
        return 1'b0;
      if (cycle - ring_up_cycle < script[e][0].cycle)
        return 1'b0;
      dest = script[e][0].dest;
      void'(script[e].pop_front());
      return 1'b1;
    end
    if (!source_on[e] || offer_budget[e] == 0 || dest_list[e].size() == 0)
      return 1'b0;
    if (one_at_a_time[e] && last_serial[e] != 0 && model.outstanding.exists(last_serial[e]))
      return 1'b0;
    if (cycle < next_offer_cycle[e])
      return 1'b0;
    if ($urandom_range(99) >= offer_pct[e])
      return 1'b0;
    if (dest_cyclic[e]) begin
      dest = dest_list[e][dest_position[e]];
      dest_position[e] = (dest_position[e] + 1) % dest_list[e].size();
    end else begin
      dest = dest_list[e][$urandom_range(dest_list[e].size() - 1)];
    end
    if (offer_budget[e] > 0)
      offer_budget[e]--;
    return 1'b1;
  endfunction

  function automatic void on_delivery(int e, record_t data, longint cycle);
    longint ingress = model.ingress_of(data);
    int     source = data[251:249];
    int     hop_count;
    int     latency;
    bit     discardable = model.outstanding.exists(data[31:0]) && model.outstanding[data[31:0]].discardable;
    hop_count = model.deliver(e, data, cycle);
    if (hop_count < 0 || discardable)
      return;
    latency = int'(cycle - ingress);

    // Every slot is free where only the next stop is addressed, so each record leaves at the first
    // decision at which it may, and its latency is the idle one plus the wait to be aged.
    if (exact_latency && latency_base >= 0) begin
      int extra = latency - latency_base - HOP_CYCLES * hop_count;
      if (extra < aging_seen_min)
        aging_seen_min = extra;
      if (extra > aging_seen_max)
        aging_seen_max = extra;
    end
    if (exact_latency && latency_base >= 0 &&
        latency != latency_base + HOP_CYCLES * hop_count + aging_delay) begin
      exact_misses++;
      fail($sformatf("record %0d from %0d to %0d took %0d cycles, expected exactly %0d", data[31:0], source, e,
                     latency, latency_base + HOP_CYCLES * hop_count + aging_delay));
    end
    if (aging_delay_min >= 0 && latency_base >= 0 &&
        latency < latency_base + HOP_CYCLES * hop_count + aging_delay_min)
      fail($sformatf("record %0d from %0d to %0d took %0d cycles, before it was aged (at least %0d)", data[31:0],
                     source, e, latency, latency_base + HOP_CYCLES * hop_count + aging_delay_min));
    if (source == watch_source && e == watch_dest) begin
      watch_delivery.push_back(cycle);
      watch_latency.push_back(latency);
    end
    if (latency > latency_max[source][e])
      latency_max[source][e] = latency;
    if (latency_bound[source][e] > 0 && latency > latency_bound[source][e])
      fail($sformatf("record %0d from %0d to %0d took %0d cycles, bound %0d", data[31:0], source, e, latency,
                     latency_bound[source][e]));
    // The wait to enter the ring is the latency less the hops and the idle pipeline, for records whose
    // engine took them at once. Up to SLOT_DEPTH + 3 older records for other destinations can stand
    // ahead of a record, and each takes at most one turn of 24 x 8 cycles.
    if (latency_base >= 0 && last_stall_cycle[e] < ingress) begin
      int wait_cycles = latency - HOP_CYCLES * hop_count - latency_base;
      int wait_bound = age_limit_now + (SLOT_DEPTH + 4) * WAIT_PER_RECORD;
      if (wait_cycles > wait_largest)
        wait_largest = wait_cycles;
      if (wait_check && wait_cycles > wait_bound)
        fail($sformatf("record %0d from %0d to %0d waited about %0d cycles to enter the ring, bound %0d",
                       data[31:0], source, e, wait_cycles, wait_bound));
    end
    if (case_wait_max >= 0 && latency_base >= 0 && last_stall_cycle[e] < ingress) begin
      int wait_cycles = latency - HOP_CYCLES * hop_count - latency_base;
      if (wait_cycles > case_wait_seen)
        case_wait_seen = wait_cycles;
      if (wait_cycles > case_wait_max)
        fail($sformatf("record %0d from %0d to %0d waited about %0d cycles to enter the ring, case allows %0d",
                       data[31:0], source, e, wait_cycles, case_wait_max));
    end
    if (one_at_a_time[source])
      next_offer_cycle[source] = cycle + gap_after_delivery[source];
    if (window_open && ingress >= window_start) begin
      for (int link = 0; link < 8; link++)
        if (crosses(source, e, link))
          link_use[link]++;
    end
    if (window_open) begin
      window_delivered[e]++;
      window_pair[source][e]++;
    end
  endfunction

  // ENGINES AND RING MONITOR
  always @(posedge ring_clk) begin
    automatic longint cycle = ring_cycle;
    automatic int     dest;
    ring_cycle <= ring_cycle + 1;

    // ring reset pin, which idles the ports at once
    if (ring_rst_n !== 1'b1 && !ring_pin_low_seen) begin
      ring_pin_low_seen = 1'b1;
      if (ring_state == RING_RUNNING)
        model.discard_in_flight();
      if (ring_state != RING_DOWN)
        down_cycle = cycle;
      ring_state = RING_DOWN;
      down_reason = DOWN_RESET;
      x_check_ring = 1'b1;
    end
    if (ring_rst_n === 1'b1 && ring_pin_low_seen) begin
      ring_pin_low_seen = 1'b0;
      ring_release_cycle = cycle;
    end

    // memory test start from the TAP
    if (mbist_request) begin
      mbist_request = 1'b0;
      if (ring_state == RING_RUNNING) begin
        model.discard_in_flight();
        ring_state = RING_GOING_DOWN;
        going_down_cycle = cycle;
        down_grace = MBIST_DOWN_GRACE;
        down_reason = DOWN_MBIST;
        hold_cycle = -1;
        last_hold_cycle = -1;
        last_start_cycle = cycle;
      end
    end

    // A memory test session leaves a record on offer at eng_out until the engine takes it, so such a record
    // is all that its ports may show. The ring reset clears it.
    for (int e = 0; e < 8; e++)
      offer_kept[e] = down_reason == DOWN_MBIST && previous_valid[e] && !previous_ready[e] &&
                      out_tvalid[e] === 1'b1 && out_tdata[e] === previous_data[e];

    // ring state
    case (ring_state)
      RING_GOING_DOWN: begin
        if (cycle - going_down_cycle >= down_grace) begin
          if (in_tready !== 8'h00 || (out_tvalid & ~offer_kept) !== 8'h00)
            fail($sformatf("ports not idle %0d cycles after %s (tready %b, tvalid %b)", cycle - going_down_cycle,
                           down_reason == DOWN_RESET ? "ring_rst_n fell" : "the MBIST start", in_tready, out_tvalid));
          ring_state = RING_DOWN;
          down_cycle = going_down_cycle;
        end
      end
      RING_DOWN: begin
        if ((out_tvalid & ~offer_kept) !== 8'h00)
          fail($sformatf("eng_out_tvalid %b while the ring is held in reset", out_tvalid));
        if (in_tready !== 8'h00) begin
          if (ring_rst_n !== 1'b1)
            fail($sformatf("eng_in_tready %b while ring_rst_n is low", in_tready));
          else if ($isunknown(in_tready))
            fail($sformatf("eng_in_tready %b after ring_rst_n rose", in_tready));
          else if (in_tready !== 8'hFF)
            fail($sformatf("tiles left reset on different cycles (tready %b)", in_tready));
          if (down_reason == DOWN_MBIST && cycle - down_cycle < MARCH_CYCLES)
            fail($sformatf("ring released %0d cycles into a memory test session of at least %0d", cycle - down_cycle,
                           MARCH_CYCLES));
          if (down_reason == DOWN_RESET && ring_release_cycle >= 0 && cycle - ring_release_cycle > RING_UP_MAX)
            fail($sformatf("ring came up %0d cycles after ring_rst_n rose", cycle - ring_release_cycle));
          session_cycles = int'(cycle - down_cycle);
          ring_state = RING_RUNNING;
          ring_up_cycle = cycle;
          for (int e = 0; e < 8; e++)
            if (offer_kept[e] && model.outstanding.exists(out_tdata[e][31:0]))
              model.outstanding[out_tdata[e][31:0]].discardable = 1'b0;
          model.restart();
        end
      end
      default: ;
    endcase

    // memory test hold, judged once the ring runs again or is reset
    if ((ring_state == RING_GOING_DOWN || ring_state == RING_DOWN) && down_reason == DOWN_MBIST) begin
      if (in_tready !== 8'h00) begin
        hold_cycle = -1;
      end else if (hold_cycle == -1 && previous_in_tready !== 8'hFF) begin
        hold_cycle = -2;
      end else if (hold_cycle == -1) begin
        hold_cycle = cycle;
        last_hold_cycle = cycle;
        for (int e = 0; e < 8; e++) begin
          hold_offer_valid[e] = out_tvalid[e] === 1'b1;
          hold_offer[e] = out_tdata[e];
          hold_transfers[e] = 0;
          hold_delivered[e] = model.delivered_count[e];
          hold_fault[e] = "";
        end
      end
    end else begin
      if (hold_cycle >= 0)
        for (int e = 0; e < 8; e++)
          if (hold_fault[e] != "")
            fail(hold_fault[e]);
      hold_cycle = -1;
    end
    previous_in_tready = in_tready;

    // unknown control outputs
    if (x_check_ring && ($isunknown(in_tready) || $isunknown(out_tvalid)))
      fail($sformatf("unknown control output: tready %b tvalid %b", in_tready, out_tvalid));

    for (int e = 0; e < 8; e++) begin
      // egress, judged only once the first reset has acted
      if (ring_state != RING_BOOT && out_tvalid[e] === 1'b1 && out_tready[e])
        on_delivery(e, out_tdata[e], cycle);
      if (hold_cycle >= 0 && out_tvalid[e] === 1'b1 && out_tready[e]) begin
        hold_transfers[e]++;
        if (hold_transfers[e] == 1) begin
          hold_first_transfer[e] = cycle;
          if (!hold_offer_valid[e] || out_tdata[e] !== hold_offer[e])
            hold_fault[e] = $sformatf("engine %0d: record %0d taken in cycle %0d, %0d into the memory test hold, %s",
                                      e, out_tdata[e][31:0], cycle, cycle - hold_cycle, "was not on offer at its start");
        end else if (hold_first_transfer[e] != hold_cycle && hold_fault[e] == "") begin
          hold_fault[e] = $sformatf("engine %0d: record %0d taken in cycle %0d, %0d into the memory test hold, %s %0d", e,
                                    out_tdata[e][31:0], cycle, cycle - hold_cycle, "after the offer at",
                                    hold_first_transfer[e] - hold_cycle);
        end
        if (hold_transfers[e] > 2)
          hold_fault[e] = $sformatf("engine %0d: %0d transfers up to cycle %0d, %0d into the memory test hold, at most 2", e,
                                    hold_transfers[e], cycle, cycle - hold_cycle);
      end
      // Only ring_rst_n may take back an offer, also in a memory test session.
      if (previous_valid[e] && !previous_ready[e] && ring_state != RING_BOOT && ring_rst_n === 1'b1 &&
          (out_tvalid[e] !== 1'b1 || out_tdata[e] !== previous_data[e]))
        fail($sformatf("engine %0d: eng_out_tvalid or tdata changed before the transfer%s", e,
                       ring_state != RING_RUNNING && down_reason == DOWN_MBIST ? " in a memory test session" : ""));
      previous_valid[e] = out_tvalid[e] === 1'b1;
      previous_ready[e] = out_tready[e];
      previous_data[e] = out_tdata[e];
      if (!out_tready[e])
        last_stall_cycle[e] = cycle;

      // ingress
      if (ring_state != RING_BOOT && in_tvalid[e] && in_tready[e] === 1'b1) begin
        if (ring_state == RING_DOWN)
          fail($sformatf("engine %0d: transfer accepted while the ring is held in reset", e));
        model.accept(e, offer_data[e], cycle);
        offer_valid[e] = 1'b0;
        last_accept_cycle[e] = cycle;
        if (first_accept_after_up[e] < ring_up_cycle)
          first_accept_after_up[e] = cycle;
        if (window_open)
          window_accepted[e]++;
      end
      if (!offer_valid[e] && choose_record(e, cycle + 1, dest)) begin
        offer_data[e] = model.make_tdata(e, dest);
        last_serial[e] = offer_data[e][31:0];
        offer_valid[e] = 1'b1;
      end
      in_tvalid[e] <= offer_valid[e];
      in_tdata[e] <= offer_valid[e] ? offer_data[e] : {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                                                        $urandom, $urandom};

      // next ready
      if (in_stall(e, cycle + 1) || held_for_session(e, cycle + 1))
        out_tready[e] <= 1'b0;
      else
        out_tready[e] <= $urandom_range(99) < ready_pct[e];
    end
  end

  // The ring reset asserts without a clock edge, so the ports are idle just after the pin falls, whatever
  // the phase of ring_clk.
  always @(negedge ring_rst_n) begin
    #0.01;
    if (ring_rst_n === 1'b0 && (in_tready !== 8'h00 || out_tvalid !== 8'h00))
      fail($sformatf("ports not idle as ring_rst_n falls (tready %b, tvalid %b)", in_tready, out_tvalid));
  end

  // FABRIC AND TAP MONITORS
  int fab_reset_events = 0;
  int fab_edges_after_release = FAB_RESET_SYNC_CYCLES;

  always @(negedge fab_rst_n)
    fab_reset_events++;

  // No transfer is taken in the fabric reset, nor at the edges after its release at which the slave and its
  // crossings are still leaving it.
  always @(posedge fab_clk) begin
    if (fab_rst_n !== 1'b1) begin
      fab_edges_after_release = 0;
      if (ahb_hreadyout !== 1'b0)
        fail($sformatf("hreadyout %b while fab_rst_n is low", ahb_hreadyout));
    end else if (fab_edges_after_release < FAB_RESET_SYNC_CYCLES) begin
      fab_edges_after_release++;
      if (ahb_hreadyout !== 1'b0)
        fail($sformatf("hreadyout %b at fab_clk edge %0d after fab_rst_n rose", ahb_hreadyout,
                       fab_edges_after_release));
    end
    if (x_check_fab && ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)))
      fail($sformatf("unknown AHB control output: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
  end

  // RING READ TIMING
  // The fabric answers a ring read at the fab_clk edge at which the returning acknowledge leaves its
  // two-flop synchronizer, so the acknowledge was sent by the edge two before the one at which
  // ahb_hreadyout rises. The read data is held from the acknowledge until the fabric takes it, so the
  // count that a read returns holds no record taken after that earlier edge. The rise of ahb_hreadyout is
  // looked for at the falling edge, away from the rising edge's updates.
  localparam int DELIVERY_HISTORY = 64;

  realtime fab_rise_time [3] = '{default: 0.0};
  realtime ready_rise_time = 0.0;
  realtime acknowledge_deadline = 0.0;
  bit      ready_at_fall = 1'b0;
  realtime delivery_time [8][$];
  int      reads_against_deadline = 0;
  int      deadline_margin_min = -1;

  always @(posedge fab_clk) begin
    fab_rise_time[2] = fab_rise_time[1];
    fab_rise_time[1] = fab_rise_time[0];
    fab_rise_time[0] = $realtime;
  end

  always @(negedge fab_clk) begin
    if (ahb_hreadyout === 1'b1 && !ready_at_fall) begin
      ready_rise_time = fab_rise_time[0];
      acknowledge_deadline = fab_rise_time[2];
    end
    ready_at_fall = ahb_hreadyout === 1'b1;
  end

  always @(posedge ring_clk)
    for (int e = 0; e < 8; e++)
      if (out_tvalid[e] === 1'b1 && out_tready[e]) begin
        delivery_time[e].push_back($realtime);
        if (delivery_time[e].size() > DELIVERY_HISTORY)
          void'(delivery_time[e].pop_front());
      end

  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR,
    TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR,
    TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TAP_RESET;

  function automatic tap_state_t tap_next(tap_state_t state, logic tms);
    case (state)
      TAP_RESET:      return tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // TDO and its enable change on the falling edge, so at a rising edge the enable shows the state left.
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TAP_RESET;
    end else begin
      if (x_check_tap) begin
        if ($isunknown(tap_tdo_en))
          fail("unknown tap_tdo_en");
        else if (tap_tdo_en !== (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR))
          fail($sformatf("tap_tdo_en is %b in TAP state %s", tap_tdo_en, tap_state.name()));
      end
      tap_state <= tap_next(tap_state, tap_tms);
    end
  end

  // WAITING
  task automatic ring_cycles(int count);
    repeat (count)
      @(posedge ring_clk);
  endtask

  task automatic fab_cycles(int count);
    repeat (count)
      @(posedge fab_clk);
  endtask

  task automatic wait_ring_up(int limit, string what);
    int waited = 0;
    while (ring_state != RING_RUNNING && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_state != RING_RUNNING)
      fail($sformatf("ring not running %0d cycles after %s", limit, what));
  endtask

  task automatic wait_drained(int limit, string what);
    int waited = 0;
    while ((model.pending() > 0 || offer_valid.or() != 0) && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    ring_cycles(4);
    model.final_check(what);
  endtask

  // A lone-record bound holds only for a record with nothing ahead of it at its stop, so the engine stops
  // offering and every record that it has offered, the one left on its port included, must be delivered
  // before such a bound is armed.
  task automatic wait_engine_clear(int e, int limit, string what);
    int waited = 0;
    source_on[e] = 1'b0;
    while ((offer_valid[e] || model.pending_from(e) > 0) && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    if (offer_valid[e] || model.pending_from(e) > 0)
      fail($sformatf("engine %0d still has %0d records outstanding %0d cycles into %s", e,
                     model.pending_from(e) + int'(offer_valid[e]), limit, what));
  endtask

  // TRAFFIC SET-UP
  task automatic sources_off();
    foreach (source_on[e]) begin
      source_on[e] = 1'b0;
      one_at_a_time[e] = 1'b0;
    end
  endtask

  task automatic set_source(int e, int percent, int dests[$], bit cyclic = 1'b0);
    source_on[e] = 1'b1;
    offer_pct[e] = percent;
    dest_list[e] = dests;
    dest_cyclic[e] = cyclic;
    dest_position[e] = 0;
    offer_budget[e] = -1;
    one_at_a_time[e] = 1'b0;
  endtask

  task automatic all_ready();
    foreach (ready_pct[e]) begin
      ready_pct[e] = 100;
      stall_from[e].delete();
      stall_to[e].delete();
    end
  endtask

  task automatic stall_engine(int e, longint from_cycle, longint to_cycle);
    stall_from[e].push_back(from_cycle);
    stall_to[e].push_back(to_cycle);
  endtask

  task automatic open_window();
    window_open = 1'b1;
    window_start = ring_cycle;
    foreach (window_delivered[e]) begin
      window_delivered[e] = 0;
      window_accepted[e] = 0;
      link_use[e] = 0;
      for (int d = 0; d < 8; d++)
        window_pair[e][d] = 0;
    end
  endtask

  // Records that entered and left within the window crossed each link at most once a cycle.
  task automatic close_window();
    int length;
    window_open = 1'b0;
    window_end = ring_cycle;
    length = int'(window_end - window_start);
    foreach (link_use[link])
      if (link_use[link] > length)
        fail($sformatf("link %0d to %0d carried %0d records in %0d cycles", link, (link + 1) % 8, link_use[link],
                       length));
    foreach (window_delivered[e]) begin
      if (window_delivered[e] > length)
        fail($sformatf("engine %0d took %0d records in %0d cycles", e, window_delivered[e], length));
      if (window_accepted[e] > length)
        fail($sformatf("engine %0d gave %0d records in %0d cycles", e, window_accepted[e], length));
    end
  endtask

  function automatic string percent_text(real value);
    return $sformatf("%0.2f", value * 100.0);
  endfunction

  // AHB MASTER
  bit   ahb_busy = 1'b0;
  event ahb_address_taken;

  localparam logic [11:0] WAIT_ADDRESS_FLIP = 12'h014;  // low bits of the stop and the counter

  // Through a read's wait states the master drives IDLE with another valid word address (another counter of
  // the neighbouring stop), so that a slave which takes the address outside a transfer returns a value that
  // the read's check rejects. The cycle that ends the data phase carries the idle values again.
  function automatic void drive_idle_address(bit wait_state, logic [11:0] address, logic [11:0] idle_address,
                                             logic [2:0] idle_size);
    ahb_haddr = wait_state ? address ^ WAIT_ADDRESS_FLIP : idle_address;
    ahb_hsize = wait_state ? 3'd2 : idle_size;
  endfunction

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] write_data, output logic [31:0] read_data, output bit error,
                              output int waits, output bit aborted);
    int          events;
    bit          first_error_cycle = 1'b0;
    logic [11:0] idle_address;
    logic [2:0]  idle_size;
    while (ahb_busy)
      @(posedge fab_clk);
    ahb_busy = 1'b1;
    events = fab_reset_events;
    aborted = 1'b0;
    error = 1'b0;
    waits = 0;
    read_data = 'x;

    // Inputs change on the falling edge, because Verilator gives a nonblocking assignment from a task at the
    // rising edge to the design's flops in that same edge.
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    do
      @(posedge fab_clk);
    while (ahb_hreadyout !== 1'b1 && fab_rst_n === 1'b1);
    -> ahb_address_taken;
    @(negedge fab_clk);
    ahb_hsel = $urandom_range(1);
    ahb_htrans = 2'b00;
    idle_address = 12'($urandom);
    ahb_hwrite = $urandom_range(1);
    idle_size = 3'($urandom);
    ahb_hwdata = write ? write_data : $urandom;
    drive_idle_address(!write && ahb_hreadyout === 1'b0, address, idle_address, idle_size);
    forever begin
      @(posedge fab_clk);
      if (fab_reset_events != events || fab_rst_n !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (ahb_hreadyout === 1'b1)
        break;
      if (ahb_hresp === 1'b1)
        first_error_cycle = 1'b1;
      waits++;
      if (waits > 64) begin
        fail($sformatf("AHB %s of 0x%03h does not end", write ? "write" : "read", address));
        aborted = 1'b1;
        break;
      end
      @(negedge fab_clk);
      drive_idle_address(!write && ahb_hreadyout === 1'b0, address, idle_address, idle_size);
    end
    read_data = ahb_hrdata;
    error = ahb_hresp === 1'b1;
    drive_idle_address(1'b0, address, idle_address, idle_size);
    if (fab_reset_events != events)
      aborted = 1'b1;
    if (!aborted && error && !first_error_cycle)
      fail($sformatf("ERROR response to 0x%03h without its first cycle (hreadyout low)", address));
    if (!aborted && $isunknown({ahb_hresp, ahb_hreadyout}))
      fail($sformatf("unknown response to 0x%03h", address));
    ahb_busy = 1'b0;
  endtask

  function automatic bit is_ring_register(logic [11:0] address);
    return address >= 12'h100;
  endfunction

  // An access that must end with OKAY, within the wait states that the specification gives.
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    int waits;
    ahb_transfer(1'b0, address, 3'd2, '0, data, error, waits, aborted);
    if (aborted)
      return;
    if (error)
      fail($sformatf("read of 0x%03h ended with ERROR", address));
    if (!is_ring_register(address) && waits != 0)
      fail($sformatf("read of fabric register 0x%03h took %0d wait states", address, waits));
    if (is_ring_register(address) && waits > RING_REGISTER_WAIT_MAX)
      fail($sformatf("read of ring register 0x%03h took %0d wait states", address, waits));
    if (!error && $isunknown(data))
      fail($sformatf("read of 0x%03h returned %h", address, data));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    bit          error;
    bit          aborted;
    int          waits;
    logic [31:0] ignored;
    ahb_transfer(1'b1, address, 3'd2, data, ignored, error, waits, aborted);
    if (address == ADDRESS_AGE_LIMIT && !aborted && data[7:0] > age_limit_now)
      age_limit_now = data[7:0];
    if (aborted)
      return;
    if (error)
      fail($sformatf("write of 0x%03h ended with ERROR", address));
    if (!is_ring_register(address) && waits != 0)
      fail($sformatf("write of fabric register 0x%03h took %0d wait states", address, waits));
    if (is_ring_register(address) && waits > RING_REGISTER_WAIT_MAX)
      fail($sformatf("write of ring register 0x%03h took %0d wait states", address, waits));
  endtask

  // Back-to-back transfers, each address phase overlapping the data phase of the transfer before it
  task automatic ahb_pipeline(input logic [11:0] address [$], input bit write [$], input logic [31:0] write_data [$],
                              output logic [31:0] read_data [$], output bit error [$]);
    int count = address.size();
    int next = 0;
    int current = -1;
    int waits = 0;
    read_data = {};
    error = {};
    for (int i = 0; i < count; i++) begin
      read_data.push_back('x);
      error.push_back(1'b0);
    end
    while (ahb_busy)
      @(posedge fab_clk);
    ahb_busy = 1'b1;
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address[0];
    ahb_hwrite = write[0];
    ahb_hsize = 3'd2;
    while (current < count) begin
      @(posedge fab_clk);
      if (ahb_hreadyout !== 1'b1) begin
        waits++;
        if (waits > 64) begin
          fail("back-to-back AHB transfers do not end");
          break;
        end

        // A waiting NONSEQ keeps its address, so only the last read gets the IDLE address
        if (current >= 0 && next >= count && !write[current]) begin
          @(negedge fab_clk);
          drive_idle_address(ahb_hreadyout === 1'b0, address[current], address[current], 3'd2);
        end
        continue;
      end
      if (current >= 0) begin
        read_data[current] = ahb_hrdata;
        error[current] = ahb_hresp === 1'b1;
      end
      waits = 0;
      current = next < count ? next : count;
      next++;
      @(negedge fab_clk);
      if (current < count)
        ahb_hwdata = write[current] ? write_data[current] : $urandom;
      if (next < count) begin
        ahb_htrans = 2'b10;
        ahb_haddr = address[next];
        ahb_hwrite = write[next];
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        if (current < count)
          drive_idle_address(!write[current] && ahb_hreadyout === 1'b0, address[current], address[current], 3'd2);
      end
    end
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h under mask 0x%08h", name, address, data, expected,
                     mask));
  endtask

  task automatic ahb_expect_error(bit write, logic [11:0] address, logic [2:0] size, string why);
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          waits;
    ahb_transfer(write, address, size, $urandom, data, error, waits, aborted);
    if (!aborted && !error)
      fail($sformatf("%s %s of 0x%03h (size %0d) ended OKAY, expected ERROR", why, write ? "write" : "read",
                     address, size));
  endtask

  // Polls a ring-domain register until it answers OKAY, as it must once the ring is out of reset.
  task automatic ahb_read_ring(input logic [11:0] address, output logic [31:0] data, input int tries = 40);
    bit error;
    bit aborted;
    int waits;
    for (int i = 0; i < tries; i++) begin
      ahb_transfer(1'b0, address, 3'd2, '0, data, error, waits, aborted);
      if (waits > RING_REGISTER_WAIT_MAX && !aborted)
        fail($sformatf("read of ring register 0x%03h took %0d wait states", address, waits));
      if (!error && !aborted)
        return;
    end
    fail($sformatf("ring register 0x%03h still answers ERROR with the ring out of reset", address));
  endtask

  // A DELIVERED read during traffic returns at least the scoreboard's count at its start less 2, since the
  // counter trails the port, and counts no record taken after the acknowledge's deadline (Ring read timing).
  function automatic void check_delivered_count(int stop, logic [31:0] data, int at_start, realtime start,
                                                string when);
    int late = 0;
    int bound;
    if ($isunknown(data)) begin
      fail($sformatf("DELIVERED %0d %s read %h", stop, when, data));
      return;
    end
    if (ready_rise_time <= start) begin
      fail($sformatf("DELIVERED %0d %s: no rise of hreadyout seen at a falling edge of the read", stop, when));
      return;
    end
    if (delivery_time[stop].size() == DELIVERY_HISTORY && delivery_time[stop][0] > acknowledge_deadline) begin
      fail($sformatf("DELIVERED %0d %s: the delivery history does not reach back to the deadline", stop, when));
      return;
    end
    for (int i = 0; i < delivery_time[stop].size(); i++)
      if (delivery_time[stop][i] > acknowledge_deadline)
        late++;
    bound = int'(model.delivered_count[stop]) - late;
    reads_against_deadline++;
    if (int'(data) + 2 < at_start)
      fail($sformatf("DELIVERED %0d %s read %0d, scoreboard %0d at the read's start", stop, when, data, at_start));
    else if (int'(data) > bound)
      fail($sformatf("DELIVERED %0d %s read %0d, above the %0d records taken by the acknowledge's deadline (%s)", stop,
                     when, data, bound, $sformatf("%0.3f ns, hreadyout rose at %0.3f ns", acknowledge_deadline,
                                                  ready_rise_time)));
    else if (bound - int'(data) < deadline_margin_min || deadline_margin_min < 0)
      deadline_margin_min = bound - int'(data);
  endfunction

  task automatic check_delivered_read(int stop, string when);
    logic [31:0] data;
    int          at_start = int'(model.delivered_count[stop]);
    realtime     start = $realtime;
    ahb_read_ring(address_delivered(stop), data);
    check_delivered_count(stop, data, at_start, start, when);
  endtask

  task automatic wait_config_idle();
    logic [31:0] status;
    for (int i = 0; i < 8; i++) begin
      ahb_read(ADDRESS_STATUS, status);
      if (status[1] === 1'b0)
        return;
      fab_cycles(4);
    end
    fail("STATUS.CONFIG_BUSY stays set");
  endtask

  // TAP MASTER
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_to_reset();
    logic ignored;
    repeat (5)
      tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  // From Run-Test/Idle through a shift of count bits back to Run-Test/Idle.
  task automatic tap_scan(input bit instruction, input int count, input logic [127:0] data_in,
                          output logic [127:0] data_out, input bit mbist_start = 1'b0);
    logic ignored;
    data_out = '0;
    if (tap_state == TAP_RESET)
      tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    if (instruction)
      tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int i = 0; i < count; i++)
      tap_step(i == count - 1, data_in[i], data_out[i]);
    if (mbist_start)
      mbist_request = 1'b1;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic [127:0] out;
    tap_scan(1'b1, 4, {124'b0, code}, out);
    captured = out[3:0];
    if (captured !== 4'b0001)
      fail($sformatf("Capture-IR gave %b, expected 0001", captured));
  endtask

  task automatic tap_read_idcode(string when);
    logic [127:0] out;
    logic [3:0]   captured;
    tap_instruction(IR_IDCODE, captured);
    tap_scan(1'b0, 32, '0, out);
    if (out[31:0] !== BLOCK_IDCODE)
      fail($sformatf("IDCODE %s reads 0x%08h", when, out[31:0]));
  endtask

  task automatic tap_read_status(output logic [STATUS_BITS-1:0] status);
    logic [127:0] out;
    logic [3:0]   captured;
    tap_instruction(IR_MBIST_STATUS, captured);
    tap_scan(1'b0, STATUS_BITS, '0, out);
    status = out[STATUS_BITS-1:0];
  endtask

  // BOOT
  // The resets start high and fall at 0.1 ns, before the first clock edge, so that the asynchronous
  // assertion sees an edge from any start state, in two states and in four. The ring and fabric logic
  // resets synchronously at the first clock edge in reset, so the design's own assertions are held off
  // until both clocks have had that edge.
  initial
    $assertoff;

  task automatic boot();
    #0.1;
    ring_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      @(posedge ring_clk);
      @(posedge fab_clk);
    join
    #0.05;
    $asserton;
    #(RING_RESET_MIN_CYCLES * ring_period_ns + 20.0);
    trst_n = 1'b1;
    #(1.3);
    fab_rst_n = 1'b1;
    #(0.7);
    ring_rst_n = 1'b1;
    wait_ring_up(200, "the first reset");
    fab_cycles(2);
    x_check_fab = 1'b1;
    @(posedge tck);
    x_check_tap = 1'b1;
    fab_cycles(CONFIG_DELAY_MAX);
  endtask

  // Each pin is held for its length in its own clock's periods, from a random phase.
  // The ring reset's phase is drawn against ring_clk and is never 0, because the monitor samples the pin
  // at the rising edge and races it when both move in one time step.
  task automatic pulse_ring_reset(int cycles);
    int period_ps = int'(ring_period_ns * 1000.0);
    int phase_ps = int'(($realtime - ring_rise_time) * 1000.0) % period_ps;
    int target_ps = $urandom_range(period_ps - 1, 1);
    #(real'((target_ps - phase_ps + period_ps) % period_ps) / 1000.0);
    ring_rst_n = 1'b0;
    #(cycles * ring_period_ns);
    ring_rst_n = 1'b1;
  endtask

  // The fabric reset's phase is drawn against fab_clk in the same way.
  task automatic pulse_fab_reset(int cycles);
    int period_ps = int'(FAB_PERIOD_NS * 1000.0);
    int phase_ps = int'(($realtime - fab_edge_time) * 1000.0) % period_ps;
    int target_ps = $urandom_range(period_ps - 1, 1);
    #(real'((target_ps - phase_ps + period_ps) % period_ps) / 1000.0);
    fab_rst_n = 1'b0;
    #(cycles * FAB_PERIOD_NS);
    fab_rst_n = 1'b1;
  endtask

  task automatic pulse_tap_reset(real length_ns);
    trst_n = 1'b0;
    #(length_ns);
    trst_n = 1'b1;
  endtask

  // CLASS OBSERVATION
  // The ring's copy of CLASS2_FILL shows in STOP_STATE, since a stalled stop with a small fill reads class 2
  // only when its threshold is at or below that fill.
  task automatic observe_class(int stop, int class2_fill, string when);
    logic [31:0] state;
    int          source = (stop + 7) % 8;
    int          fill;
    int          class_read;
    int          expected;
    bit          saved_on [8];
    bit          saved_order = model.strict_order;
    saved_on = source_on;
    sources_off();
    wait_drained(4000, {when, ": drain before the class check"});
    model.strict_order = 1'b0;
    stall_engine(stop, ring_cycle + 1, ring_cycle + 100000);
    ring_cycles(2);
    source_on[source] = 1'b1;
    offer_pct[source] = 100;
    dest_list[source] = '{stop};
    offer_budget[source] = 14;
    ring_cycles(60);
    ahb_read_ring(address_stop_state(stop), state);
    fill = state[7:0];
    class_read = state[9:8];
    expected = class_of_fill(fill, class2_fill);
    if (fill < 3 || fill > 14)
      fail($sformatf("%s: stalled stop %0d holds fill %0d after 14 records", when, stop, fill));
    if (class_read != expected)
      fail($sformatf("%s: stop %0d reads class %0d at fill %0d, expected %0d for CLASS2_FILL %0d", when, stop,
                     class_read, fill, expected, class2_fill));
    if (state[17])
      fail($sformatf("%s: stop %0d reads draining while its engine is stalled", when, stop));
    stall_from[stop].delete();
    stall_to[stop].delete();
    source_on[source] = 1'b0;
    wait_drained(4000, {when, ": drain after the class check"});
    source_on = saved_on;
    model.strict_order = saved_order;
  endtask

  task automatic calibrate_latency();
    bit saved_on [8];
    saved_on = source_on;
    sources_off();
    wait_drained(4000, "drain before calibration");
    latency_base = -1;
    source_on[0] = 1'b1;
    offer_pct[0] = 100;
    dest_list[0] = '{1};
    offer_budget[0] = 1;
    ring_cycles(200);
    latency_base = latency_max[0][1] - HOP_CYCLES;
    source_on = saved_on;
    $display("BENCH NOTE idle latency over one hop is %0d cycles", latency_max[0][1]);
  endtask

  // RUN 1: SUSTAINED WORKLOAD
  task automatic run_workload();
    real  rate;
    real  lowest = 1.0;
    real  weight [8][8];
    real  bound [8];
    real  source_bound [8];
    longint start_cycle = ring_cycle;
    model.strict_order = 1'b1;
    all_ready();
    foreach (weight[s, d])
      weight[s][d] = (d == (s + 1) % 8) ? 1.0 : 0.0;
    model.capacity_bound(weight, bound, source_bound);
    for (int e = 0; e < 8; e++)
      set_source(e, 100, '{(e + 1) % 8});
    wait_check = 1'b1;
    exact_latency = 1'b1;
    aging_delay = 0;
    ring_cycles(500);
    open_window();
    figure("window_start_ns", $sformatf("%0.1f", $realtime));
    ring_cycles(4000);
    figure("window_end_ns", $sformatf("%0.1f", $realtime));
    close_window();
    for (int e = 0; e < 8; e++) begin
      rate = real'(window_delivered[e]) / real'(window_end - window_start);
      if (rate < lowest)
        lowest = rate;
      if (rate > bound[e] + 1.0e-6)
        fail($sformatf("stop %0d delivered %0.3f records a cycle above the bound %0.3f", e, rate, bound[e]));
    end
    figure("throughput_pct", percent_text(lowest));
    if (lowest < 0.99)
      fail($sformatf("lowest stop delivered %s%% of a record a cycle, specified at least 99", percent_text(lowest)));

    // short stall of engine 4, after which every stop returns to one record a cycle
    exact_latency = 1'b0;
    wait_check = 1'b0;
    model.strict_order = 1'b0;
    stall_engine(4, ring_cycle + 1, ring_cycle + 11);
    ring_cycles(500);
    open_window();
    ring_cycles(1000);
    close_window();
    lowest = 1.0;
    for (int e = 0; e < 8; e++)
      if (real'(window_delivered[e]) / real'(window_end - window_start) < lowest)
        lowest = real'(window_delivered[e]) / real'(window_end - window_start);
    figure("short_stall_pct", percent_text(lowest));
    if (lowest < 0.99)
      fail($sformatf("after a 10-cycle stall of engine 4 the lowest stop delivers %s%%", percent_text(lowest)));
    sources_off();
    wait_drained(2000, "workload drain");
    figure("cycles", $sformatf("%0d", ring_cycle - start_cycle));
  endtask

  // RUN 2: RANDOM TRAFFIC AND READY, THEN THE PLAN'S PATTERNS
  // A pattern is each source's list of destinations, picked at random, so a destination named twice gets
  // twice the share. Every engine is ready, and the lowest source's rate is printed beside its bound.
  task automatic measure_pattern(string name, int lists [8][$]);
    real weight [8][8];
    real dest_bound [8];
    real source_bound [8];
    real lowest = 1.0;
    real bound = 1.0;
    real rate;
    int  sent;
    all_ready();
    foreach (weight[s, d])
      weight[s][d] = 0.0;
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < lists[s].size(); i++)
        weight[s][lists[s][i]] += 1.0 / real'(lists[s].size());
      if (lists[s].size() > 0)
        set_source(s, 100, lists[s]);
    end
    model.capacity_bound(weight, dest_bound, source_bound);
    ring_cycles(300);
    open_window();
    ring_cycles(1000);
    close_window();
    for (int s = 0; s < 8; s++) begin
      if (lists[s].size() == 0)
        continue;
      sent = 0;
      for (int d = 0; d < 8; d++)
        sent += window_pair[s][d];
      rate = real'(sent) / real'(window_end - window_start);
      if (rate < lowest)
        lowest = rate;
      if (source_bound[s] < bound)
        bound = source_bound[s];
    end
    figure({name, "_pct"}, percent_text(lowest));
    figure({name, "_bound_pct"}, percent_text(bound));
    sources_off();
    wait_drained(4000, {name, " drain"});
  endtask

  task automatic run_random_tready();
    int levels [5] = '{100, 90, 50, 15, 0};
    int everyone [$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int lists [8][$];
    model.strict_order = 1'b0;
    for (int phase = 0; phase < 6; phase++) begin
      for (int e = 0; e < 8; e++) begin
        set_source(e, $urandom_range(100, 20), everyone);
        ready_pct[e] = levels[$urandom_range(4)];
      end
      open_window();
      ring_cycles(900);
      close_window();
    end
    sources_off();
    all_ready();
    wait_drained(8000, "random drain");

    // uniform over the other stops, and over all stops
    model.strict_order = 1'b1;
    wait_check = 1'b1;
    for (int s = 0; s < 8; s++) begin
      lists[s].delete();
      for (int d = 0; d < 8; d++)
        if (d != s)
          lists[s].push_back(d);
    end
    measure_pattern("uniform", lists);
    for (int s = 0; s < 8; s++)
      lists[s] = everyone;
    measure_pattern("uniform_self", lists);

    // all to one, and a hot spot at stop 4 with p = 0.5
    for (int s = 0; s < 8; s++) begin
      lists[s].delete();
      if (s != 0)
        lists[s].push_back(0);
    end
    measure_pattern("all_to_one", lists);
    for (int s = 0; s < 8; s++)
      lists[s] = (s == 4) ? '{5} : '{4, (s + 1) % 8};
    measure_pattern("hot_spot", lists);
  endtask

  // RUN 3: BLOCKED ENGINE AND A 2,000-CYCLE STALL
  task automatic run_blocked_engine();
    logic [31:0] state;
    int          fill;
    int          held;
    int          pending_five;
    longint      resume;
    longint      drained_at;
    real         rate;
    int          neighbours [3] = '{6, 7, 0};
    model.strict_order = 1'b0;
    all_ready();
    stall_engine(3, 0, 64'h7FFF_FFFF_FFFF);
    set_source(0, 100, '{1});
    set_source(1, 100, '{2});
    set_source(2, 100, '{3, 4, 4, 4}, 1'b1);
    set_source(3, 100, '{4});
    set_source(4, 100, '{5});
    set_source(5, 100, '{6});
    set_source(6, 100, '{7});
    set_source(7, 100, '{0});
    latency_bound[2][4] = latency_base + HOP_CYCLES * 2 + REVOLUTION;

    // engine 3 stalled, so its queue fills, then stop 2's slot buffer, then stop 2's ingress
    ring_cycles(1500);
    if (ring_cycle - last_accept_cycle[2] < 200)
      fail("stop 2 still takes records with its slot buffer full of records for stalled engine 3");
    ahb_read_ring(address_stop_state(3), state);
    fill = state[7:0];
    held = model.pending_pair(2, 3) - fill;
    $display("BENCH NOTE stop 3 fill %0d class %0d, records for it held elsewhere %0d", fill, state[9:8], held);
    if (fill < CLASS3_FILL || fill > QUEUE_ENTRIES)
      fail($sformatf("stalled stop 3 holds fill %0d, expected %0d to %0d", fill, CLASS3_FILL, QUEUE_ENTRIES));
    if (state[9:8] != 3)
      fail($sformatf("stalled stop 3 at fill %0d reads class %0d", fill, state[9:8]));
    if (held < SLOT_DEPTH + 1 || held > SLOT_DEPTH + INJECTION_ENTRIES + EGRESS_ENTRIES + 1)
      fail($sformatf("stop 2 holds %0d records for stalled engine 3 outside its queue, expected %0d to %0d", held,
                     SLOT_DEPTH + 1, SLOT_DEPTH + INJECTION_ENTRIES + EGRESS_ENTRIES + 1));

    // Records for engine 4 behind the blocked head wait in the injection queue, as designed.
    latency_bound[2][4] = 0;
    if (model.pending_pair(2, 4) > INJECTION_ENTRIES - 1)
      fail($sformatf("%0d records from stop 2 for engine 4 held behind the records for stalled engine 3",
                     model.pending_pair(2, 4)));

    // neighbour streams before and during a 2,000-cycle stall of engine 5
    open_window();
    ring_cycles(600);
    close_window();
    foreach (neighbours[i])
      figure($sformatf("neighbour_%0d_before_pct", neighbours[i]),
             percent_text(real'(window_pair[neighbours[i]][(neighbours[i] + 1) % 8]) / real'(window_end - window_start)));
    stall_engine(5, ring_cycle + 1, ring_cycle + 2001);
    resume = ring_cycle + 2001;
    ring_cycles(400);
    ahb_read_ring(address_stop_state(5), state);
    $display("BENCH NOTE stalled stop 5 fill %0d class %0d", state[7:0], state[9:8]);
    open_window();
    ring_cycles(1400);
    close_window();
    foreach (neighbours[i]) begin
      rate = real'(window_pair[neighbours[i]][(neighbours[i] + 1) % 8]) / real'(window_end - window_start);
      figure($sformatf("neighbour_%0d_pct", neighbours[i]), percent_text(rate));
      if (rate < NEIGHBOUR_RATE_MIN)
        fail($sformatf("stream %0d to %0d ran at %s%% while engine 5 stalled (stop 5 fill %0d)", neighbours[i],
                       (neighbours[i] + 1) % 8, percent_text(rate), state[7:0]));
    end

    // engine 5 resumes and its queue drains
    while (ring_cycle < resume)
      @(posedge ring_clk);
    source_on[4] = 1'b0;
    pending_five = model.pending_for(5);
    drained_at = ring_cycle;
    while (model.pending_for(5) > 0 && ring_cycle - drained_at < 3 * pending_five + 200)
      @(posedge ring_clk);
    if (model.pending_for(5) > 0)
      fail($sformatf("%0d of %0d records for engine 5 still held %0d cycles after it resumed", model.pending_for(5),
                     pending_five, ring_cycle - drained_at));
    else
      figure("stall_drain_cycles", $sformatf("%0d", ring_cycle - drained_at));

    // engine 3 released
    sources_off();
    stall_from[3].delete();
    stall_to[3].delete();
    wait_drained(3000, "stall drain");
    // Each stop writes only its own token field. A stop sending to itself reads its own class from the
    // token that has gone round the ring, so in the six sets of self-sending stops every destination is at
    // class 3 once with each other stop at class 0, and a stop that wrote another's field would let
    // records through.
    check_class3_stops('{0, 2, 4, 6});
    check_class3_stops('{1, 3, 5, 7});
    check_class3_stops('{0, 2, 4, 6}, 1'b1);
    check_class3_stops('{1, 3, 5, 7}, 1'b1);
    check_class3_stops('{0, 1, 4, 5}, 1'b1);
    check_class3_stops('{2, 3, 6, 7}, 1'b1);
    check_class3_stops('{0, 1, 2, 3}, 1'b1);
    check_class3_stops('{4, 5, 6, 7}, 1'b1);
    check_full_queue();
    check_queue_limit();
    check_class2_hold();
    check_class2_mixed(0);
    check_class2_mixed(4);
  endtask

  // STOP STATE AGAINST THE CLASS TABLE
  // The fill moves by at most one a cycle, and the class follows it a cycle later, so the class read may
  // be that of the fill next to the one read.
  task automatic check_stop_state(int stop, logic [31:0] state, bit engine_stalled, bit own_waiting, string when);
    int fill = state[7:0];
    int class_read = state[9:8];
    bit starving = state[16];
    bit draining = state[17];
    bit class_ok = 1'b0;
    for (int f = fill - 1; f <= fill + 1; f++)
      if (f >= 0 && f <= QUEUE_ENTRIES)
        class_ok |= class_read == (draining ? 3 : class_of_fill(f, CLASS2_FILL_RESET));
    if (fill > QUEUE_ENTRIES || state[15:10] != 0 || state[31:18] != 0)
      fail($sformatf("%s: stop %0d reads STOP_STATE 0x%08h", when, stop, state));
    if (!class_ok)
      fail($sformatf("%s: stop %0d reads class %0d at fill %0d%s", when, stop, class_read, fill,
                     draining ? " while draining" : ""));
    if (starving && !own_waiting)
      fail($sformatf("%s: stop %0d reads starving with no record of its own waiting", when, stop));
    if (draining && engine_stalled)
      fail($sformatf("%s: stop %0d reads draining while its engine has been stalled from an empty queue", when, stop));
    if (draining && fill == 0)
      fail($sformatf("%s: stop %0d reads draining at fill 0", when, stop));
  endtask

  // CLASS 3 AT FOUR STOPS
  // Four engines stall while the stop before each sends to it, or each stalled stop sends to itself, so
  // that each of the four reaches class 3. Class 3 admits no record, and only the records already in the
  // ring when its token spread may still spill, so once the fill has settled neither it nor SPILLED may
  // move while the engine stays stalled. Then the engines resume, and each stop drains at class 3.
  task automatic check_class3_stops(int stalled [$], bit self_send = 1'b0);
    logic [31:0] state;
    logic [31:0] spilled [8];
    int          fill [8];
    model.strict_order = 1'b0;
    all_ready();
    foreach (stalled[i]) begin
      stall_engine(stalled[i], ring_cycle + 1, ring_cycle + 100000);
      set_source(self_send ? stalled[i] : (stalled[i] + 7) % 8, 100, '{stalled[i]});
    end
    ring_cycles(1200);
    foreach (stalled[i]) begin
      ahb_read_ring(address_stop_state(stalled[i]), state);
      fill[stalled[i]] = state[7:0];
      check_stop_state(stalled[i], state, 1'b1, 1'b0, "stalled stop");
      if (state[7:0] < CLASS3_FILL || state[9:8] != 3)
        fail($sformatf("stalled stop %0d reads fill %0d and class %0d after 1,200 cycles", stalled[i], state[7:0],
                       state[9:8]));
      ahb_read_ring(address_spilled(stalled[i]), spilled[stalled[i]]);
      if (!self_send) begin
        ahb_read_ring(address_stop_state((stalled[i] + 7) % 8), state);
        check_stop_state((stalled[i] + 7) % 8, state, 1'b0, 1'b1, "stop sending to a class 3 stop");
      end
    end
    ring_cycles(1000);
    foreach (stalled[i]) begin
      logic [31:0] later;
      ahb_read_ring(address_stop_state(stalled[i]), state);
      check_stop_state(stalled[i], state, 1'b1, 1'b0, "stalled stop");
      ahb_read_ring(address_spilled(stalled[i]), later);
      $display("BENCH NOTE stalled stop %0d at fill %0d, %0d spilled", stalled[i], state[7:0], later);
      if (later != spilled[stalled[i]] || state[7:0] != fill[stalled[i]])
        fail($sformatf("stop %0d at class 3: SPILLED went from %0d to %0d and fill from %0d to %0d in 1,000 cycles",
                       stalled[i], spilled[stalled[i]], later, fill[stalled[i]], state[7:0]));
    end

    // release, and each stop drains at class 3
    sources_off();
    foreach (stalled[i]) begin
      stall_from[stalled[i]].delete();
      stall_to[stalled[i]].delete();
    end
    ring_cycles(20);
    foreach (stalled[i]) begin
      ahb_read_ring(address_stop_state(stalled[i]), state);
      if (state[7:0] > 20 && (state[17] != 1'b1 || state[9:8] != 3))
        fail($sformatf("stop %0d at fill %0d after its engine resumed reads class %0d, draining %0d", stalled[i],
                       state[7:0], state[9:8], state[17]));
      check_stop_state(stalled[i], state, 1'b0, 1'b0, "draining stop");
    end
    wait_drained(3000, "class 3 drain");
  endtask

  // THE QUEUE'S 128 ENTRIES
  // Seven engines send to a stalled stop, so that more records are in flight for it when it reaches
  // class 3 than its queue has room for above 102. Its fill stops at 128, the rest go round, and none
  // may be lost.
  task automatic check_full_queue();
    logic [31:0] state;
    model.strict_order = 1'b0;
    all_ready();

    // With class 2 out of reach every record is admitted until the fill reaches 102, and with the largest
    // AGE_LIMIT no stop starves and reserves slots, so the most records are in flight then.
    ahb_write(ADDRESS_CLASS2_FILL, 255);
    ahb_write(ADDRESS_AGE_LIMIT, 255);
    wait_config_idle();
    fab_cycles(CONFIG_DELAY_MAX);
    stall_engine(0, ring_cycle + 1, ring_cycle + 100000);
    for (int e = 1; e < 8; e++)
      set_source(e, 100, '{0});
    ring_cycles(1500);
    ahb_read_ring(address_stop_state(0), state);
    if (state[7:0] > QUEUE_ENTRIES || state[9:8] != 3)
      fail($sformatf("stop 0 with seven stops sending to it reads STOP_STATE 0x%08h", state));
    figure("full_queue_fill", $sformatf("%0d", state[7:0]));
    if (state[7:0] < CLASS3_FILL || state[9:8] != 3)
      fail($sformatf("stalled stop 0 reads fill %0d and class %0d with seven stops sending to it", state[7:0],
                     state[9:8]));
    ring_cycles(500);
    sources_off();
    stall_from[0].delete();
    stall_to[0].delete();
    wait_drained(4000, "full queue drain");
    ahb_write(ADDRESS_CLASS2_FILL, CLASS2_FILL_RESET);
    ahb_write(ADDRESS_AGE_LIMIT, AGE_LIMIT_RESET);
    wait_config_idle();
    fab_cycles(CONFIG_DELAY_MAX);
  endtask

  // QUEUE AT ITS LIMIT
  // Engine 0 addresses its own stop, whose field it reads a revolution late, so with stop 7 sending to it
  // as well the stalled stop fills to 128 and further arrivals go round. Engine 0 then takes one record
  // at a time, so that a refill leaves the full queue while records for it circle the ring and one of
  // them is spilled in its place. The fill must never pass 128.
  task automatic check_queue_limit();
    logic [31:0] state;
    int          fill_max = 0;
    int          limit_reads = 0;
    int          circling = 0;
    longint      take;
    model.strict_order = 1'b0;
    all_ready();
    ahb_write(ADDRESS_CLASS2_FILL, 255);
    ahb_write(ADDRESS_AGE_LIMIT, 255);
    wait_config_idle();
    fab_cycles(CONFIG_DELAY_MAX);
    stall_engine(0, ring_cycle + 1, ring_cycle + 100000);
    set_source(0, 100, '{0});
    set_source(7, 100, '{0});

    // stalled up to the limit, then one record taken every 80 cycles
    for (int i = 0; i < 30; i++) begin
      if (i >= 20) begin
        take = ring_cycle + 20;
        stall_from[0].delete();
        stall_to[0].delete();
        stall_engine(0, ring_cycle + 1, take);
        stall_engine(0, take + 1, ring_cycle + 100000);
      end
      ring_cycles(i < 20 ? 50 : 80);
      ahb_read_ring(address_stop_state(0), state);
      if (state[7:0] > fill_max)
        fill_max = state[7:0];
      if (i >= 20 && state[7:0] == QUEUE_ENTRIES)
        limit_reads++;
      if (state[7:0] > QUEUE_ENTRIES || (state[7:0] >= CLASS3_FILL && state[9:8] != 3))
        fail($sformatf("stop 0 pressed by its own engine and stop 7 reads STOP_STATE 0x%08h", state));
      // Records for stop 0 beyond its queue, its egress and the ingress of stops 0 and 7 are in the ring.
      if (i < 20 && state[7:0] == QUEUE_ENTRIES)
        circling = model.pending_for(0) - QUEUE_ENTRIES - EGRESS_ENTRIES -
                   2 * (SLOT_DEPTH + INJECTION_ENTRIES);
    end
    figure("queue_limit_fill", $sformatf("%0d", fill_max));
    $display("BENCH NOTE stop 0 at fill %0d in %0d of 10 reads after a record was taken, %0d records circling",
             QUEUE_ENTRIES, limit_reads, circling);
    if (fill_max < QUEUE_ENTRIES || limit_reads == 0)
      fail($sformatf("stop 0 pressed by its own engine and stop 7 reached fill %0d, %0d times after a take", fill_max,
                     limit_reads));
    if (circling <= 0)
      fail("no record for stop 0 went round while its queue was full");

    // every record delivered once
    sources_off();
    all_ready();
    wait_drained(4000, "queue limit drain");
    ahb_write(ADDRESS_CLASS2_FILL, CLASS2_FILL_RESET);
    ahb_write(ADDRESS_AGE_LIMIT, AGE_LIMIT_RESET);
    wait_config_idle();
    fab_cycles(CONFIG_DELAY_MAX);
  endtask

  // CLASS 2 HOLDS UNAGED RECORDS
  // Stop 0 is held at class 2 by a stalled engine and a small CLASS2_FILL. In each round every other stop
  // sends it a record, and stop 7 sends enough to fill its slot buffer and injection queue, so that its
  // head waits in the queue, at each of the four entries over the four rounds. Class 2 admits only aged
  // records, so none may be spilled at stop 0 before AGE_LIMIT cycles after the round's first ingress,
  // and all must be spilled in the end, also at the age's saturation value of 255.
  task automatic check_class2_hold();
    logic [31:0] state;
    logic [31:0] spilled_before;
    logic [31:0] spilled;
    int          limits [4] = '{200, 255, 231, 240};
    int          burst = SLOT_DEPTH + INJECTION_ENTRIES + 2;
    longint      first_ingress;
    model.strict_order = 1'b0;
    all_ready();
    ahb_write(ADDRESS_CLASS2_FILL, 4);
    stall_engine(0, ring_cycle + 1, ring_cycle + 100000);
    set_source(7, 100, '{0});
    offer_budget[7] = 12;
    ring_cycles(300);
    foreach (limits[i]) begin
      ahb_write(ADDRESS_AGE_LIMIT, limits[i]);
      wait_config_idle();
      fab_cycles(CONFIG_DELAY_MAX);
      ahb_read_ring(address_stop_state(0), state);
      if (state[9:8] != 2)
        fail($sformatf("stop 0 at fill %0d reads class %0d with CLASS2_FILL 4", state[7:0], state[9:8]));
      ahb_read_ring(address_spilled(0), spilled_before);
      for (int e = 1; e < 8; e++) begin
        set_source(e, 100, '{0});
        offer_budget[e] = e == 7 ? burst : 1;
      end
      first_ingress = ring_cycle + 1;
      ring_cycles(limits[i] - 60);
      ahb_read_ring(address_spilled(0), spilled);
      if (ring_cycle >= first_ingress + limits[i])
        fail("the read of SPILLED before the records were aged came too late");
      if (spilled != spilled_before)
        fail($sformatf("stop 0 at class 2 spilled %0d records within %0d cycles at AGE_LIMIT %0d", spilled -
                       spilled_before, ring_cycle - first_ingress, limits[i]));

      // The last records of stop 7 enter only as the first leave, and are aged AGE_LIMIT cycles later.
      while (ring_cycle < first_ingress + 2 * limits[i] + 300)
        @(posedge ring_clk);
      ahb_read_ring(address_spilled(0), spilled);
      if (spilled != spilled_before + burst + 6)
        fail($sformatf("stop 0 at class 2 spilled %0d of %0d aged records at AGE_LIMIT %0d", spilled -
                       spilled_before, burst + 6, limits[i]));
    end
    sources_off();
    stall_from[0].delete();
    stall_to[0].delete();
    wait_drained(4000, "class 2 drain");
    ahb_write(ADDRESS_CLASS2_FILL, CLASS2_FILL_RESET);
    ahb_write(ADDRESS_AGE_LIMIT, AGE_LIMIT_RESET);
    wait_config_idle();
    fab_cycles(CONFIG_DELAY_MAX);
  endtask

  // CLASS 2 AMONG OTHER DESTINATIONS
  // The target stop is held at class 2 as above, and every other stop sends it records alternating with
  // records for a stop at class 0. Those leave at once, while each record for the target must wait in its
  // stop until it is aged, so the target spills nothing until AGE_LIMIT cycles after the first ingress and
  // then every record sent to it. The records of both destinations pass through every injection-queue
  // entry in turn, so a destination of one record that is applied to the next shows as an early spill.
  task automatic check_class2_mixed(int target);
    localparam int LIMIT = 200;
    logic [31:0] state;
    logic [31:0] spilled_before;
    logic [31:0] spilled;
    longint      first_ingress;
    int          other;
    model.strict_order = 1'b0;
    all_ready();
    ahb_write(ADDRESS_CLASS2_FILL, 4);
    ahb_write(ADDRESS_AGE_LIMIT, LIMIT);
    wait_config_idle();
    fab_cycles(CONFIG_DELAY_MAX);
    stall_engine(target, ring_cycle + 1, ring_cycle + 100000);
    set_source((target + 7) % 8, 100, '{target});
    offer_budget[(target + 7) % 8] = 10;
    ring_cycles(LIMIT + 300);
    ahb_read_ring(address_stop_state(target), state);
    if (state[9:8] != 2)
      fail($sformatf("stop %0d at fill %0d reads class %0d with CLASS2_FILL 4", target, state[7:0], state[9:8]));
    ahb_read_ring(address_spilled(target), spilled_before);
    for (int e = 0; e < 8; e++) begin
      if (e == target)
        continue;
      other = (e + 1) % 8 == target ? (e + 2) % 8 : (e + 1) % 8;
      set_source(e, 100, '{target, other}, 1'b1);
      offer_budget[e] = 2 * SLOT_DEPTH;
    end
    first_ingress = ring_cycle + 1;
    ring_cycles(LIMIT - 60);
    ahb_read_ring(address_spilled(target), spilled);
    if (ring_cycle >= first_ingress + LIMIT)
      fail("the read of SPILLED before the records were aged came too late");
    if (spilled != spilled_before)
      fail($sformatf("stop %0d at class 2 spilled %0d records within %0d cycles at AGE_LIMIT %0d, among records for other stops",
                     target, spilled - spilled_before, ring_cycle - first_ingress, LIMIT));
    while (ring_cycle < first_ingress + 2 * LIMIT + 300)
      @(posedge ring_clk);
    ahb_read_ring(address_spilled(target), spilled);
    if (spilled != spilled_before + 7 * SLOT_DEPTH)
      fail($sformatf("stop %0d at class 2 spilled %0d of %0d aged records among records for other stops", target,
                     spilled - spilled_before, 7 * SLOT_DEPTH));
    sources_off();
    stall_from[target].delete();
    stall_to[target].delete();
    wait_drained(4000, "class 2 among other destinations");
    ahb_write(ADDRESS_CLASS2_FILL, CLASS2_FILL_RESET);
    ahb_write(ADDRESS_AGE_LIMIT, AGE_LIMIT_RESET);
    wait_config_idle();
    fab_cycles(CONFIG_DELAY_MAX);
  endtask

  // RUN 4: STARVATION PATTERN AND RESERVED SLOTS
  task automatic run_starve_ring();
    int  delivered;
    real rate;
    int  lists [8][$];
    model.strict_order = 1'b1;
    wait_check = 1'b1;
    all_ready();
    set_source(1, 100, '{2});
    set_source(2, 100, '{3});
    set_source(3, 100, '{4});
    set_source(4, 100, '{5});
    set_source(5, 100, '{6});
    set_source(6, 100, '{7});
    set_source(7, 100, '{1});
    ring_cycles(200);

    // one record at a time from the starved stop, with nothing ahead of it
    wait_engine_clear(0, 4000, "the lone records");
    latency_bound[0][4] = latency_base + HOP_CYCLES * 4 + AGE_LIMIT_RESET + WAIT_PER_RECORD;
    set_source(0, 100, '{4});
    one_at_a_time[0] = 1'b1;
    gap_after_delivery[0] = 20;
    offer_budget[0] = 12;
    for (int i = 0; i < 12 * 400 && model.pair_delivered[0][4] < 12; i++)
      @(posedge ring_clk);
    if (model.pair_delivered[0][4] < 12)
      fail($sformatf("starved stop 0 delivered %0d of 12 records", model.pair_delivered[0][4]));
    figure("starve_wait_max", $sformatf("%0d", latency_max[0][4] - latency_base - HOP_CYCLES * 4));

    // continuous records from the starved stop, each served within one record's share of the waiting bound
    latency_bound[0][4] = 0;
    set_source(0, 100, '{4});
    ring_cycles(200);
    open_window();
    ring_cycles(3000);
    close_window();
    rate = real'(window_pair[0][4]) / real'(window_end - window_start);
    figure("starved_stop_pct", percent_text(rate));
    if (window_pair[0][4] * WAIT_PER_RECORD < window_end - window_start - AGE_LIMIT_RESET - WAIT_PER_RECORD)
      fail($sformatf("starved stop 0 delivered %0d records in %0d cycles", window_pair[0][4],
                     window_end - window_start));
    for (int s = 1; s < 8; s++) begin
      int d = s == 7 ? 1 : s + 1;
      figure($sformatf("stream_%0d_pct", s), percent_text(real'(window_pair[s][d]) / real'(window_end - window_start)));
      if (window_pair[s][d] == 0)
        fail($sformatf("stream %0d to %0d stopped", s, d));
    end

    // a shorter AGE_LIMIT shortens the wait
    ahb_write(ADDRESS_AGE_LIMIT, 8);
    fab_cycles(CONFIG_DELAY_MAX);
    wait_engine_clear(0, 4000, "the lone records at AGE_LIMIT 8");
    latency_max[0][4] = 0;
    latency_bound[0][4] = latency_base + HOP_CYCLES * 4 + 8 + WAIT_PER_RECORD;
    set_source(0, 100, '{4});
    one_at_a_time[0] = 1'b1;
    gap_after_delivery[0] = 20;
    offer_budget[0] = 8;
    delivered = model.pair_delivered[0][4];
    for (int i = 0; i < 8 * 400 && model.pair_delivered[0][4] < delivered + 8; i++)
      @(posedge ring_clk);
    figure("starve_wait_max_age8", $sformatf("%0d", latency_max[0][4] - latency_base - HOP_CYCLES * 4));
    latency_bound[0][4] = 0;
    sources_off();
    wait_drained(4000, "starvation drain");
    ahb_write(ADDRESS_AGE_LIMIT, AGE_LIMIT_RESET);
    fab_cycles(CONFIG_DELAY_MAX);

    // reserve fairness, engines 1 to 7 to stop 0 while engine 0 sends to stop 1
    wait_largest = 0;
    for (int s = 0; s < 8; s++)
      lists[s] = (s == 0) ? '{1} : '{0};
    for (int s = 0; s < 8; s++)
      set_source(s, 100, lists[s]);
    ring_cycles(500);
    open_window();
    ring_cycles(2000);
    close_window();
    figure("reserve_fairness_wait_max", $sformatf("%0d", wait_largest));
    for (int s = 0; s < 8; s++) begin
      figure($sformatf("reserve_fairness_%0d_pct", s),
             percent_text(real'(window_pair[s][lists[s][0]]) / real'(window_end - window_start)));
      if (window_pair[s][lists[s][0]] == 0)
        fail($sformatf("stop %0d sent nothing in %0d cycles of all-to-one traffic", s, window_end - window_start));
    end

    // reserve release, neighbour traffic back at one record a cycle
    for (int s = 0; s < 8; s++)
      set_source(s, 100, '{(s + 1) % 8});
    ring_cycles(600);
    open_window();
    ring_cycles(1000);
    close_window();
    rate = 1.0;
    for (int e = 0; e < 8; e++)
      if (real'(window_delivered[e]) / real'(window_end - window_start) < rate)
        rate = real'(window_delivered[e]) / real'(window_end - window_start);
    figure("reserve_release_pct", percent_text(rate));
    if (rate < 0.99)
      fail($sformatf("neighbour traffic after all-to-one runs at %s%% at its lowest stop", percent_text(rate)));
    sources_off();
    wait_drained(4000, "reserve drain");
    check_marked_slots();
    check_hold_off();
    check_aging();
    check_reserved_run();
    check_starving_stops();
  endtask

  // STARVING AT EVERY STOP
  // Each stop in turn sends to the stop four ahead while the stop before it sends past it, and every other
  // stop to its neighbour, so that only marked slots come free at it. Its records then age on passing
  // records, and STOP_STATE must read starving within a few reads.
  task automatic check_starving_stops();
    logic [31:0] state;
    bit          seen;
    sources_off();
    all_ready();
    model.strict_order = 1'b1;
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 8; k++)
        if (k == s)
          set_source(k, 100, '{(s + 4) % 8});
        else if (k == (s + 7) % 8)
          set_source(k, 100, '{(s + 1) % 8});
        else
          set_source(k, 100, '{(k + 1) % 8});
      ring_cycles(200);
      seen = 1'b0;
      for (int i = 0; i < 16 && !seen; i++) begin
        ahb_read_ring(address_stop_state(s), state);
        seen = state[16];
      end
      if (!seen)
        fail($sformatf("stop %0d never read starving with every slot reaching it full", s));
    end
    sources_off();
    wait_drained(4000, "starving drain");
  endtask

  // MARKED SLOTS FREED AT STOP 4
  // Stop 2 sends a burst to stop 4 through stop 3, whose own record for stop 6 arrives while the burst
  // passes, so it cannot leave. Once it is aged stop 3 starves and marks every record of the burst that
  // passes it, so every slot that stop 4 frees from then on is a marked one, and only an aged record may
  // take it. Stop 4's own record, offered once the marked slots arrive, must therefore leave exactly when
  // it is aged, AGE_LIMIT cycles above the idle latency, and not at its first decision. The burst ends
  // before the first reserved slot left by stop 4 comes round to stop 2.
  task automatic check_marked_slots();
    localparam int LIMIT = 8;
    localparam int BURST = 26;
    localparam int STOP3_OFFSET = 4;
    localparam int STOP4_OFFSET = 17;
    longint start;
    int     expected;
    sources_off();
    all_ready();
    model.strict_order = 1'b1;
    ahb_write(ADDRESS_AGE_LIMIT, LIMIT);
    wait_config_idle();
    fab_cycles(CONFIG_DELAY_MAX);
    ring_cycles(2 * REVOLUTION);
    latency_max[4][5] = 0;

    // offers timed from the burst's first ingress
    start = ring_cycle + 4;
    set_source(2, 100, '{4});
    offer_budget[2] = BURST;
    next_offer_cycle[2] = start;
    set_source(3, 100, '{6});
    offer_budget[3] = 1;
    next_offer_cycle[3] = start + STOP3_OFFSET;
    set_source(4, 100, '{5});
    offer_budget[4] = 1;
    next_offer_cycle[4] = start + STOP4_OFFSET;
    ring_cycles(BURST + 8);
    if (last_accept_cycle[2] != start + BURST - 1 || last_accept_cycle[3] != start + STOP3_OFFSET ||
        last_accept_cycle[4] != start + STOP4_OFFSET)
      fail($sformatf("marked slots: ingress at %0d, %0d and %0d, expected %0d, %0d and %0d", last_accept_cycle[2] - start,
                     last_accept_cycle[3] - start, last_accept_cycle[4] - start, BURST - 1, STOP3_OFFSET, STOP4_OFFSET));
    wait_drained(2000, "the marked slots at stop 4");
    expected = latency_base + HOP_CYCLES + LIMIT;
    $display("BENCH NOTE marked slots: stop 4's record took %0d cycles, expected %0d", latency_max[4][5], expected);
    if (latency_max[4][5] != expected)
      fail($sformatf("stop 4's record among the marked slots that it freed took %0d cycles, expected exactly %0d",
                     latency_max[4][5], expected));
    sources_off();
    ahb_write(ADDRESS_AGE_LIMIT, AGE_LIMIT_RESET);
    wait_config_idle();
    fab_cycles(CONFIG_DELAY_MAX);
  endtask

  // HOLD-OFF AT EVERY STOP
  // Stop x - 2 streams to x + 1, so every slot that passes stop x carries a record, and stop x offers three
  // records for x + 2. Its first record is aged at its first decision plus AGE_LIMIT, and from then on stop x
  // starves and marks every record that passes it. Stop x + 1 frees each marked slot and, with nothing of
  // its own to send, leaves it reserved, so one revolution later a run of 24 reserved slots reaches stop x.
  // No stop on the way has an aged record, since the stream's records are younger than AGE_LIMIT. Stop x
  // takes the first reserved slot, holds off while 7 more pass, and takes the ninth, so its records leave
  // AGE_LIMIT + 24 cycles late and then 8 cycles apart. Each stop is tried right after a ring reset, which
  // also checks the hold-off count's reset value.
  task automatic check_hold_off();
    localparam int LIMIT = 64;
    localparam int RECORDS = 3;
    int expected;
    sources_off();
    all_ready();
    model.strict_order = 1'b1;
    wait_drained(2000, "drain before the hold-off checks");
    ahb_write(ADDRESS_AGE_LIMIT, LIMIT);
    wait_config_idle();
    for (int x = 0; x < 8; x++) begin
      pulse_ring_reset(RING_RESET_MIN_CYCLES + 8);
      wait_ring_up(RING_UP_MAX + 4, "the ring reset before a hold-off check");
      wait_config_idle();
      fab_cycles(CONFIG_DELAY_MAX);
      set_source((x + 6) % 8, 100, '{(x + 1) % 8});
      ring_cycles(3 * REVOLUTION);
      watch_source = x;
      watch_dest = (x + 2) % 8;
      watch_delivery.delete();
      watch_latency.delete();
      set_source(x, 100, '{(x + 2) % 8});
      offer_budget[x] = RECORDS;
      for (int i = 0; i < LIMIT + 4 * REVOLUTION && watch_delivery.size() < RECORDS; i++)
        @(posedge ring_clk);
      expected = latency_base + HOP_CYCLES * 2 + LIMIT + REVOLUTION;
      if (watch_delivery.size() < RECORDS)
        fail($sformatf("hold-off at stop %0d: %0d of %0d records delivered", x, watch_delivery.size(), RECORDS));
      else begin
        $display("BENCH NOTE hold-off at stop %0d: first record took %0d cycles, then %0d and %0d cycles apart", x,
                 watch_latency[0], watch_delivery[1] - watch_delivery[0], watch_delivery[2] - watch_delivery[1]);
        if (watch_latency[0] != expected)
          fail($sformatf("hold-off at stop %0d: first record took %0d cycles, expected exactly %0d (the first reserved slot)",
                         x, watch_latency[0], expected));
        for (int i = 1; i < RECORDS; i++)
          if (watch_delivery[i] - watch_delivery[i - 1] != HOLD_OFF_SLOTS + 1)
            fail($sformatf("hold-off at stop %0d: record %0d left %0d cycles after the one before, expected exactly %0d",
                           x, i + 1, watch_delivery[i] - watch_delivery[i - 1], HOLD_OFF_SLOTS + 1));
      end
      watch_source = -1;
      sources_off();
      wait_drained(2000, $sformatf("the hold-off check at stop %0d", x));
    end
    ahb_write(ADDRESS_AGE_LIMIT, AGE_LIMIT_RESET);
    wait_config_idle();
    fab_cycles(CONFIG_DELAY_MAX);
  endtask

  // A RECORD INSIDE A RUN OF RESERVED SLOTS
  // At AGE_LIMIT 2, stop x - 3 sends a burst of 24 records to x + 1, one revolution of slots, and stop x - 1
  // offers a record for x + 4 eight cycles into it. That record is aged from the burst's fifth record on,
  // so stop x - 1 marks the burst from there, and stop x + 1, with nothing to send, leaves each marked slot
  // reserved. The first four slots come back free, and stop x - 1 sends its record in the first. A run of
  // 20 reserved slots then passes stop x, which is not holding off after a ring reset. Stop x first
  // offers a record for stop x + 3, which is draining and so at class 3, and that record waits in the
  // lowest slot-buffer entry. A record for x + 2 then meets its first decision inside the run. It can take
  // a reserved slot only once it is aged, so it must leave exactly AGE_LIMIT cycles above the idle latency.
  task automatic check_reserved_run();
    localparam int LIMIT = 2;
    localparam int BURST = 24;
    localparam int MARKER_OFFSET = 8;
    localparam int RECORD_OFFSET = 41;
    logic [31:0] state;
    longint      start;
    int          expected;
    sources_off();
    all_ready();
    model.strict_order = 1'b0;
    wait_drained(2000, "drain before the reserved runs");
    ahb_write(ADDRESS_AGE_LIMIT, LIMIT);
    wait_config_idle();
    for (int x = 0; x < 8; x++) begin
      int burst_source = (x + 5) % 8;
      int marker = (x + 7) % 8;
      int draining = (x + 3) % 8;
      pulse_ring_reset(RING_RESET_MIN_CYCLES + 8);
      wait_ring_up(RING_UP_MAX + 4, "the ring reset before a reserved run");
      wait_config_idle();
      fab_cycles(CONFIG_DELAY_MAX);

      // the draining stop, filled while its engine stalls and then released
      stall_engine(draining, ring_cycle + 1, ring_cycle + 100000);
      set_source((x + 2) % 8, 100, '{draining});
      offer_budget[(x + 2) % 8] = 70;
      ring_cycles(250);
      ahb_read_ring(address_stop_state(draining), state);
      if (state[7:0] < 30)
        fail($sformatf("reserved run at stop %0d: stalled stop %0d holds only fill %0d", x, draining, state[7:0]));
      stall_from[draining].delete();
      stall_to[draining].delete();
      ring_cycles(2 * REVOLUTION);
      set_source(x, 100, '{draining});
      offer_budget[x] = 1;
      ring_cycles(8);

      // the burst, the marking record and the record inside the run, timed from the burst's first ingress
      watch_source = x;
      watch_dest = (x + 2) % 8;
      watch_delivery.delete();
      watch_latency.delete();
      start = ring_cycle + 4;
      set_source(burst_source, 100, '{(x + 1) % 8});
      offer_budget[burst_source] = BURST;
      next_offer_cycle[burst_source] = start;
      set_source(marker, 100, '{(x + 4) % 8});
      offer_budget[marker] = 1;
      next_offer_cycle[marker] = start + MARKER_OFFSET;
      set_source(x, 100, '{(x + 2) % 8});
      offer_budget[x] = 1;
      next_offer_cycle[x] = start + RECORD_OFFSET;
      ring_cycles(RECORD_OFFSET + 8);
      if (last_accept_cycle[burst_source] != start + BURST - 1 || last_accept_cycle[marker] != start + MARKER_OFFSET ||
          last_accept_cycle[x] != start + RECORD_OFFSET)
        fail($sformatf("reserved run at stop %0d: ingress at %0d, %0d and %0d, expected %0d, %0d and %0d", x,
                       last_accept_cycle[burst_source] - start, last_accept_cycle[marker] - start,
                       last_accept_cycle[x] - start, BURST - 1, MARKER_OFFSET, RECORD_OFFSET));
      for (int i = 0; i < 200 && watch_delivery.size() == 0; i++)
        @(posedge ring_clk);
      expected = latency_base + HOP_CYCLES * 2 + LIMIT;
      if (watch_delivery.size() == 0)
        fail($sformatf("reserved run at stop %0d: the record for stop %0d was not delivered", x, (x + 2) % 8));
      else begin
        $display("BENCH NOTE reserved run at stop %0d: the record took %0d cycles, expected %0d", x, watch_latency[0],
                 expected);
        if (watch_latency[0] != expected)
          fail($sformatf("reserved run at stop %0d: the record for stop %0d took %0d cycles, expected exactly %0d", x,
                         (x + 2) % 8, watch_latency[0], expected));
      end
      watch_source = -1;
      sources_off();
      wait_drained(3000, $sformatf("the reserved run at stop %0d", x));
    end
    ahb_write(ADDRESS_AGE_LIMIT, AGE_LIMIT_RESET);
    wait_config_idle();
    fab_cycles(CONFIG_DELAY_MAX);
  endtask

  // AGING AT EVERY STOP
  // With CLASS2_FILL at 0 every stop is at class 2 even when empty, so a record may leave only once it is
  // aged. In the cycle after ingress a record is the head of an empty queue and meets its first decision
  // at age 0, and it ages by one in that cycle and each one after, so it is aged AGE_LIMIT cycles later.
  // Traffic to the next stop leaves every slot free, so there each record must take exactly AGE_LIMIT
  // cycles more than idle. To other stops it may take longer but never less. Bursts fill the slot buffer
  // and the injection queue, and limits of both parities, at the saturation of the age and beside it are
  // tried.
  task automatic check_aging();
    localparam int LONG_BURST = 40;
    int limits [$] = '{0, 1, 2, 3, 9, 40, 41, 127, 128, 129, 200, 223, 224, 225, 254, 255};
    int everyone [$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int delivered_before;
    wait_check = 1'b0;
    model.strict_order = 1'b1;
    all_ready();
    ahb_write(ADDRESS_CLASS2_FILL, 0);
    foreach (limits[i]) begin
      ahb_write(ADDRESS_AGE_LIMIT, limits[i]);
      wait_config_idle();
      fab_cycles(CONFIG_DELAY_MAX);
      ring_cycles(2 * REVOLUTION);
      aging_delay = limits[i];
      aging_seen_min = 1000;
      aging_seen_max = -1000;
      exact_latency = 1'b1;
      // From 176 on every stop gets a long burst. Its records then pass the injection queue in about 4/11
      // of AGE_LIMIT, and enter every slot-buffer entry with ages from 64 to 127, not yet aged.
      for (int e = 0; e < 8; e++) begin
        set_source(e, 100, '{(e + 1) % 8});
        offer_budget[e] = limits[i] >= 176 ? LONG_BURST : $urandom_range(SLOT_DEPTH + INJECTION_ENTRIES + 3, 1);
      end
      ring_cycles(4);
      wait_drained(limits[i] * (limits[i] >= 176 ? 5 : 2) + 600,
                   $sformatf("bursts to the next stop at AGE_LIMIT %0d", limits[i]));
      exact_latency = 1'b0;
      $display("BENCH NOTE AGE_LIMIT %0d: records to the next stop took %0d to %0d cycles beyond the idle latency",
               limits[i], aging_seen_min, aging_seen_max);
      sources_off();
    end

    // random destinations, lower bound only
    foreach (limits[i]) begin
      if (limits[i] < 100)
        continue;
      ahb_write(ADDRESS_AGE_LIMIT, limits[i]);
      wait_config_idle();
      fab_cycles(CONFIG_DELAY_MAX);
      ring_cycles(2 * REVOLUTION);
      aging_delay_min = limits[i];
      model.strict_order = 1'b1;
      for (int e = 0; e < 8; e++) begin
        set_source(e, 100, everyone);
        offer_budget[e] = $urandom_range(2 * SLOT_DEPTH, 1);
      end
      ring_cycles(4);
      wait_drained(limits[i] * 4 + 2000, $sformatf("bursts to every stop at AGE_LIMIT %0d", limits[i]));
      aging_delay_min = -1;
      sources_off();
    end
    ahb_write(ADDRESS_CLASS2_FILL, CLASS2_FILL_RESET);
    ahb_write(ADDRESS_AGE_LIMIT, AGE_LIMIT_RESET);
    wait_config_idle();
    fab_cycles(CONFIG_DELAY_MAX);
    figure("aging_exact_misses", $sformatf("%0d", exact_misses));
  endtask

  // After the release the egress's few records leave first and the queue follows, so deliveries 8 to fill
  // are refills alone, and their spacing is the refill rate. A refill is in flight from its request until
  // it enters the egress buffer, so with 2 in flight no stop may beat 2 records in 6 cycles.
  task automatic measure_drain(int stops [$], int fills [$], real limit, string name);
    real    fastest = real'(REFILL_STOP_CYCLES) / real'(REFILL_IN_FLIGHT);
    int     start [$];
    longint first [$];
    longint last [$];
    longint release_cycle = ring_cycle;
    real    cycles_per_record;
    foreach (stops[i]) begin
      start.push_back(model.delivered_count[stops[i]]);
      first.push_back(-1);
      last.push_back(-1);
    end
    while (ring_cycle - release_cycle < 4 * QUEUE_ENTRIES + 200) begin
      bit done = 1'b1;
      @(posedge ring_clk);
      foreach (stops[i]) begin
        if (first[i] < 0 && model.delivered_count[stops[i]] >= start[i] + 8)
          first[i] = ring_cycle;
        if (last[i] < 0 && model.delivered_count[stops[i]] >= start[i] + fills[i])
          last[i] = ring_cycle;
        done &= last[i] >= 0;
      end
      if (done)
        break;
    end
    foreach (stops[i]) begin
      if (fills[i] < 40 || first[i] < 0 || last[i] < 0) begin
        fail($sformatf("%s: stop %0d with fill %0d delivered %0d records after its release", name, stops[i], fills[i],
                       model.delivered_count[stops[i]] - start[i]));
        continue;
      end
      cycles_per_record = real'(last[i] - first[i]) / real'(fills[i] - 8);
      figure($sformatf("%s_%0d_cycles_per_record", name, stops[i]), $sformatf("%0.2f", cycles_per_record));
      if (cycles_per_record < fastest * (1.0 - RATE_MARGIN))
        fail($sformatf("%s: stop %0d refilled %0d records at %0.2f cycles each, faster than 2 in %0d cycles", name,
                       stops[i], fills[i] - 8, cycles_per_record, REFILL_STOP_CYCLES));
      if (cycles_per_record > limit * (1.0 + RATE_MARGIN))
        fail($sformatf("%s: stop %0d refilled %0d records at %0.2f cycles each, expected at most %0.2f", name,
                       stops[i], fills[i] - 8, cycles_per_record, limit));
    end
  endtask

  // RUN 5: SPILL AND REFILL ON BOTH STOPS OF BANK 0
  task automatic run_bank_collision();
    logic [31:0] state;
    logic [31:0] spilled;
    logic [31:0] refilled;
    int          fill [$] = '{0, 0};
    int          stops [$] = '{0, 7};
    int          single_fill;
    model.strict_order = 1'b0;
    all_ready();
    ahb_write(ADDRESS_CONTROL, 32'h3);
    fab_cycles(CONFIG_DELAY_MAX);
    for (int e = 1; e < 7; e++)
      set_source(e, 100, '{0, 7});
    set_source(0, 60, '{1, 2, 3, 4, 5, 6});
    set_source(7, 60, '{1, 2, 3, 4, 5, 6});
    ready_pct[0] = 30;
    ready_pct[7] = 30;
    ring_cycles(3000);

    // A stop whose engine stalls while it drains stays at class 3, so both queues are emptied first. Then
    // both fill, and both engines are released in one cycle.
    sources_off();
    all_ready();
    wait_drained(4000, "drain before the bank collision");
    ready_pct[0] = 0;
    ready_pct[7] = 0;
    for (int e = 1; e < 7; e++)
      set_source(e, 100, '{0, 7});
    ring_cycles(400);
    sources_off();
    ring_cycles(200);
    foreach (stops[i]) begin
      ahb_read_ring(address_stop_state(stops[i]), state);
      fill[i] = state[7:0];
      if (fill[i] == 0)
        fail($sformatf("stop %0d has an empty queue after 400 stalled cycles", stops[i]));
    end
    @(posedge ring_clk);
    ready_pct[0] = 100;
    ready_pct[7] = 100;
    measure_drain(stops, fill, real'(REFILL_STOP_CYCLES + REFILL_WAIT_MAX) / real'(REFILL_IN_FLIGHT), "bank_drain");
    wait_drained(4000, "spill drain");

    // one stop alone drains at 2 records in 6 cycles, since no read of the other stop holds it
    stall_engine(7, ring_cycle + 1, ring_cycle + 100000);
    for (int e = 1; e < 7; e++)
      set_source(e, 100, '{7});
    ring_cycles(300);
    sources_off();
    ring_cycles(200);
    ahb_read_ring(address_stop_state(7), state);
    single_fill = state[7:0];
    @(posedge ring_clk);
    stall_from[7].delete();
    stall_to[7].delete();
    measure_drain('{7}, '{single_fill}, real'(REFILL_STOP_CYCLES) / real'(REFILL_IN_FLIGHT), "single_drain");
    wait_drained(4000, "single drain");

    // counters agree with the scoreboard
    fab_cycles(8);
    foreach (stops[i]) begin
      ahb_read_ring(address_spilled(stops[i]), spilled);
      ahb_read_ring(address_refilled(stops[i]), refilled);
      figure($sformatf("spilled_%0d", stops[i]), $sformatf("%0d", spilled));
      if (spilled != refilled)
        fail($sformatf("stop %0d spilled %0d and refilled %0d records with its queue empty", stops[i], spilled,
                       refilled));
      if (spilled < fill[i])
        fail($sformatf("stop %0d counts %0d spills below its fill %0d", stops[i], spilled, fill[i]));
      ahb_check(address_delivered(stops[i]), model.delivered_count[stops[i]], '1, "DELIVERED");
    end
    check_spill_pair();
  endtask

  // TWO SPILLS IN A ROW
  // Engine 5 stalls and stop 4 sends it records far apart, so that stop 5 spills. Nothing else uses bank 2,
  // so after 100 quiet cycles both staging credits are back. Two records then reach stop 5 in consecutive
  // cycles and a third 21 cycles later. Each finds a credit and a fill below 128, so each is spilled and
  // none goes round, and all leave the queue in their order. A second record sent round instead would come
  // back 24 cycles later, behind the third.
  task automatic check_spill_pair();
    logic [31:0] state;
    longint      start;
    model.strict_order = 1'b1;
    all_ready();
    stall_engine(5, ring_cycle + 1, ring_cycle + 100000);
    set_source(4, 100, '{5});
    for (int i = 0; i < 8; i++) begin
      offer_budget[4] = 1;
      next_offer_cycle[4] = ring_cycle + 2;
      ring_cycles(40);
    end
    ahb_read_ring(address_stop_state(5), state);
    if (state[7:0] == 0)
      fail("stop 5 has spilled nothing of 8 records for its stalled engine");
    ring_cycles(100);

    // the pair, then the third record
    start = ring_cycle + 4;
    offer_budget[4] = 2;
    next_offer_cycle[4] = start;
    ring_cycles(8);
    if (last_accept_cycle[4] != start + 1)
      fail($sformatf("spill pair: second record taken %0d cycles after the first", last_accept_cycle[4] - start));
    offer_budget[4] = 1;
    next_offer_cycle[4] = start + 21;
    ring_cycles(30);
    if (last_accept_cycle[4] != start + 21)
      fail($sformatf("spill pair: third record taken %0d cycles after the first", last_accept_cycle[4] - start));
    ring_cycles(60);
    sources_off();
    stall_from[5].delete();
    stall_to[5].delete();
    wait_drained(2000, "the spill pair");
    model.strict_order = 1'b0;
  endtask

  // RUN 6: EACH RESET ALONE IN MID-TRAFFIC
  task automatic check_first_cycle_accept(string what);
    longint up = ring_up_cycle;
    ring_cycles(3);
    for (int e = 0; e < 8; e++)
      if (source_on[e] && first_accept_after_up[e] != up)
        fail($sformatf("engine %0d: no transfer in the first ready cycle (%0d) after %s", e, up, what));
  endtask

  task automatic run_reset_alone();
    logic [31:0] data;
    int          everyone [$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int          delivered_before;
    model.strict_order = 1'b1;
    all_ready();
    ahb_write(ADDRESS_CLASS2_FILL, 2);
    fab_cycles(CONFIG_DELAY_MAX);
    for (int e = 0; e < 8; e++)
      set_source(e, 100, everyone);
    ring_cycles($urandom_range(600, 300));

    // ring reset alone
    fork
      pulse_ring_reset(40);
      begin
        ring_cycles(12);
        ahb_check(ADDRESS_STATUS, 32'h1, 32'h1, "STATUS.RING_RESET during a ring reset");
        ahb_expect_error(1'b0, address_delivered(2), 3'd2, "during a ring reset, a");
        ahb_check(ADDRESS_CLASS2_FILL, 2, 32'hFF, "CLASS2_FILL during a ring reset");
      end
    join
    wait_ring_up(RING_UP_MAX + 4, "the ring reset");
    model.delivered_count = '{default: 0};
    check_first_cycle_accept("the ring reset");
    ahb_read_ring(address_delivered(0), data);
    ring_cycles(300);
    observe_class(6, 2, "after the ring reset");

    // fabric reset alone, traffic goes on
    delivered_before = model.delivered_count[1];
    fab_reset_alone_first_access();
    ring_cycles(50);
    if (model.delivered_count[1] == delivered_before)
      fail("traffic stopped during the fabric reset");
    ahb_check(ADDRESS_CONTROL, 32'h1, 32'h3, "CONTROL after the fabric reset");
    ahb_check(ADDRESS_AGE_LIMIT, AGE_LIMIT_RESET, 32'hFF, "AGE_LIMIT after the fabric reset");
    ahb_check(ADDRESS_CLASS2_FILL, CLASS2_FILL_RESET, 32'hFF, "CLASS2_FILL after the fabric reset");
    fab_reset_alone_held_reads(3);
    fab_cycles(CONFIG_DELAY_MAX);
    observe_class(6, CLASS2_FILL_RESET, "after the fabric reset");

    // TAP reset alone, IDCODE from the first TCK cycle
    delivered_before = model.delivered_count[1];
    tap_reset_first_access(1'b0);
    if (model.delivered_count[1] == delivered_before)
      fail("traffic stopped during the TAP reset");
    sources_off();
    wait_drained(4000, "reset drain");
    check_ring_reset_in_fabric_reset();
  endtask

  // RING RESET INSIDE A FABRIC RESET
  // The ring's copy of the configuration returns to its reset values with the ring, and a register block in
  // reset sends nothing, so the ring runs on CLASS2_FILL 64 until the fabric leaves reset, whatever was
  // written before. With CLASS2_FILL 0 written, every record to the next stop first waits to be aged. After
  // a ring reset inside a fabric reset the same traffic leaves at the first decision, at the idle latency.
  task automatic check_ring_reset_in_fabric_reset();
    bit saved_order = model.strict_order;
    model.strict_order = 1'b1;
    all_ready();
    ahb_write(ADDRESS_CLASS2_FILL, 0);
    wait_config_idle();
    fab_cycles(CONFIG_DELAY_MAX);

    // the written value applies
    aging_delay = AGE_LIMIT_RESET;
    exact_latency = 1'b1;
    for (int e = 0; e < 8; e++) begin
      set_source(e, 100, '{(e + 1) % 8});
      offer_budget[e] = 4;
    end
    ring_cycles(4);
    wait_drained(1000, "records at CLASS2_FILL 0");
    exact_latency = 1'b0;
    sources_off();

    // ring reset inside the fabric reset, then traffic on the ring's reset values
    while (ahb_busy)
      @(posedge fab_clk);
    #($urandom_range(2400) / 1000.0);
    fab_rst_n = 1'b0;
    fab_cycles(FAB_RESET_MIN_CYCLES);
    pulse_ring_reset(RING_RESET_MIN_CYCLES + 8);
    wait_ring_up(RING_UP_MAX + 4, "a ring reset inside a fabric reset");
    aging_delay = 0;
    exact_latency = 1'b1;
    for (int e = 0; e < 8; e++)
      set_source(e, 100, '{(e + 1) % 8});
    ring_cycles(300);
    sources_off();
    wait_drained(1000, "traffic after a ring reset inside a fabric reset");
    exact_latency = 1'b0;
    #($urandom_range(2400) / 1000.0);
    fab_rst_n = 1'b1;
    fab_cycles(FAB_RESET_SYNC_CYCLES + 1);
    ahb_check(ADDRESS_CLASS2_FILL, CLASS2_FILL_RESET, 32'hFF, "CLASS2_FILL after the fabric reset");
    wait_config_idle();
    fab_cycles(CONFIG_DELAY_MAX);
    model.strict_order = saved_order;
  endtask

  // FABRIC RESET WITH A READ PENDING
  // The address phase goes on the pins in the last cycle of the fabric reset and stays there until the slave
  // takes it, as a master outside that reset holds it. The reset lasts at least its minimum length, and
  // address_waits counts the edges from the release to the one that takes the address.
  task automatic fab_reset_held_read(input logic [11:0] address, output logic [31:0] data, output bit error,
                                     output int address_waits, output int waits, output realtime taken_time,
                                     output int unsigned delivered_taken [8]);
    int fall_ps = $urandom_range(1000, 100);
    while (ahb_busy)
      @(posedge fab_clk);
    ahb_busy = 1'b1;
    @(posedge fab_clk);
    #(fall_ps / 1000.0);
    fab_rst_n = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    repeat (FAB_RESET_MIN_CYCLES - 1)
      @(posedge fab_clk);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(posedge fab_clk);
    #($urandom_range(1200, fall_ps) / 1000.0);
    fab_rst_n = 1'b1;

    // address phase
    address_waits = 0;
    forever begin
      @(posedge fab_clk);
      if (ahb_hreadyout === 1'b1 || address_waits > 32)
        break;
      address_waits++;
    end
    taken_time = $realtime;
    delivered_taken = model.delivered_count;

    // data phase
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    waits = 0;
    forever begin
      @(posedge fab_clk);
      if (ahb_hreadyout === 1'b1 || waits > 32)
        break;
      waits++;
    end
    data = ahb_hrdata;
    error = ahb_hresp === 1'b1;
    ahb_busy = 1'b0;
  endtask

  // The slave takes the ID read at the first edge after its hold and answers with no further wait state.
  task automatic fab_reset_alone_first_access();
    logic [31:0] data;
    bit          error;
    int          address_waits;
    int          waits;
    realtime     taken_time;
    int unsigned delivered_taken [8];
    fab_reset_held_read(ADDRESS_ID, data, error, address_waits, waits, taken_time, delivered_taken);
    if (address_waits != FAB_RESET_SYNC_CYCLES)
      fail($sformatf("read of ID in the first cycle after the fabric reset held for %0d cycles, expected %0d",
                     address_waits, FAB_RESET_SYNC_CYCLES));
    if (error || waits != 0 || data !== BLOCK_ID)
      fail($sformatf("read of ID in the first cycle after the fabric reset: 0x%08h, %0d data-phase waits, %s", data,
                     waits, error ? "ERROR" : "OKAY"));
  endtask

  function automatic int unsigned delivered_total();
    int unsigned total = 0;
    foreach (model.delivered_count[e])
      total += model.delivered_count[e];
    return total;
  endfunction

  // A fabric reset alone leaves the ring domain running, so a ring register read held over its release ends
  // OKAY with a count from the read's own window, and STATUS reads RING_RESET 0. Each goes in a reset of
  // its own, in traffic. Deliveries are summed over every engine and across both resets, because a single
  // stop can receive nothing in one read's window of some 20 fab_clk cycles.
  task automatic fab_reset_alone_held_reads(int stop);
    logic [31:0] data;
    bit          error;
    int          address_waits;
    int          waits;
    realtime     taken_time;
    int unsigned delivered_taken [8];
    int unsigned delivered_before = delivered_total();

    // DELIVERED of a receiving stop
    fab_reset_held_read(address_delivered(stop), data, error, address_waits, waits, taken_time, delivered_taken);
    if (address_waits != FAB_RESET_SYNC_CYCLES)
      fail($sformatf("read of DELIVERED %0d in the first cycle after the fabric reset held for %0d cycles, %s", stop,
                     address_waits, $sformatf("expected %0d", FAB_RESET_SYNC_CYCLES)));
    if (error)
      fail($sformatf("read of DELIVERED %0d in the first cycle after the fabric reset ended with ERROR", stop));
    else if (waits + 1 > RING_REGISTER_WAIT_MAX)
      fail($sformatf("read of DELIVERED %0d in the first cycle after the fabric reset ended %0d cycles after %s", stop,
                     waits + 1, "its address phase"));
    else
      check_delivered_count(stop, data, int'(delivered_taken[stop]), taken_time,
                            "in the first cycle after the fabric reset");
    $display("BENCH NOTE DELIVERED %0d held over a fabric reset read %0d, %0d cycles from its address phase, %s", stop,
             data, waits + 1, $sformatf("scoreboard %0d there and %0d at the end", delivered_taken[stop],
                                        model.delivered_count[stop]));
    fab_cycles(CONFIG_DELAY_MAX);

    // STATUS
    fab_reset_held_read(ADDRESS_STATUS, data, error, address_waits, waits, taken_time, delivered_taken);
    if (address_waits != FAB_RESET_SYNC_CYCLES)
      fail($sformatf("read of STATUS in the first cycle after the fabric reset held for %0d cycles, expected %0d",
                     address_waits, FAB_RESET_SYNC_CYCLES));
    if (error || waits != 0 || $isunknown(data[0]))
      fail($sformatf("read of STATUS in the first cycle after the fabric reset: 0x%08h, %0d data-phase waits, %s", data,
                     waits, error ? "ERROR" : "OKAY"));
    else if (data[0] !== 1'b0)
      fail($sformatf("STATUS.RING_RESET reads 1 in the first cycle after a fabric reset alone (STATUS 0x%08h)", data));

    // traffic across both resets
    if (delivered_total() == delivered_before)
      fail("no record delivered to any engine across the fabric resets of the held DELIVERED and STATUS reads");
  endtask

  // TRST pulse, with TCK stopped when asked, and IDCODE shifted from the first TCK edge after the release.
  task automatic tap_reset_first_access(bit stop_clock);
    logic [127:0] out;
    logic         ignored;
    @(negedge tck);
    #($urandom_range(8000) / 1000.0);
    if (stop_clock) begin
      tck_running = 1'b0;
      #(25.0);
    end
    x_check_tap = 1'b0;
    pulse_tap_reset(TAP_RESET_MIN_NS);
    if (stop_clock) begin
      #($urandom_range(15000, 1000) / 1000.0);
      tck_running = 1'b1;
    end
    x_check_tap = 1'b1;

    // Test-Logic-Reset to Shift-DR
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int i = 0; i < 32; i++)
      tap_step(i == 31, 1'b0, out[i]);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    if (out[31:0] !== BLOCK_IDCODE)
      fail($sformatf("IDCODE after TRST reads 0x%08h", out[31:0]));
  endtask

  // RUN 7: MINIMUM-LENGTH RESETS AND SWEEPS OVER CROSSINGS
  task automatic random_traffic(int percent);
    int everyone [$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    for (int e = 0; e < 8; e++) begin
      set_source(e, percent, everyone);
      ready_pct[e] = $urandom_range(100, 40);
    end
  endtask

  task automatic run_reset_sweep();
    int          step = 1;
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          waits;
    int          ring_points = 0;
    int          fab_points = 0;
    void'($value$plusargs("sweep_step=%d", step));
    model.strict_order = 1'b0;

    // minimum lengths alone, from random traffic
    for (int i = 0; i < 2; i++) begin
      random_traffic(60);
      ring_cycles($urandom_range(400, 100));
      pulse_ring_reset(RING_RESET_MIN_CYCLES);
      wait_ring_up(RING_UP_MAX + 4, "a minimum ring reset");
      check_first_cycle_accept("a minimum ring reset");
      ahb_read_ring(address_delivered(0), data);
      ring_cycles($urandom_range(200, 50));
      pulse_fab_reset(FAB_RESET_MIN_CYCLES);
      fab_cycles(FAB_RESET_SYNC_CYCLES);
      ahb_check(ADDRESS_ID, BLOCK_ID, '1, "ID after a minimum fabric reset");
      ahb_read_ring(address_delivered(1), data);
      tap_reset_first_access(i[0]);
    end

    // all three together, at random offsets
    for (int i = 0; i < 3; i++) begin
      random_traffic(60);
      ring_cycles($urandom_range(300, 50));
      fork
        pulse_ring_reset(RING_RESET_MIN_CYCLES);
        begin
          #($urandom_range(20000) / 1000.0);
          pulse_fab_reset(FAB_RESET_MIN_CYCLES);
        end
        begin
          #($urandom_range(20000) / 1000.0);
          pulse_tap_reset(TAP_RESET_MIN_NS);
        end
      join
      wait_ring_up(RING_UP_MAX + 4, "three minimum resets");
      check_first_cycle_accept("three minimum resets");
      fab_cycles(FAB_RESET_SYNC_CYCLES);
      ahb_check(ADDRESS_CLASS2_FILL, CLASS2_FILL_RESET, 32'hFF, "CLASS2_FILL after three resets");
      ahb_read_ring(address_stop_state(0), data);
      wait_config_idle();
      tap_read_idcode("after three minimum resets");
    end
    sources_off();
    wait_drained(4000, "drain before the sweeps");

    // ring reset over each cycle of a configuration write
    for (int offset = 0; offset <= 3 * CONFIG_DELAY_MAX; offset += step) begin
      ahb_write(ADDRESS_CLASS2_FILL, 40);
      fab_cycles(CONFIG_DELAY_MAX + 4);
      fork
        ahb_write(ADDRESS_CLASS2_FILL, 2);
        begin
          @(ahb_address_taken);
          ring_cycles(offset);
          pulse_ring_reset(RING_RESET_MIN_CYCLES);
        end
      join
      wait_ring_up(RING_UP_MAX + 4, $sformatf("a ring reset %0d cycles into a configuration write", offset));
      ahb_check(ADDRESS_CLASS2_FILL, 2, 32'hFF, "CLASS2_FILL after a ring reset in its write");
      ahb_read_ring(address_delivered(3), data);
      wait_config_idle();
      if (offset % (4 * step) == 0)
        observe_class(6, 2, $sformatf("ring reset %0d cycles into a configuration write", offset));
      ring_points++;
    end

    // fabric reset over each cycle of a configuration write
    for (int offset = 0; offset <= CONFIG_DELAY_MAX + 2; offset++) begin
      ahb_write(ADDRESS_CLASS2_FILL, 2);
      fab_cycles(CONFIG_DELAY_MAX + 4);
      fork
        ahb_write(ADDRESS_CLASS2_FILL, 5);
        begin
          @(ahb_address_taken);
          fab_cycles(offset);
          pulse_fab_reset(FAB_RESET_MIN_CYCLES);
        end
      join
      fab_cycles(FAB_RESET_SYNC_CYCLES);
      ahb_check(ADDRESS_CLASS2_FILL, CLASS2_FILL_RESET, 32'hFF, "CLASS2_FILL after a fabric reset in its write");
      ahb_read_ring(address_delivered(3), data);
      wait_config_idle();
      fab_cycles(CONFIG_DELAY_MAX);
      if (offset % 3 == 0)
        observe_class(6, CLASS2_FILL_RESET, $sformatf("fabric reset %0d cycles into a configuration write", offset));
      fab_points++;
    end

    // ring reset over each cycle of a ring-domain read
    for (int offset = 0; offset <= 3 * RING_REGISTER_WAIT_MAX; offset += step) begin
      fork
        begin
          ahb_transfer(1'b0, address_delivered(5), 3'd2, '0, data, error, waits, aborted);
          if (waits > RING_REGISTER_WAIT_MAX)
            fail($sformatf("ring read cut by a ring reset %0d cycles in took %0d wait states", offset, waits));
        end
        begin
          @(ahb_address_taken);
          ring_cycles(offset);
          pulse_ring_reset(RING_RESET_MIN_CYCLES);
        end
      join
      wait_ring_up(RING_UP_MAX + 4, $sformatf("a ring reset %0d cycles into a ring read", offset));
      ahb_read_ring(address_delivered(5), data);
      if (data !== 0)
        fail($sformatf("DELIVERED 5 reads %0d after a ring reset with no traffic", data));
      ring_points++;
    end

    // fabric reset over each cycle of a ring-domain read
    for (int offset = 0; offset <= RING_REGISTER_WAIT_MAX + 2; offset++) begin
      fork
        ahb_transfer(1'b0, address_delivered(5), 3'd2, '0, data, error, waits, aborted);
        begin
          @(ahb_address_taken);
          fab_cycles(offset);
          pulse_fab_reset(FAB_RESET_MIN_CYCLES);
        end
      join
      fab_cycles(FAB_RESET_SYNC_CYCLES);
      ahb_read_ring(address_delivered(5), data);
      ahb_read_ring(address_stop_state(5), data);
      fab_points++;
    end
    figure("sweep_points", $sformatf("%0d", ring_points + fab_points));
    random_traffic(50);
    ring_cycles(500);
    sources_off();
    all_ready();
    wait_drained(4000, "sweep drain");
  endtask

  // RUN 8: REGISTER BLOCK
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] state;
    int          everyone [$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int          address_phase_count;
    model.strict_order = 1'b1;
    all_ready();

    // reset values, no wait states
    ahb_check(ADDRESS_ID, BLOCK_ID, '1, "ID");
    ahb_check(ADDRESS_CONTROL, 32'h1, 32'h3, "CONTROL");
    ahb_check(ADDRESS_AGE_LIMIT, AGE_LIMIT_RESET, 32'hFF, "AGE_LIMIT");
    ahb_check(ADDRESS_CLASS2_FILL, CLASS2_FILL_RESET, 32'hFF, "CLASS2_FILL");
    ahb_check(ADDRESS_STATUS, 32'h0, 32'h7, "STATUS");
    for (int s = 0; s < 8; s++) begin
      ahb_check(address_delivered(s), 0, '1, "DELIVERED");
      ahb_check(address_spilled(s), 0, '1, "SPILLED");
      ahb_check(address_refilled(s), 0, '1, "REFILLED");
      ahb_check(address_stop_state(s), 0, 32'h3_03FF, "STOP_STATE");
    end

    // read and write
    ahb_write(ADDRESS_AGE_LIMIT, 32'hFFFF_FF5A);
    ahb_check(ADDRESS_AGE_LIMIT, 32'h5A, 32'hFF, "AGE_LIMIT after a write");
    ahb_write(ADDRESS_CLASS2_FILL, 32'h0000_0133);
    ahb_check(ADDRESS_CLASS2_FILL, 32'h33, 32'hFF, "CLASS2_FILL after a write");
    ahb_write(ADDRESS_AGE_LIMIT, AGE_LIMIT_RESET);
    ahb_write(ADDRESS_CLASS2_FILL, CLASS2_FILL_RESET);
    wait_config_idle();

    // back-to-back transfers, a read in the data phase of a write to the same register among them
    begin
      logic [11:0] address [$] = '{ADDRESS_AGE_LIMIT, ADDRESS_AGE_LIMIT, ADDRESS_ID, ADDRESS_CLASS2_FILL,
                                   address_delivered(3), ADDRESS_CLASS2_FILL, ADDRESS_CLASS2_FILL, 12'h014,
                                   ADDRESS_CONTROL};
      bit          write [$] = '{1, 0, 0, 1, 0, 0, 1, 0, 0};
      logic [31:0] write_data [$] = '{32'h11, 0, 0, 32'h22, 0, 0, CLASS2_FILL_RESET, 0, 0};
      logic [31:0] expected [$] = '{0, 32'h11, BLOCK_ID, 0, 0, 32'h22, 0, 0, 32'h1};
      bit          expect_error [$] = '{0, 0, 0, 0, 0, 0, 0, 1, 0};
      logic [31:0] read_data [$];
      bit          error [$];
      ahb_pipeline(address, write, write_data, read_data, error);
      foreach (address[i]) begin
        if (error[i] != expect_error[i])
          fail($sformatf("back-to-back transfer %0d to 0x%03h ended %s", i, address[i], error[i] ? "ERROR" : "OKAY"));
        if (!write[i] && !expect_error[i] && address[i] < 12'h100 && (read_data[i] & 32'hFF) !== (expected[i] & 32'hFF))
          fail($sformatf("back-to-back read %0d of 0x%03h gave 0x%08h, expected 0x%08h", i, address[i], read_data[i],
                         expected[i]));
      end
      ahb_write(ADDRESS_AGE_LIMIT, AGE_LIMIT_RESET);
      wait_config_idle();
    end

    // read-only registers ignore writes
    ahb_write(ADDRESS_ID, 32'h0);
    ahb_check(ADDRESS_ID, BLOCK_ID, '1, "ID after a write");
    ahb_write(ADDRESS_STATUS, 32'h7);
    ahb_check(ADDRESS_STATUS, 32'h0, 32'h5, "STATUS after a write");
    ahb_write(address_delivered(4), 32'h1234);
    ahb_check(address_delivered(4), 0, '1, "DELIVERED after a write");
    ahb_write(address_stop_state(4), 32'h3FF);
    ahb_check(address_stop_state(4), 0, 32'h3_03FF, "STOP_STATE after a write");

    // ERROR cases
    ahb_expect_error(1'b0, ADDRESS_ID, 3'd0, "byte");
    ahb_expect_error(1'b0, ADDRESS_CONTROL, 3'd1, "halfword");
    ahb_expect_error(1'b1, ADDRESS_AGE_LIMIT, 3'd0, "byte");
    ahb_expect_error(1'b0, ADDRESS_ID, 3'd3, "doubleword");
    ahb_expect_error(1'b0, 12'h002, 3'd2, "misaligned");
    ahb_expect_error(1'b1, 12'h00D, 3'd2, "misaligned");
    ahb_expect_error(1'b0, 12'h014, 3'd2, "unmapped");
    ahb_expect_error(1'b1, 12'h0FC, 3'd2, "unmapped");
    ahb_expect_error(1'b0, 12'h180, 3'd2, "unmapped");
    ahb_expect_error(1'b0, 12'hFFC, 3'd2, "unmapped");
    ahb_expect_error(1'b0, 12'h102, 3'd2, "misaligned");
    ahb_check(ADDRESS_AGE_LIMIT, AGE_LIMIT_RESET, 32'hFF, "AGE_LIMIT after a byte write with ERROR");
    fork
      pulse_ring_reset(120);
      begin
        ring_cycles(10);
        ahb_expect_error(1'b0, address_delivered(0), 3'd2, "during a ring reset, a");
        ahb_expect_error(1'b1, address_stop_state(7), 3'd2, "during a ring reset, a");
        ahb_check(ADDRESS_STATUS, 32'h1, 32'h1, "STATUS.RING_RESET during a ring reset");
      end
    join
    wait_ring_up(RING_UP_MAX + 4, "the ring reset");
    ahb_read_ring(address_delivered(0), data);
    ahb_check(ADDRESS_STATUS, 32'h0, 32'h5, "STATUS after the ring reset");

    // counters against the scoreboard
    ahb_write(ADDRESS_CONTROL, 32'h3);
    ahb_check(ADDRESS_CONTROL, 32'h1, 32'h3, "CONTROL after COUNT_CLEAR");
    fab_cycles(CONFIG_DELAY_MAX);
    model.delivered_count = '{default: 0};
    for (int e = 0; e < 8; e++)
      set_source(e, 60, everyone);
    ring_cycles(800);

    // counter reads during traffic lie between the address phase and the acknowledge's deadline
    for (int i = 0; i < 6; i++)
      check_delivered_read(i, "during traffic");
    $display("BENCH NOTE %0d DELIVERED reads in traffic, smallest margin to the deadline %0d records",
             reads_against_deadline, deadline_margin_min);
    reads_against_deadline = 0;
    deadline_margin_min = -1;

    // With every stop sending to the next at full rate, each stop delivers in every cycle, so a count
    // loaded after the acknowledge shows in every read that sets the request toggle.
    for (int e = 0; e < 8; e++)
      set_source(e, 100, '{(e + 1) % 8});
    ring_cycles(300);
    for (int i = 0; i < 16; i++)
      check_delivered_read(i % 8, "at full rate");
    $display("BENCH NOTE %0d DELIVERED reads at full rate, smallest margin to the deadline %0d records",
             reads_against_deadline, deadline_margin_min);
    sources_off();
    wait_drained(3000, "register drain");
    fab_cycles(8);
    for (int s = 0; s < 8; s++)
      ahb_check(address_delivered(s), model.delivered_count[s], '1, "DELIVERED against the scoreboard");
    check_ring_reads_back_to_back();
    check_idle_stop_state();

    // COUNT_ENABLE 0 freezes, COUNT_CLEAR clears
    ahb_write(ADDRESS_CONTROL, 32'h0);
    ahb_check(ADDRESS_CONTROL, 32'h0, 32'h3, "CONTROL with counting off");
    fab_cycles(CONFIG_DELAY_MAX);
    ahb_read_ring(address_delivered(2), first);
    for (int e = 0; e < 8; e++)
      set_source(e, 60, everyone);
    ring_cycles(300);
    sources_off();
    wait_drained(3000, "frozen counter drain");
    ahb_check(address_delivered(2), first, '1, "DELIVERED with counting off");
    ahb_write(ADDRESS_CONTROL, 32'h2);
    fab_cycles(CONFIG_DELAY_MAX);
    ahb_check(ADDRESS_CONTROL, 32'h0, 32'h3, "CONTROL after COUNT_CLEAR alone");
    for (int s = 0; s < 8; s++)
      ahb_check(address_delivered(s), 0, '1, "DELIVERED after COUNT_CLEAR");
    ahb_write(ADDRESS_CONTROL, 32'h1);
    fab_cycles(CONFIG_DELAY_MAX);

    // spill and refill counters and STOP_STATE of a stalled stop
    model.strict_order = 1'b0;
    stall_engine(1, ring_cycle + 1, ring_cycle + 100000);
    set_source(0, 100, '{1});
    offer_budget[0] = 20;
    ring_cycles(100);
    ahb_read_ring(address_stop_state(1), state);
    ahb_read_ring(address_spilled(1), data);
    if (state[7:0] == 0 || state[7:0] > 20 || data != state[7:0])
      fail($sformatf("stalled stop 1: fill %0d, SPILLED %0d after 20 records", state[7:0], data));
    if (state[9:8] != class_of_fill(state[7:0], CLASS2_FILL_RESET))
      fail($sformatf("stop 1 reads class %0d at fill %0d", state[9:8], state[7:0]));
    ahb_check(address_refilled(1), 0, '1, "REFILLED of a stalled stop");

    // a configuration write reaches the ring within its delay, and of two quick writes the last stays
    ahb_write(ADDRESS_CLASS2_FILL, 100);
    ahb_write(ADDRESS_CLASS2_FILL, 3);
    fab_cycles(CONFIG_DELAY_MAX);
    ahb_read_ring(address_stop_state(1), state);
    if (state[9:8] != class_of_fill(state[7:0], 3))
      fail($sformatf("stop 1 reads class %0d at fill %0d, %0d cycles after CLASS2_FILL became 3", state[9:8],
                     state[7:0], CONFIG_DELAY_MAX));
    stall_from[1].delete();
    stall_to[1].delete();
    wait_drained(3000, "stalled stop drain");
    fab_cycles(8);
    ahb_read_ring(address_stop_state(1), state);
    if (state[7:0] != 0 || state[9:8] != 0 || state[17:16] != 0)
      fail($sformatf("stop 1 reads state 0x%08h with its queue drained", state));
    ahb_read_ring(address_spilled(1), data);
    ahb_check(address_refilled(1), data, '1, "REFILLED after the drain");
    ahb_check(address_delivered(1), 20, '1, "DELIVERED after the drain");
    ahb_write(ADDRESS_CLASS2_FILL, CLASS2_FILL_RESET);
    check_class2_threshold();
  endtask

  // CLASS 2 THRESHOLD IN EVERY STOP
  // Every engine stalls and its stop takes 20 records, so each stop holds a steady fill F. A stop reads
  // class 2 exactly when F is at least CLASS2_FILL, so each value written puts the threshold on one side of
  // F. The values are chosen so that for every bit of CLASS2_FILL and each of its two levels, one value
  // lands on the other side of F if only that bit of the stop's copy is wrong.
  task automatic check_class2_threshold();
    logic [31:0] state;
    int          fill [8];
    int          values [$];
    int          candidates [2];
    int          misses = 0;
    model.strict_order = 1'b0;
    all_ready();
    for (int s = 0; s < 8; s++) begin
      stall_engine(s, ring_cycle + 1, ring_cycle + 100000);
      set_source((s + 7) % 8, 100, '{s});
      offer_budget[(s + 7) % 8] = 20;
    end
    for (int i = 0; i < 2000 && (offer_budget.or() != 0 || offer_valid.or() != 0); i++)
      @(posedge ring_clk);

    // the fills are steady once two passes over the stops read the same
    fill = '{default: -1};
    for (int pass = 0; pass < 10; pass++) begin
      int latest [8];
      for (int s = 0; s < 8; s++) begin
        ahb_read_ring(address_stop_state(s), state);
        latest[s] = state[7:0];
      end
      if (latest == fill)
        break;
      fill = latest;
    end
    for (int s = 0; s < 8; s++)
      if (fill[s] == 0 || fill[s] >= CLASS3_FILL)
        fail($sformatf("stalled stop %0d holds fill %0d after 20 records", s, fill[s]));

    // values for each fill, bit and level
    foreach (fill[s])
      for (int b = 0; b < 8; b++) begin
        int found_set = -1;
        int found_clear = -1;
        for (int v = fill[s] + 1; v <= 255 && found_set < 0; v++)
          if (v[b] && v - (1 << b) <= fill[s])
            found_set = v;
        for (int v = fill[s]; v >= 0 && found_clear < 0; v--)
          if (!v[b] && v + (1 << b) > fill[s])
            found_clear = v;
        if (found_set < 0 || found_clear < 0)
          misses++;
        candidates = '{found_set, found_clear};
        foreach (candidates[i]) begin
          bit known = 1'b0;
          foreach (values[k])
            known |= values[k] == candidates[i];
          if (candidates[i] >= 0 && !known)
            values.push_back(candidates[i]);
        end
      end
    $display("BENCH NOTE CLASS2_FILL threshold: fills %p, %0d values, %0d bit levels out of reach", fill, values.size(),
             misses);

    foreach (values[i]) begin
      ahb_write(ADDRESS_CLASS2_FILL, values[i]);
      wait_config_idle();
      fab_cycles(CONFIG_DELAY_MAX);
      for (int s = 0; s < 8; s++) begin
        ahb_read_ring(address_stop_state(s), state);
        if (state[7:0] != fill[s])
          fail($sformatf("stalled stop %0d moved from fill %0d to %0d", s, fill[s], state[7:0]));
        else if (state[9:8] != class_of_fill(fill[s], values[i]))
          fail($sformatf("stop %0d at fill %0d reads class %0d with CLASS2_FILL %0d, expected %0d", s, fill[s],
                         state[9:8], values[i], class_of_fill(fill[s], values[i])));
      end
    end
    ahb_write(ADDRESS_CLASS2_FILL, CLASS2_FILL_RESET);
    wait_config_idle();
    fab_cycles(CONFIG_DELAY_MAX);
    sources_off();
    all_ready();
    wait_drained(4000, "drain after the class 2 threshold");
  endtask

  // Back-to-back reads of the counters, each ring read with the next address phase held on the bus through
  // its wait states, mixed with ERROR accesses and fabric reads.
  task automatic check_ring_reads_back_to_back();
    logic [11:0] address [$];
    bit          write [$];
    logic [31:0] write_data [$];
    logic [31:0] expected [$];
    bit          expect_error [$];
    logic [31:0] read_data [$];
    bit          error [$];
    for (int s = 0; s < 8; s++) begin
      address.push_back(address_delivered(s));
      expected.push_back(model.delivered_count[s]);
      expect_error.push_back(1'b0);
      address.push_back(address_delivered((s + 3) % 8));
      expected.push_back(model.delivered_count[(s + 3) % 8]);
      expect_error.push_back(1'b0);
      case (s % 3)
        0: begin
          address.push_back(address_delivered(s) + 12'h2);
          expected.push_back(0);
          expect_error.push_back(1'b1);
        end
        1: begin
          address.push_back(ADDRESS_AGE_LIMIT);
          expected.push_back(AGE_LIMIT_RESET);
          expect_error.push_back(1'b0);
        end
        default: begin
          address.push_back(12'h180);
          expected.push_back(0);
          expect_error.push_back(1'b1);
        end
      endcase
    end
    foreach (address[i]) begin
      write.push_back(1'b0);
      write_data.push_back(0);
    end
    ahb_pipeline(address, write, write_data, read_data, error);
    foreach (address[i]) begin
      if (error[i] != expect_error[i])
        fail($sformatf("back-to-back read %0d of 0x%03h ended %s", i, address[i], error[i] ? "ERROR" : "OKAY"));
      else if (!expect_error[i] && read_data[i] !== expected[i])
        fail($sformatf("back-to-back read %0d of 0x%03h gave %0d, expected %0d", i, address[i], read_data[i],
                       expected[i]));
    end
  endtask

  // A stop whose engine sends nothing, with other records passing it, has no waiting record, so it is
  // never starving, and with nothing addressed to it its fill and class stay 0.
  task automatic check_idle_stop_state();
    logic [31:0] state;
    int          others [$] = '{1, 2, 3, 4, 5, 6, 7};
    for (int e = 1; e < 8; e++)
      set_source(e, 100, others);
    ring_cycles(200);
    for (int i = 0; i < 12; i++) begin
      ahb_read_ring(address_stop_state(0), state);
      if (state !== 32'h0)
        fail($sformatf("stop 0 with its engine idle and traffic passing reads STOP_STATE 0x%08h", state));
      ring_cycles($urandom_range(30, 1));
    end
    sources_off();
    wait_drained(3000, "idle stop drain");
  endtask

  // RUN 9: TAP
  task automatic run_trst();
    logic [127:0] out;
    logic [127:0] pattern;
    logic [3:0]   captured;
    logic [3:0]   bypass_codes [5] = '{IR_BYPASS, 4'b0000, 4'b0101, 4'b0111, 4'b1110};
    logic         ignored;

    // IDCODE after TRST with TCK stopped, from random TAP states
    for (int i = 0; i < 6; i++) begin
      repeat ($urandom_range(60, 3))
        tap_step($urandom_range(1), 1'b0, ignored);
      tap_reset_first_access(1'b1);
    end

    // IDCODE length, Capture-IR value, then BYPASS for every other code
    tap_instruction(IR_IDCODE, captured);
    pattern = {$urandom, $urandom, $urandom, $urandom};
    tap_scan(1'b0, 64, pattern, out);
    if (out[31:0] !== BLOCK_IDCODE || out[63:32] !== pattern[31:0])
      fail($sformatf("IDCODE scan of 64 bits gave 0x%016h", out[63:0]));
    foreach (bypass_codes[i]) begin
      tap_instruction(bypass_codes[i], captured);
      pattern = {$urandom, $urandom, $urandom, $urandom};
      tap_scan(1'b0, 33, pattern, out);
      if (out[0] !== 1'b0 || out[32:1] !== pattern[31:0])
        fail($sformatf("BYPASS with code %b: 0x%09h for 0x%08h", bypass_codes[i], out[32:0], pattern[31:0]));
    end

    // MBIST_CTRL is one bit long and 0 starts nothing
    tap_instruction(IR_MBIST_CTRL, captured);
    pattern = {$urandom, $urandom, $urandom, $urandom};
    pattern[0] = 1'b1;
    pattern[1] = 1'b0;
    tap_scan(1'b0, 2, pattern, out);
    if (out[1] !== 1'b1)
      fail("MBIST_CTRL is not one bit long");
    ring_cycles(400);
    if (in_tready !== 8'hFF)
      fail("ring held after MBIST_CTRL was updated with 0");

    // MBIST_STATUS is STATUS_BITS long
    tap_instruction(IR_MBIST_STATUS, captured);
    pattern = {$urandom, $urandom, $urandom, $urandom};
    tap_scan(1'b0, STATUS_BITS + 8, pattern, out);
    if (out[STATUS_BITS +: 8] !== pattern[7:0])
      fail($sformatf("MBIST_STATUS scan of %0d bits ends with 0x%02h, expected 0x%02h", STATUS_BITS + 8,
                     out[STATUS_BITS +: 8], pattern[7:0]));
    if (out[1:0] !== 2'b00)
      fail($sformatf("MBIST_STATUS before any session reads busy %b done %b", out[0], out[1]));
    tap_to_reset();
    tap_read_idcode("after Test-Logic-Reset by TMS");
    check_mbist_fault();
  endtask

  // MEMORY TEST WITH A STUCK CELL
  // The SRAM model holds the cell that +sram_fault names in every macro whose instance name ends in it, so
  // one run can fail one macro, the four of one half (u_sram_lo.u_macro) or all of them (u_macro). The
  // bench reads the same plusargs. March C- first reads a cell stuck at 1 wrong in its r0 of the second
  // element and one stuck at 0 in its r1 of the third, both at the cell's own address, so that address is
  // the first failing one of each faulty macro. Without the plusarg every macro must pass.
  function automatic string macro_path(int m);
`ifdef MONKFISH_RING_WIDE
    return $sformatf("u_bank%0d.u_sram.u_macro", m);
`else
    return $sformatf("u_bank%0d.u_sram_%s.u_macro", m / 2, m % 2 == 1 ? "hi" : "lo");
`endif
  endfunction

  task automatic mbist_expectation(output logic [MACROS-1:0] expected_pass, output int fault_address);
    string fault_path;
    string path;
    expected_pass = '1;
    fault_address = 0;
    if (!$value$plusargs("sram_fault=%s", fault_path))
      return;
    void'($value$plusargs("sram_fault_address=%d", fault_address));
    for (int m = 0; m < MACROS; m++) begin
      path = macro_path(m);
      if (path.len() >= fault_path.len() && path.substr(path.len() - fault_path.len(), path.len() - 1) == fault_path)
        expected_pass[m] = 1'b0;
    end
    if (expected_pass == '1)
      fail($sformatf("+sram_fault=%s names no macro", fault_path));
    else
      $display("BENCH NOTE macros with pass flags %b have a stuck cell at address %0d (%s)", expected_pass,
               fault_address, fault_path);
  endtask

  task automatic check_mbist_status(logic [STATUS_BITS-1:0] status, string when);
    logic [MACROS-1:0] expected_pass;
    int                fault_address;
    mbist_expectation(expected_pass, fault_address);
    if (status[1:0] !== 2'b10 || status[2 +: MACROS] !== expected_pass)
      fail($sformatf("MBIST_STATUS %s: busy %b done %b pass %b, expected pass %b", when, status[0], status[1],
                     status[2 +: MACROS], expected_pass));
    for (int m = 0; m < MACROS; m++)
      if (!expected_pass[m] && status[2 + MACROS + 8 * m +: 8] !== fault_address[7:0])
        fail($sformatf("MBIST_STATUS %s gives %0d as the first failing address of macro %0d, expected %0d", when,
                       status[2 + MACROS + 8 * m +: 8], m, fault_address));
    if (session_cycles > MBIST_HELD_MAX)
      fail($sformatf("memory test %s held the ring %0d cycles, expected at most %0d", when, session_cycles,
                     MBIST_HELD_MAX));
  endtask

  task automatic check_mbist_fault();
    logic [STATUS_BITS-1:0] status;
    mbist_start();
    wait_ring_up(MBIST_SESSION_MAX, "the MBIST start after the TAP checks");
    tap_read_status(status);
    check_mbist_status(status, "after the session");
  endtask

  // RUN 10: MEMORY TEST IN MID-TRAFFIC
  task automatic mbist_start();
    logic [127:0] out;
    logic [3:0]   captured;
    tap_instruction(IR_MBIST_CTRL, captured);
    tap_scan(1'b0, 1, 128'b1, out, 1'b1);
  endtask

  task automatic run_mbist_traffic();
    logic [STATUS_BITS-1:0] status;
    logic [31:0]            data;
    longint                 start_cycle;
    bit                     busy_seen;
    int                     everyone [$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    model.strict_order = 1'b1;
    all_ready();
    for (int e = 0; e < 8; e++)
      set_source(e, 60, everyone);
    ring_cycles(1000);

    // session in mid-traffic, with a second start during it that is ignored
    start_cycle = ring_cycle;
    mbist_start();
    fork
      begin
        ring_cycles(600);
        mbist_start();
      end
      begin
        for (int i = 0; i < 20 && !busy_seen; i++) begin
          ahb_read(ADDRESS_STATUS, data);
          busy_seen = data[2] === 1'b1;
          fab_cycles(20);
        end
      end
    join
    if (!busy_seen)
      fail("STATUS.MBIST_BUSY never read 1 during a session");
    wait_ring_up(MBIST_SESSION_MAX, "the MBIST start");
    tap_read_status(status);
    figure("mbist_cycles", $sformatf("%0d", ring_cycle - start_cycle));
    figure("mbist_session_cycles", $sformatf("%0d", session_cycles));
    if (ring_cycle - start_cycle > MBIST_CYCLES_MAX)
      fail($sformatf("memory test with its status read took %0d cycles", ring_cycle - start_cycle));
    check_mbist_status(status, "after the session in traffic");
    ahb_check(ADDRESS_STATUS, 32'h0, 32'h4, "STATUS.MBIST_BUSY after the session");

    // the ring restarted empty and carries new traffic
    ring_cycles(1500);
    sources_off();
    wait_drained(3000, "traffic after the session");

    // a ring reset ends a session
    for (int e = 0; e < 8; e++)
      set_source(e, 40, everyone);
    mbist_start();
    ring_cycles(500);
    pulse_ring_reset(40);
    wait_ring_up(RING_UP_MAX + 4, "a ring reset during a session");
    tap_read_status(status);
    if (status[1:0] !== 2'b00)
      fail($sformatf("MBIST_STATUS after a ring reset ended a session: busy %b done %b", status[0], status[1]));

    // a start during a ring reset is ignored
    fork
      pulse_ring_reset(600);
      begin
        ring_cycles(10);
        mbist_start();
      end
    join
    wait_ring_up(RING_UP_MAX + 4, "a ring reset with a start in it");
    ring_cycles(200);
    tap_read_status(status);
    if (status[1:0] !== 2'b00)
      fail($sformatf("MBIST_STATUS after a start during a ring reset: busy %b done %b", status[0], status[1]));
    check_status_after_ring_reset();
    sources_off();
    wait_drained(3000, "mbist drain");
  endtask

  // STATUS IN THE TCK CYCLES AFTER A RING RESET
  // A ring reset of 300 ring cycles (14 tck cycles) ends a running session, and MBIST_STATUS follows the
  // sequencer within about 4 tck cycles, so a capture in each of the first tck cycles after the release
  // must read busy 0 and done 0. MBIST_STATUS stays selected across the reset, since only trst_n resets
  // the instruction.
  task automatic check_status_after_ring_reset();
    logic [127:0] out;
    logic [3:0]   captured;
    for (int k = 0; k < 6; k++) begin
      mbist_start();
      tap_instruction(IR_MBIST_STATUS, captured);
      pulse_ring_reset(300);
      repeat (k)
        @(posedge tck);
      tap_scan(1'b0, STATUS_BITS, '0, out);
      if (out[1:0] !== 2'b00)
        fail($sformatf("MBIST_STATUS captured %0d tck cycles after a ring reset ended a session: busy %b done %b",
                       k + 2, out[0], out[1]));
      wait_ring_up(RING_UP_MAX + 4, "a ring reset during a session");
    end
  endtask

  // RUN 11: RECORDS ON OFFER THROUGH A MEMORY TEST SESSION
  // It also ends mbist_traffic, since sign-off's bench takes at most 12 runs.
  // Every engine holds tready low, and stops 1 to 6 each have one record on offer, from the engine before
  // them. A session starts through the TAP. The odd stops take their record in the session, the even ones
  // after it. Each record stays offered, unchanged, until it is taken, is delivered once and counts in
  // DELIVERED.
  task automatic run_mbist_offer();
    int                     first_stop = 1;
    int                     last_stop = 6;
    logic [STATUS_BITS-1:0] status;
    logic [31:0]            base [8];
    logic [31:0]            count;
    record_t                offered [8];
    int                     waited;
    bit                     all_offered;
    bit                     held;
    model.strict_order = 1'b1;
    for (int s = first_stop; s <= last_stop; s++)
      ahb_read_ring(address_delivered(s), base[s]);

    // one record on offer at each of stops 1 to 6
    foreach (ready_pct[e])
      ready_pct[e] = 0;
    for (int s = first_stop; s <= last_stop; s++) begin
      set_source(s - 1, 100, '{s});
      offer_budget[s - 1] = 1;
    end
    waited = 0;
    do begin
      ring_cycles(1);
      waited++;
      all_offered = 1'b1;
      for (int s = first_stop; s <= last_stop; s++)
        all_offered &= out_tvalid[s] === 1'b1;
    end while (!all_offered && waited < 400);
    if (!all_offered)
      fail($sformatf("records not on offer at stops %0d to %0d before the session (tvalid %b)", first_stop, last_stop,
                     out_tvalid));
    for (int s = first_stop; s <= last_stop; s++)
      offered[s] = out_tdata[s];
    sources_off();
    ring_cycles(20);

    // the session holds the tiles, and the records stay offered
    mbist_start();
    waited = 0;
    while (in_tready !== 8'h00 && waited < MBIST_DOWN_GRACE) begin
      ring_cycles(1);
      waited++;
    end
    if (in_tready !== 8'h00)
      fail($sformatf("the session did not hold the tiles (tready %b)", in_tready));
    ring_cycles(200);
    for (int s = first_stop; s <= last_stop; s++)
      if (out_tvalid[s] !== 1'b1 || out_tdata[s] !== offered[s])
        fail($sformatf("stop %0d: the record on offer was not kept by the session (tvalid %b)", s, out_tvalid[s]));

    // the odd stops take theirs in the session
    for (int s = first_stop; s <= last_stop; s += 2)
      ready_pct[s] = 100;
    ring_cycles(8);
    held = ring_state != RING_RUNNING && in_tready === 8'h00;
    for (int s = first_stop; s <= last_stop; s += 2)
      if (!model.retired.exists(offered[s][31:0]) || model.discarded.exists(offered[s][31:0]))
        fail($sformatf("stop %0d: the record on offer was not delivered in the session", s));
    if (!held)
      fail("the session ended before the odd stops had taken their records");

    // the even stops take theirs once the ring runs again
    wait_ring_up(MBIST_SESSION_MAX, "the MBIST start with records on offer");
    for (int s = first_stop + 1; s <= last_stop; s += 2)
      if (out_tvalid[s] !== 1'b1 || out_tdata[s] !== offered[s])
        fail($sformatf("stop %0d: the record on offer is gone after the session (tvalid %b)", s, out_tvalid[s]));
    all_ready();
    ring_cycles(8);
    for (int s = first_stop; s <= last_stop; s++)
      if (!model.retired.exists(offered[s][31:0]) || model.discarded.exists(offered[s][31:0]))
        fail($sformatf("stop %0d: the record that was on offer through the session was not delivered", s));
    tap_read_status(status);
    check_mbist_status(status, "with records on offer");

    // each record counted once
    for (int s = first_stop; s <= last_stop; s++) begin
      ahb_read_ring(address_delivered(s), count);
      if (count !== base[s] + 1)
        fail($sformatf("DELIVERED %0d reads %0d after the session, %0d before it and one record taken", s, count,
                       base[s]));
    end

    // the ring carries traffic again
    for (int e = 0; e < 8; e++)
      set_source(e, 40, '{0, 1, 2, 3, 4, 5, 6, 7});
    ring_cycles(600);
    sources_off();
    wait_drained(3000, "traffic after the session with records on offer");
    check_mbist_queued();
  endtask

  // RECORDS QUEUED BEHIND THE OFFER AT A MEMORY TEST HOLD
  // Every engine is stalled with its egress buffer full and more records spilled behind it. Engines 0 to
  // 3 go ready one to four cycles after the hold, and engines 4 to 7 from two cycles before it to one
  // after, timed by the delay from start to hold that the previous session showed. The offer is
  // delivered, and the record behind it only where the offer went in the hold's own cycle. Every other
  // record is discarded.
  task automatic check_mbist_queued();
    int          records_each = 12;
    int          hold_delay = int'(last_hold_cycle - last_start_cycle);
    int unsigned queued [8][$];
    int unsigned before_start [8];
    logic [STATUS_BITS-1:0] status;
    logic [31:0] state;
    int          delivered;
    int          discarded;
    int          waited;
    if (last_hold_cycle < 0 || last_start_cycle < 0)
      fail("no hold seen in the previous memory test session");
    model.strict_order = 1'b1;
    all_ready();
    last_start_cycle = -1;
    last_hold_cycle = -1;
    for (int e = 0; e < 4; e++)
      ready_after_hold[e] = e + 1;
    for (int e = 4; e < 8; e++)
      ready_after_start[e] = hold_delay + e - 6;

    // egress buffers full and records spilled
    for (int s = 0; s < 8; s++) begin
      set_source(s, 100, '{(s + 1) % 8});
      offer_budget[s] = records_each;
    end
    waited = 0;
    while ((model.pending() < 8 * records_each || offer_valid.or() != 0) && waited < 600) begin
      ring_cycles(1);
      waited++;
    end
    sources_off();
    ring_cycles(200);
    for (int s = 0; s < 8; s++) begin
      ahb_read_ring(address_stop_state(s), state);
      if (out_tvalid[s] !== 1'b1 || model.pending_for(s) != records_each ||
          state[7:0] != records_each - EGRESS_ENTRIES)
        fail($sformatf("stop %0d holds %0d records for its stalled engine at fill %0d, expected %0d at fill %0d", s,
                       model.pending_for(s), state[7:0], records_each, records_each - EGRESS_ENTRIES));
    end
    foreach (model.outstanding[serial])
      queued[model.outstanding[serial].dest].push_back(serial);

    // session, with the engines going ready around its hold
    before_start = model.delivered_count;
    mbist_start();
    wait_ring_up(MBIST_SESSION_MAX, "the MBIST start with records queued");
    $display("BENCH NOTE hold %0d cycles after the start (%0d before), transfers in it %0d %0d %0d %0d %0d %0d %0d %0d",
             last_hold_cycle - last_start_cycle, hold_delay, hold_transfers[0], hold_transfers[1], hold_transfers[2],
             hold_transfers[3], hold_transfers[4], hold_transfers[5], hold_transfers[6], hold_transfers[7]);
    ready_after_hold = '{default: -1};
    ready_after_start = '{default: -1};
    ring_cycles(20);

    // the offer delivered, the queue behind it discarded
    for (int e = 0; e < 8; e++) begin
      delivered = 0;
      discarded = 0;
      for (int i = 0; i < queued[e].size(); i++) begin
        if (model.discarded.exists(queued[e][i]))
          discarded++;
        else if (model.retired.exists(queued[e][i]))
          delivered++;
      end
      if (delivered != hold_delivered[e] - before_start[e] + hold_transfers[e] || delivered + discarded != records_each)
        fail($sformatf("engine %0d: %0d of %0d queued records delivered and %0d discarded, %0d taken before the hold, %0d in it",
                       e, delivered, records_each, discarded, hold_delivered[e] - before_start[e], hold_transfers[e]));
      if (e < 4 && hold_transfers[e] != 1)
        fail($sformatf("engine %0d went ready %0d cycles after the hold and took %0d records in it", e, e + 1,
                       hold_transfers[e]));
    end
    tap_read_status(status);
    check_mbist_status(status, "with records queued");
  endtask

  // RUN 12: CASES FROM FILES
  // Lines are split by hand, because $sscanf's count on a short line differs between simulators.
  function automatic void split_words(string line, ref string words[$]);
    string word = "";
    words.delete();
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(line[i])};
      end
    end
  endfunction

  function automatic bit is_number(string word);
    if (word.len() == 0)
      return 1'b0;
    for (int i = 0; i < word.len(); i++)
      if (word[i] < "0" || word[i] > "9")
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic load_case(string path, output bit ok, output longint last_cycle);
    int     file;
    string  line;
    string  words [$];
    longint value [3];
    bit     numbers;
    int     number = 0;
    ok = 1'b1;
    last_cycle = 0;
    case_wait_max = -1;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case file %s cannot be read", path));
      ok = 1'b0;
      return;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      number++;
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"))
        line = line.substr(0, line.len() - 2);
      for (int i = 0; i < line.len(); i++)
        if (line[i] == "#") begin
          line = line.substr(0, i - 1);
          break;
        end
      split_words(line, words);
      if (words.size() == 0)
        continue;
      numbers = 1'b1;
      value = '{default: -1};
      for (int i = 1; i < words.size(); i++) begin
        numbers &= is_number(words[i]);
        if (i <= 3)
          value[i - 1] = words[i].atoi();
      end
      if (words[0] == "inject" && words.size() == 4 && numbers && value[1] < 8 && value[2] < 8) begin
        script[value[1]].push_back('{cycle: value[0], dest: int'(value[2])});
        if (value[0] > last_cycle)
          last_cycle = value[0];
      end else if (words[0] == "stall" && words.size() == 4 && numbers && value[0] < 8 && value[2] >= value[1]) begin
        stall_from[value[0]].push_back(value[1]);
        stall_to[value[0]].push_back(value[2]);
        if (value[2] > last_cycle)
          last_cycle = value[2];
      end else if (words[0] == "expect_wait_max" && words.size() == 2 && numbers) begin
        case_wait_max = int'(value[0]);
      end else begin
        fail($sformatf("%s line %0d cannot be read: %s", path, number, line));
        ok = 1'b0;
      end
    end
    $fclose(file);
  endtask

  task automatic run_cases();
    string  list;
    string  paths [$];
    int     start = 0;
    bit     ok;
    longint last_cycle;
    int     records;
    bit     stalls;
    if (!$value$plusargs("cases=%s", list) || list == "") begin
      fail("no case files given (+cases=FILE,FILE)");
      return;
    end
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i > start)
          paths.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    calibrate_latency();
    foreach (paths[p]) begin
      sources_off();
      all_ready();
      foreach (script[e])
        script[e].delete();
      load_case(paths[p], ok, last_cycle);
      if (!ok)
        continue;
      stalls = 1'b0;
      records = 0;
      foreach (script[e]) begin
        records += script[e].size();
        if (stall_from[e].size() > 0)
          stalls = 1'b1;
      end
      model.strict_order = !stalls;

      // the case counts cycles from the ring's release, so each case starts from a ring reset
      pulse_ring_reset(RING_RESET_MIN_CYCLES + 8);
      script_mode = 1'b1;
      wait_ring_up(RING_UP_MAX + 4, "the reset before a case");
      foreach (stall_from[e])
        for (int i = 0; i < stall_from[e].size(); i++) begin
          stall_from[e][i] += ring_up_cycle;
          stall_to[e][i] += ring_up_cycle;
        end
      case_wait_seen = 0;
      while (ring_cycle - ring_up_cycle < last_cycle + 20 * records + 2000 &&
             (model.pending() > 0 || offer_valid.or() != 0 || script_pending()))
        @(posedge ring_clk);
      if (script_pending())
        fail($sformatf("%s: records still unoffered at the end", paths[p]));
      model.final_check(paths[p]);
      $display("BENCH NOTE case %s: %0d records, largest wait %0d cycles, allowed %0d", paths[p], records,
               case_wait_seen, case_wait_max);
      script_mode = 1'b0;
      case_wait_max = -1;
    end
    all_ready();
  endtask

  function automatic bit script_pending();
    foreach (script[e])
      if (script[e].size() > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // WATCHDOG
  real watchdog_us = 60.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: %s still running after %0.1f us", test_name, watchdog_us));
    $display("BENCH FAIL");
    $finish;
  end

  // RUN SELECTION
  initial begin
    case_wait_max = -1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("BENCH START test=%s seed=%0d ring period %0.3f ns", test_name, seed, ring_period_ns);
    boot();
    if (test_name != "trst" && test_name != "cases" && test_name != "registers")
      calibrate_latency();
    case (test_name)
      "workload":       run_workload();
      "random_tready":  run_random_tready();
      "blocked_engine": run_blocked_engine();
      "starve_ring":    run_starve_ring();
      "bank_collision": run_bank_collision();
      "reset":          run_reset_alone();
      "reset_sweep":    run_reset_sweep();
      "registers":      run_registers();
      "trst":           run_trst();
      "mbist_traffic": begin
        run_mbist_traffic();
        run_mbist_offer();
      end
      "mbist_offer":    run_mbist_offer();
      "cases":          run_cases();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    model.final_check("end of run");
    bench_errors += model.error_count;
    figure("wait_max", $sformatf("%0d", wait_largest));
    $display("BENCH NOTE %0d records delivered, %0d discarded by resets, %0d ring cycles", model.retired.num() -
             model.discarded_count, model.discarded_count, ring_cycle);
    if (bench_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", bench_errors);
    $finish;
  end

endmodule
