// AHB-Lite register block on the fabric clock, with the fabric half of its ring crossings.
module register_block #(
  parameter bit WIDE_BANKS = 1'b0   // the ID follows the banks' memory organisation
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        link_reset,       // ring reset, seen in this domain

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,       // SEQ and NONSEQ are served alike
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,       // no register has writable bits above 7
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // MBIST state from the ring domain
  input  logic        mbist_busy,

  // Configuration to the ring domain
  output logic        config_toggle,
  output logic [17:0] config_payload,
  input  logic        config_ack,

  // Counter reads from the ring domain
  output logic        read_toggle,
  output logic [4:0]  read_address,
  input  logic        read_ack,
  input  logic [31:0] read_data
);

  localparam logic [31:0] ID_VALUE = 32'h4d4b_5201;

  // CROSSING RESETS
  // The crossing is reset by either domain's pin. Both resets assert without a fab_clk edge, so the
  // crossing and the decode take them through synchronizers of their own and never see them directly:
  // the fabric reset through u_reset_sync and the ring reset alone through u_link_reset_sync, so that a
  // fabric reset never shows as a ring reset. The ring side clears its acknowledges from its own
  // synchronized copy, at least two ring_clk cycles after either pin falls, so these copies are seen no
  // later than a cleared acknowledge, and the data phase gives them priority.
  // The data phase takes the fabric reset at once and leaves it with u_reset_sync, so the slave takes
  // its first transfer after a fabric reset only once the crossing has left that reset too.
  logic reset_sync;       // the fabric reset, two fab_clk edges late
  logic link_reset_sync;  // the ring reset, two fab_clk edges late
  logic crossing_reset;
  logic slave_reset;

  synchronizer #(.WIDTH(1)) u_reset_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (reset),
    .data_out (reset_sync)
  );

  synchronizer #(.WIDTH(1)) u_link_reset_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (link_reset),
    .data_out (link_reset_sync)
  );

  assign crossing_reset = reset_sync || link_reset_sync;
  assign slave_reset    = reset || reset_sync;

  // CROSSING SYNCHRONIZERS
  logic config_ack_sync;
  logic read_ack_sync;
  logic mbist_busy_sync;

  synchronizer #(.WIDTH(2)) u_ack_sync (
    .clk      (clk),
    .reset_n  (!crossing_reset),
    .data_in  ({read_ack, config_ack}),
    .data_out ({read_ack_sync, config_ack_sync})
  );

  synchronizer #(.WIDTH(1)) u_busy_sync (
    .clk      (clk),
    .reset_n  (!reset),
    .data_in  (mbist_busy),
    .data_out (mbist_busy_sync)
  );

  // ID OF THE WIDE ORGANISATION
  // ID_VALUE above is the standard's, which the block's revision sets to 0x4D4B_5202.
  localparam logic [31:0] ID_WIDE_VALUE = 32'h4d4b_5701;

  // ADDRESS PHASE DECODE
  logic       access;
  logic       word_access;
  logic       fabric_hit;
  logic       ring_hit;
  logic       access_error;
  logic [2:0] fabric_index;

  always_comb begin
    access       = ahb_hsel && ahb_hready && ahb_htrans[1];
    word_access  = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'b00;
    fabric_hit   = ahb_haddr[11:5] == 7'd0 && ahb_haddr[4:2] <= 3'd4;
    ring_hit     = ahb_haddr[11:7] == 5'b00010;
    fabric_index = ahb_haddr[4:2];
    access_error = !word_access || !(fabric_hit || ring_hit) || (ring_hit && link_reset_sync);
  end

  // DATA PHASE
  typedef enum logic [1:0] {
    IDLE,
    ERROR,
    WAIT
  } phase_t;

  phase_t     phase_q;
  logic       write_q;
  logic       ring_q;
  logic [2:0] index_q;
  logic       ready_q;
  logic       resp_q;
  logic       waiting;

  assign waiting = read_toggle != read_ack_sync;

  always_ff @(posedge clk) begin
    if (slave_reset) begin
      phase_q     <= IDLE;
      write_q     <= 1'b0;
      ring_q      <= 1'b0;
      index_q     <= 3'd0;
      ready_q     <= 1'b1;
      resp_q      <= 1'b0;
    end else if (ahb_hready) begin
      write_q <= access && ahb_hwrite && fabric_hit && !access_error;
      ring_q  <= 1'b0;
      index_q <= fabric_index;
      if (access && access_error) begin
        phase_q <= ERROR;
        ready_q <= 1'b0;
        resp_q  <= 1'b1;
      end else if (access && ring_hit && !ahb_hwrite) begin
        phase_q <= WAIT;
        ring_q  <= 1'b1;
        ready_q <= 1'b0;
        resp_q  <= 1'b0;
      end else begin
        phase_q <= IDLE;
        ready_q <= 1'b1;
        resp_q  <= 1'b0;
      end
    end else begin
      write_q <= 1'b0;
      case (phase_q)
        ERROR: begin
          ready_q <= 1'b1;
        end

        // A ring reset while the read is in the ring domain ends it with ERROR
        WAIT: begin
          if (link_reset_sync) begin
            phase_q <= ERROR;
            resp_q  <= 1'b1;
          end else if (!waiting) begin
            phase_q <= IDLE;
            ready_q <= 1'b1;
          end
        end

        default: begin
          ready_q <= 1'b1;
        end
      endcase
    end
  end

  // The fabric reset asserts without a clock, so the slave stops taking
  // transfers at once, and resumes on the first edge after u_reset_sync releases.
  assign ahb_hreadyout = ready_q && !slave_reset;
  assign ahb_hresp     = resp_q;

  // CONFIGURATION REGISTERS
  logic       count_enable_q;
  logic       clear_pending_q;
  logic [7:0] age_limit_q;
  logic [7:0] class2_fill_q;
  logic       dirty_q;
  logic       config_busy;
  logic       config_write;

  assign config_write = write_q && index_q inside {3'd1, 3'd2, 3'd3};
  assign config_busy  = config_toggle != config_ack_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_enable_q  <= 1'b1;
      clear_pending_q <= 1'b0;
      age_limit_q     <= 8'd32;
      class2_fill_q   <= 8'd64;
    end else begin
      if (write_q && index_q == 3'd1) begin
        count_enable_q <= ahb_hwdata[0];
      end
      if (write_q && index_q == 3'd2) begin
        age_limit_q <= ahb_hwdata[7:0];
      end
      if (write_q && index_q == 3'd3) begin
        class2_fill_q <= ahb_hwdata[7:0];
      end
      if (write_q && index_q == 3'd1 && ahb_hwdata[1]) begin
        clear_pending_q <= 1'b1;
      end else if (!crossing_reset && !config_busy && dirty_q) begin
        clear_pending_q <= 1'b0;
      end
    end
  end

  // CONFIGURATION CROSSING
  // The whole configuration is sent again after a fabric reset and each time
  // the ring leaves reset, because the ring copy returns to its reset values.
  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      config_toggle <= 1'b0;
      dirty_q       <= 1'b1;
    end else if (!config_busy && dirty_q) begin
      config_toggle <= !config_toggle;
      dirty_q       <= config_write;
    end else if (config_write) begin
      dirty_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!crossing_reset && !config_busy && dirty_q) begin
      config_payload <= {clear_pending_q, count_enable_q, age_limit_q, class2_fill_q};
    end
  end

  // RING READ CROSSING
  logic [31:0] ring_data_q;

  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      read_toggle <= 1'b0;
    end else if (ahb_hready && access && ring_hit && !ahb_hwrite && !access_error) begin
      read_toggle <= !read_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (ahb_hready && access && ring_hit && !ahb_hwrite && !access_error) begin
      read_address <= ahb_haddr[6:2];
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q == WAIT && !ahb_hready && !crossing_reset && !waiting) begin
      ring_data_q <= read_data;
    end
  end

  // READ DATA
  always_comb begin
    if (ring_q) begin
      ahb_hrdata = ring_data_q;
    end else begin
      case (index_q)
        3'd0:    ahb_hrdata = WIDE_BANKS ? ID_WIDE_VALUE : ID_VALUE;
        3'd1:    ahb_hrdata = {31'd0, count_enable_q};
        3'd2:    ahb_hrdata = {24'd0, age_limit_q};
        3'd3:    ahb_hrdata = {24'd0, class2_fill_q};
        3'd4:    ahb_hrdata = {29'd0, mbist_busy_sync, dirty_q || config_busy, link_reset_sync};
        default: ahb_hrdata = 32'd0;
      endcase
    end
  end

endmodule
