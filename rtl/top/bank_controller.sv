// Spill queues of one upper and one lower stop in the bank's SRAM: a pair of 256 x 128 macros, or one
// 256 x 256 macro where WIDE_BANKS is set. Both hold the same rows: upper stop rows 0 to 127, lower stop
// rows 128 to 255.
module bank_controller #(
  parameter bit WIDE_BANKS = 1'b0,
  localparam int BANK_MACROS = WIDE_BANKS ? 1 : 2
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // Stops, index 0 upper (rows 0 to 127), index 1 lower (rows 128 to 255)
  input  logic [1:0]        spill_valid,
  input  logic [1:0][255:0] spill_data,
  output logic [1:0]        spill_credit,
  input  logic [1:0]        refill_req,
  output logic [1:0]        refill_valid,
  output logic [255:0]      refill_data,

  // MBIST port
  input  logic              mbist_own,
  input  logic              mbist_chip_enable,
  input  logic              mbist_write_enable,
  input  logic [7:0]        mbist_address,
  input  logic              mbist_data,
  output logic [BANK_MACROS-1:0] mbist_fail  // standard: index 0 macro of bits 127:0; wide: the macro
);

  // SPILL STAGING
  logic [1:0][1:0][255:0] staging;
  logic [1:0][1:0]        entry_clk;
  logic [1:0]             fill_ptr_q;
  logic [1:0]             drain_ptr_q;
  logic [1:0][1:0]        staged_q;

  for (genvar s = 0; s < 2; s++) begin : g_stop
    for (genvar e = 0; e < 2; e++) begin : g_entry
      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (spill_valid[s] && fill_ptr_q[s] == e),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[s][e])
      );

      logic [255:0] entry_q;

      always_ff @(posedge entry_clk[s][e]) begin
        entry_q <= spill_data[s];
      end

      assign staging[s][e] = entry_q;
    end
  end

  // REQUEST REGISTER
  logic [1:0][1:0] pending_q;

  // ARBITER
  logic [1:0] read_grant;
  logic [1:0] write_grant;
  logic [1:0] write_ready;
  logic       any_read;
  logic       last_write_lower_q;

  always_comb begin
    read_grant[0] = pending_q[0] != 2'd0;
    read_grant[1] = pending_q[1] != 2'd0 && !read_grant[0];
    any_read      = read_grant[0] || read_grant[1];

    write_ready[0] = staged_q[0] != 2'd0;
    write_ready[1] = staged_q[1] != 2'd0;

    write_grant = 2'b00;
    if (!any_read) begin
      if (write_ready[0] && (!write_ready[1] || last_write_lower_q)) begin
        write_grant[0] = 1'b1;
      end else if (write_ready[1]) begin
        write_grant[1] = 1'b1;
      end
    end
  end

  // QUEUE POINTERS
  logic [1:0][6:0] read_ptr_q;
  logic [1:0][6:0] write_ptr_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_ptr_q         <= 2'b00;
      drain_ptr_q        <= 2'b00;
      staged_q           <= '0;
      pending_q          <= '0;
      read_ptr_q         <= '0;
      write_ptr_q        <= '0;
      last_write_lower_q <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (spill_valid[s]) begin
          fill_ptr_q[s] <= !fill_ptr_q[s];
        end
        if (write_grant[s]) begin
          drain_ptr_q[s] <= !drain_ptr_q[s];
          write_ptr_q[s] <= write_ptr_q[s] + 7'd1;
        end
        staged_q[s]  <= staged_q[s] + {1'b0, spill_valid[s]} - {1'b0, write_grant[s]};
        pending_q[s] <= pending_q[s] + {1'b0, refill_req[s]} - {1'b0, read_grant[s]};
        if (read_grant[s]) begin
          read_ptr_q[s] <= read_ptr_q[s] + 7'd1;
        end
      end
      if (write_grant != 2'b00) begin
        last_write_lower_q <= write_grant[1];
      end
    end
  end

  // FUNCTIONAL ACCESS
  logic         access_enable;
  logic         access_write;
  logic [7:0]   access_address;
  logic [255:0] access_data;

  always_comb begin
    access_enable = any_read || write_grant != 2'b00;
    access_write  = !any_read;

    if (read_grant[0]) begin
      access_address = {1'b0, read_ptr_q[0]};
    end else if (read_grant[1]) begin
      access_address = {1'b1, read_ptr_q[1]};
    end else if (write_grant[0]) begin
      access_address = {1'b0, write_ptr_q[0]};
    end else begin
      access_address = {1'b1, write_ptr_q[1]};
    end

    access_data = write_grant[1] ? staging[1][drain_ptr_q[1]] : staging[0][drain_ptr_q[0]];
  end

  // MBIST INPUT STAGE
  logic       mbist_own_q;
  logic       mbist_chip_enable_q;
  logic       mbist_write_enable_q;
  logic [7:0] mbist_address_q;
  logic       mbist_data_q;

  always_ff @(posedge clk) begin
    mbist_own_q          <= mbist_own;
    mbist_chip_enable_q  <= mbist_chip_enable;
    mbist_write_enable_q <= mbist_write_enable;
    mbist_address_q      <= mbist_address;
    mbist_data_q         <= mbist_data;
  end

  // MACRO PORT
  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [255:0] macro_data;
  logic [255:0] macro_read_data;

  always_comb begin
    if (mbist_own_q) begin
      macro_enable  = mbist_chip_enable_q;
      macro_write   = mbist_write_enable_q;
      macro_address = mbist_address_q;
      macro_data    = {256{mbist_data_q}};
    end else begin
      macro_enable  = access_enable;
      macro_write   = access_write;
      macro_address = access_address;
      macro_data    = access_data;
    end
  end

  // MACROS
  // Each macro stands in a generate block named as the wrapper instance that held it before the wide
  // organisation, with the kit macro inside as u_macro, so that the standard's netlist keeps its names
  // (u_bankN.u_sram_lo.u_macro). The standard enables both macros of the bank at each access, each with
  // one half of the record; the wide organisation has the one macro, with the whole record.
  if (!WIDE_BANKS) begin : u_sram_lo
    fakeram_256x128 u_macro (
      .clk     (clk),
      .ce_in   (macro_enable),
      .we_in   (macro_write),
      .addr_in (macro_address),
      .wd_in   (macro_data[127:0]),
      .rd_out  (macro_read_data[127:0])
    );
  end

  if (!WIDE_BANKS) begin : u_sram_hi
    fakeram_256x128 u_macro (
      .clk     (clk),
      .ce_in   (macro_enable),
      .we_in   (macro_write),
      .addr_in (macro_address),
      .wd_in   (macro_data[255:128]),
      .rd_out  (macro_read_data[255:128])
    );
  end

  if (WIDE_BANKS) begin : u_sram
    fakeram7_256x256 u_macro (
      .clk     (clk),
      .ce_in   (macro_enable),
      .we_in   (macro_write),
      .addr_in (macro_address),
      .wd_in   (macro_data),
      .rd_out  (macro_read_data)
    );
  end

  // READ DATA REGISTER
  // The macro's output is valid only in the cycle after a read, so it is
  // captured then and held for the tile.
  logic       read_done_q;
  logic       read_clk;
  logic [1:0] refill_issue_q;
  logic [1:0] refill_valid_q;
  logic [1:0] spill_credit_q;

  always_ff @(posedge clk) begin
    read_done_q <= macro_enable && !macro_write;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    refill_data <= macro_read_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      refill_issue_q <= 2'b00;
      refill_valid_q <= 2'b00;
      spill_credit_q <= 2'b00;
    end else begin
      refill_issue_q <= read_grant;
      refill_valid_q <= refill_issue_q;
      spill_credit_q <= write_grant;
    end
  end

  assign refill_valid = refill_valid_q;
  assign spill_credit = spill_credit_q;

  // MBIST COMPARE STAGE
  // Each macro's read is compared over its own bits: 128 a macro in the standard, 256 in the wide one.
  localparam int MACRO_BITS = 256 / BANK_MACROS;

  logic [1:0]             compare_q;
  logic [1:0]             expect_q;
  logic [BANK_MACROS-1:0] fail_q;

  always_ff @(posedge clk) begin
    compare_q <= {compare_q[0], mbist_own_q && mbist_chip_enable_q && !mbist_write_enable_q};
    expect_q  <= {expect_q[0], mbist_data_q};
    for (int m = 0; m < BANK_MACROS; m++) begin
      fail_q[m] <= compare_q[1] && refill_data[MACRO_BITS * m +: MACRO_BITS] != {MACRO_BITS{expect_q[1]}};
    end
  end

  assign mbist_fail = fail_q;

`ifndef SYNTHESIS
  // REFILL TIMING CHECK
  // Refills return in request order. A request is aged from the edge that
  // loaded the tile's request register, and the tile's refill register loads
  // one edge after refill_valid, which must be no later than the sixth edge.
  logic [1:0][1:0]      outstanding;
  logic [1:0][1:0][2:0] request_age;

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
      request_age <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        logic [1:0]      count;
        logic [1:0][2:0] age;
        count = outstanding[s];
        age   = request_age[s];
        if (refill_valid_q[s]) begin
          age[0] = age[1];
          count  = count - 2'd1;
        end
        for (int k = 0; k < 2; k++) begin
          if (k < count && age[k] != 3'd7) begin
            age[k] = age[k] + 3'd1;
          end
        end
        if (refill_req[s] && count != 2'd2) begin
          age[count] = 3'd1;
          count      = count + 2'd1;
        end
        outstanding[s] <= count;
        request_age[s] <= age;
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_check
    refill_within_six : assert property (@(posedge clk) disable iff (reset)
      outstanding[s] != 2'd0 |-> request_age[s][0] <= (refill_valid_q[s] ? 3'd5 : 3'd4));

    refill_in_flight_limit : assert property (@(posedge clk) disable iff (reset)
      refill_req[s] |-> outstanding[s] < 2'd2);

    refill_only_requested : assert property (@(posedge clk) disable iff (reset)
      refill_valid_q[s] |-> outstanding[s] != 2'd0);

    staging_no_overflow : assert property (@(posedge clk) disable iff (reset)
      spill_valid[s] |-> staged_q[s] != 2'd2);
  end
`endif

endmodule
