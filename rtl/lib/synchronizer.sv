// Two-flop synchronizer for signals from another clock domain.
module synchronizer #(
  parameter int WIDTH       = 1,
  parameter bit ASYNC_RESET = 1'b0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] meta_q;
  logic [WIDTH-1:0] sync_q;

  // The tck domain has no scan flops and must clear without a running clock
  if (ASYNC_RESET) begin : g_async
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        meta_q <= '0;
        sync_q <= '0;
      end else begin
        meta_q <= data_in;
        sync_q <= meta_q;
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        meta_q <= '0;
        sync_q <= '0;
      end else begin
        meta_q <= data_in;
        sync_q <= meta_q;
      end
    end
  end

  assign data_out = sync_q;

endmodule
