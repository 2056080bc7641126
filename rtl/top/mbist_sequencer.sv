// March C- sequencer for the spill macros (eight in the standard organisation, four in the wide one), with
// the ring half of its TAP crossings. All macros run the same operations at once.
module mbist_sequencer #(
  parameter int MACROS = 8,
  localparam int STATUS_BITS = 9 * MACROS + 2
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        link_reset,

  // From and to the tck domain
  input  logic        start_toggle,
  input  logic        status_request,
  output logic        status_ack,
  output logic [STATUS_BITS-1:0] status_snapshot,

  // Reset hold of the tiles and bank controllers
  output logic        ring_hold,
  output logic        busy,

  // Bank MBIST ports
  output logic        mbist_own,
  output logic        mbist_chip_enable,
  output logic        mbist_write_enable,
  output logic [7:0]  mbist_address,
  output logic        mbist_data,
  input  logic [MACROS-1:0] mbist_fail  // standard: macro 2b + 1 is bank b's bits 255:128; wide: bank b
);

  localparam logic [2:0] HOLD_CYCLES  = 3'd7;  // reset distribution and the tiles' flush
  localparam logic [2:0] DRAIN_CYCLES = 3'd7;  // last read to its compare result
  localparam int         FAIL_LATENCY = 5;     // operation to mbist_fail register

  // LINK RESET
  // The link reset asserts without a ring_clk edge, so the followers below take it through a synchronizer
  // of their own and never see it directly.
  logic link_reset_sync;

  synchronizer #(.WIDTH(1)) u_link_reset_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (link_reset),
    .data_out (link_reset_sync)
  );

  // START FOLLOWER
  // The start takes one stage more than the link reset, because the TAP clears its toggle without a clock
  // in the same reset. The reset then reaches start_edge first, and the cleared toggle is never taken
  // as a start.
  logic start_sync;
  logic start_late_q;
  logic start_seen_q;
  logic start_edge;

  synchronizer #(.WIDTH(1)) u_start_sync (
    .clk      (clk),
    .reset_n  (!link_reset_sync),
    .data_in  (start_toggle),
    .data_out (start_sync)
  );

  always_ff @(posedge clk) begin
    if (link_reset_sync) begin
      start_late_q <= 1'b0;
      start_seen_q <= 1'b0;
    end else begin
      start_late_q <= start_sync;
      start_seen_q <= start_late_q;
    end
  end

  assign start_edge = start_late_q != start_seen_q && !link_reset_sync;

  // SESSION STATE
  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    RUN,
    DRAIN
  } state_t;

  state_t     state_q;
  logic [2:0] wait_q;
  logic [2:0] element_q;
  logic [7:0] step_q;
  logic       second_q;
  logic       done_q;
  logic       busy_q;       // registered, since it crosses into fab_clk
  logic [MACROS-1:0] pass_q;
  logic [MACROS-1:0][7:0] fail_address_q;
  logic       last_step;
  logic       single_op;

  assign single_op = element_q == 3'd0 || element_q == 3'd5;
  assign last_step = step_q == 8'hff && (single_op || second_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q   <= IDLE;
      wait_q    <= 3'd0;
      element_q <= 3'd0;
      step_q    <= 8'd0;
      second_q  <= 1'b0;
      done_q    <= 1'b0;
      busy_q    <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start_edge) begin
            state_q <= HOLD;
            wait_q  <= 3'd0;
            done_q  <= 1'b0;
            busy_q  <= 1'b1;
          end
        end

        HOLD: begin
          wait_q <= wait_q + 3'd1;
          if (wait_q == HOLD_CYCLES) begin
            state_q   <= RUN;
            element_q <= 3'd0;
            step_q    <= 8'd0;
            second_q  <= 1'b0;
          end
        end

        RUN: begin
          if (!single_op && !second_q) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            step_q   <= step_q + 8'd1;
            if (last_step) begin
              element_q <= element_q + 3'd1;
              if (element_q == 3'd5) begin
                state_q <= DRAIN;
                wait_q  <= 3'd0;
              end
            end
          end
        end

        DRAIN: begin
          wait_q <= wait_q + 3'd1;
          if (wait_q == DRAIN_CYCLES) begin
            state_q <= IDLE;
            done_q  <= 1'b1;
            busy_q  <= 1'b0;
          end
        end

        default: begin
          state_q <= IDLE;
          busy_q  <= 1'b0;
        end
      endcase
    end
  end

  assign busy      = busy_q;
  assign ring_hold = busy;
  assign mbist_own = state_q == RUN || state_q == DRAIN;

  // MARCH C- OPERATIONS
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  // A read carries its expected value on mbist_data.
  logic read_value;

  assign read_value         = element_q == 3'd2 || element_q == 3'd4;
  assign mbist_chip_enable  = state_q == RUN;
  assign mbist_write_enable = element_q == 3'd0 || second_q;
  assign mbist_address      = (element_q == 3'd3 || element_q == 3'd4) ? ~step_q : step_q;
  assign mbist_data         = element_q != 3'd0 && (second_q ? !read_value : read_value);

  // FAILURE RECORD
  logic [FAIL_LATENCY-1:0][7:0] address_delay_q;
  logic [MACROS-1:0]            fail_q;

  always_ff @(posedge clk) begin
    address_delay_q <= {address_delay_q[FAIL_LATENCY-2:0], mbist_address};
    fail_q          <= mbist_fail;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_q         <= '0;
      fail_address_q <= '0;
    end else if (state_q == IDLE && start_edge) begin
      pass_q         <= '1;
      fail_address_q <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        if (fail_q[m] && pass_q[m]) begin
          pass_q[m]         <= 1'b0;
          fail_address_q[m] <= address_delay_q[FAIL_LATENCY-1];
        end
      end
    end
  end

  // STATUS TO TCK
  // The tck side asks with a toggle and reads the snapshot once the
  // acknowledge toggle has come back, so the snapshot is stable when read.
  logic request_sync;
  logic ack_q;

  synchronizer #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .reset_n  (!link_reset_sync),
    .data_in  (status_request),
    .data_out (request_sync)
  );

  always_ff @(posedge clk) begin
    if (link_reset_sync) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (request_sync != ack_q) begin
      status_snapshot <= {fail_address_q, pass_q, done_q, busy};
    end
  end

  assign status_ack = ack_q;

endmodule
