`timescale 1ns/1ps

// HELD DATA OF A TOGGLE HANDSHAKE
// A window opens when the sender's toggle changes and closes at the receiver's clock edge that loads the
// data. The data must not change inside it. The sender may load its data in the same time step as the
// toggle (or earlier), so a change in the step of the toggle belongs to the send. A reset that clears the
// toggle, or the receiver's reset rising, closes the window without a load.
module crossing_hold_check #(
  parameter int    WIDTH = 1,
  parameter string NAME = "crossing"
) (
  input logic             clk,
  input logic             reset,
  input logic             toggle,
  input logic [WIDTH-1:0] data,
  input logic             load
);

  bit               armed = 1'b0;
  logic [WIDTH-1:0] held;
  realtime          sent_at;
  int               windows = 0;
  int               loads = 0;
  int               violations = 0;

  always @(toggle) begin
    if ($isunknown(toggle) || (reset === 1'b1 && toggle === 1'b0)) begin
      armed = 1'b0;
    end else begin
      armed = 1'b1;
      held = data;
      sent_at = $realtime;
      windows++;
    end
  end

  always @(data) begin
    if (armed && $realtime == sent_at) begin
      held = data;
    end else if (armed && data !== held) begin
      violations++;
      $error("%s changed from 0x%0h to 0x%0h at %0.3f ns, between its toggle at %0.3f ns and the load (%m)", NAME,
             held, data, $realtime, sent_at);
      armed = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (armed && reset !== 1'b1 && load === 1'b1) begin
      armed = 1'b0;
      loads++;
    end
  end

  always @(posedge reset)
    armed = 1'b0;

  final
    $display("HOLD %s: %0d windows, %0d loaded, %0d violations", NAME, windows, loads, violations);

endmodule

// RECEIVING SIDES
// Each receiver sees the sender's toggle ahead of its synchronizer, the data and its own load.
bind ring_registers crossing_hold_check #(.WIDTH(18), .NAME("config_payload")) u_config_hold (
  .clk    (clk),
  .reset  (link_reset),
  .toggle (config_toggle),
  .data   (config_payload),
  .load   (config_load)
);

bind ring_registers crossing_hold_check #(.WIDTH(5), .NAME("read_address")) u_address_hold (
  .clk    (clk),
  .reset  (link_reset),
  .toggle (read_toggle),
  .data   (read_address),
  .load   (read_sync != read_seen_q)
);

bind register_block crossing_hold_check #(.WIDTH(32), .NAME("read_data")) u_read_data_hold (
  .clk    (clk),
  .reset  (reset || link_reset),
  .toggle (read_ack),
  .data   (read_data),
  .load   (phase_q == WAIT && !ahb_hready && !crossing_reset && !waiting)
);

bind tap_controller crossing_hold_check #(.WIDTH(STATUS_BITS), .NAME("status_snapshot")) u_status_hold (
  .clk    (tck),
  .reset  (!link_reset_n),
  .toggle (status_ack),
  .data   (status_snapshot),
  .load   (link_reset_n && waiting_q && ack_sync == status_request)
);
