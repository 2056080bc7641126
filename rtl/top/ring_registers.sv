// Ring-domain copy of the configuration and the per-stop counters.
module ring_registers (
  input  logic             clk,
  input  logic             reset,
  input  logic             link_reset,     // ring or fabric reset, seen in this domain

  // Configuration from the fabric domain
  input  logic             config_toggle,
  input  logic [17:0]      config_payload,
  output logic             config_ack,

  // Counter reads from the fabric domain
  input  logic             read_toggle,
  input  logic [4:0]       read_address,
  output logic             read_ack,
  output logic [31:0]      read_data,

  // To and from the tiles, index is the stop
  output logic [7:0]       cfg_age_limit,
  output logic [7:0]       cfg_class2_fill,
  input  logic [7:0]       stat_delivered,
  input  logic [7:0]       stat_spilled,
  input  logic [7:0]       stat_refilled,
  input  logic [7:0][7:0]  stat_fill,
  input  logic [7:0][1:0]  stat_class,
  input  logic [7:0]       stat_starving,
  input  logic [7:0]       stat_draining
);

  // LINK RESET
  // The link reset asserts without a ring_clk edge, so the followers take it through a synchronizer of
  // their own and never see it directly. The fabric side clears its toggles from its own synchronized
  // copy, at least two fab_clk cycles later, so this side is in reset before they change.
  logic link_reset_sync;

  synchronizer #(.WIDTH(1)) u_link_reset_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (link_reset),
    .data_out (link_reset_sync)
  );

  // CONFIGURATION FOLLOWER
  logic config_sync;
  logic read_sync;
  logic config_seen_q;
  logic config_load;
  logic count_enable_q;
  logic count_clear_q;

  synchronizer #(.WIDTH(2)) u_request_sync (
    .clk      (clk),
    .reset_n  (!link_reset_sync),
    .data_in  ({read_toggle, config_toggle}),
    .data_out ({read_sync, config_sync})
  );

  assign config_load = config_sync != config_seen_q;

  always_ff @(posedge clk) begin
    if (link_reset_sync) begin
      config_seen_q <= 1'b0;
    end else begin
      config_seen_q <= config_sync;
    end
  end

  assign config_ack = config_seen_q;

  // The copy keeps its value through a fabric reset and returns to the
  // reset values only with the ring.
  always_ff @(posedge clk) begin
    if (reset) begin
      count_enable_q  <= 1'b1;
      count_clear_q   <= 1'b0;
      cfg_age_limit   <= 8'd32;
      cfg_class2_fill <= 8'd64;
    end else begin
      count_clear_q <= config_load && config_payload[17];
      if (config_load) begin
        count_enable_q  <= config_payload[16];
        cfg_age_limit   <= config_payload[15:8];
        cfg_class2_fill <= config_payload[7:0];
      end
    end
  end

  // STOP EVENT REGISTERS
  logic [7:0]       delivered_q;
  logic [7:0]       spilled_q;
  logic [7:0]       refilled_q;
  logic [7:0][11:0] stop_state_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      delivered_q  <= 8'd0;
      spilled_q    <= 8'd0;
      refilled_q   <= 8'd0;
      stop_state_q <= '0;
    end else begin
      delivered_q <= stat_delivered;
      spilled_q   <= stat_spilled;
      refilled_q  <= stat_refilled;
      for (int s = 0; s < 8; s++) begin
        stop_state_q[s] <= {stat_draining[s], stat_starving[s], stat_class[s], stat_fill[s]};
      end
    end
  end

  // COUNTERS
  logic [7:0][2:0][31:0] count_q;

  always_ff @(posedge clk) begin
    if (reset || count_clear_q) begin
      count_q <= '0;
    end else if (count_enable_q) begin
      for (int s = 0; s < 8; s++) begin
        count_q[s][0] <= count_q[s][0] + {31'd0, delivered_q[s]};
        count_q[s][1] <= count_q[s][1] + {31'd0, spilled_q[s]};
        count_q[s][2] <= count_q[s][2] + {31'd0, refilled_q[s]};
      end
    end
  end

  // READ FOLLOWER
  // Data is taken on the request edge and acknowledged one cycle later.
  logic read_seen_q;
  logic read_ack_q;

  always_ff @(posedge clk) begin
    if (link_reset_sync) begin
      read_seen_q <= 1'b0;
      read_ack_q  <= 1'b0;
    end else begin
      read_seen_q <= read_sync;
      read_ack_q  <= read_seen_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_sync != read_seen_q) begin
      case (read_address[1:0])
        2'd0:    read_data <= count_q[read_address[4:2]][0];
        2'd1:    read_data <= count_q[read_address[4:2]][1];
        2'd2:    read_data <= count_q[read_address[4:2]][2];
        default: read_data <= {14'd0, stop_state_q[read_address[4:2]][11:10], 6'd0, stop_state_q[read_address[4:2]][9:0]};
      endcase
    end
  end

  assign read_ack = read_ack_q;

endmodule
