// IEEE 1149.1 test access port with the MBIST instructions. The IDCODE and the MBIST_STATUS length follow
// the banks' memory organisation.
module tap_controller #(
  parameter bit WIDE_BANKS  = 1'b0,
  parameter int STATUS_BITS = 74
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        link_reset_n,     // trst_n or the ring reset, for the crossings
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  // MBIST crossings
  output logic        start_toggle,
  output logic        status_request,
  input  logic        status_ack,
  input  logic [STATUS_BITS-1:0] status_snapshot
);

  localparam logic [31:0] IDCODE_WIDE_VALUE = 32'h14d5_7001;

  localparam logic [3:0]  IDCODE       = 4'b0001;
  localparam logic [3:0]  MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h14d5_2001;

  // CONTROLLER STATES
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state_q;
  tap_state_t state_next;

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift_q;
  logic [3:0] instruction_q;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q    <= 4'b0001;
      instruction_q <= IDCODE;
    end else begin
      case (state_q)
        TEST_LOGIC_RESET: instruction_q <= IDCODE;
        CAPTURE_IR:       ir_shift_q    <= 4'b0001;
        SHIFT_IR:         ir_shift_q    <= {tdi, ir_shift_q[3:1]};
        UPDATE_IR:        instruction_q <= ir_shift_q;
        default:          ;
      endcase
    end
  end

  // DATA REGISTERS
  // IDCODE, BYPASS, MBIST_CTRL and MBIST_STATUS share one shift register,
  // entered by TDI at the top bit of the selected register's length.
  logic [STATUS_BITS-1:0] status_copy_q;
  logic [STATUS_BITS-1:0] dr_shift_q;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift_q <= '0;
    end else if (state_q == CAPTURE_DR) begin
      case (instruction_q)
        IDCODE:       dr_shift_q <= {{(STATUS_BITS - 32){1'b0}}, WIDE_BANKS ? IDCODE_WIDE_VALUE : IDCODE_VALUE};
        MBIST_STATUS: dr_shift_q <= status_copy_q;
        default:      dr_shift_q <= '0;
      endcase
    end else if (state_q == SHIFT_DR) begin
      case (instruction_q)
        IDCODE:       dr_shift_q[31:0] <= {tdi, dr_shift_q[31:1]};
        MBIST_STATUS: dr_shift_q       <= {tdi, dr_shift_q[STATUS_BITS-1:1]};
        default:      dr_shift_q[0]    <= tdi;
      endcase
    end
  end

  // TDO ON THE FALLING EDGE
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo    <= state_q == SHIFT_IR ? ir_shift_q[0] : dr_shift_q[0];
      tdo_en <= state_q == SHIFT_IR || state_q == SHIFT_DR;
    end
  end

  // MBIST START
  always_ff @(posedge tck or negedge link_reset_n) begin
    if (!link_reset_n) begin
      start_toggle <= 1'b0;
    end else if (state_q == UPDATE_DR && instruction_q == MBIST_CTRL && dr_shift_q[0]) begin
      start_toggle <= !start_toggle;
    end
  end

  // MBIST STATUS FROM THE RING DOMAIN
  // A new request goes out as soon as the previous snapshot is taken, so the
  // copy trails the sequencer by a few tck cycles.
  logic ack_sync;
  logic waiting_q;

  synchronizer #(.WIDTH(1), .ASYNC_RESET(1'b1)) u_ack_sync (
    .clk      (tck),
    .reset_n  (link_reset_n),
    .data_in  (status_ack),
    .data_out (ack_sync)
  );

  always_ff @(posedge tck or negedge link_reset_n) begin
    if (!link_reset_n) begin
      status_request <= 1'b0;
      waiting_q      <= 1'b0;
      status_copy_q  <= '0;
    end else if (!waiting_q) begin
      status_request <= 1'b1;
      waiting_q      <= 1'b1;
    end else if (ack_sync == status_request) begin
      status_request <= !status_request;
      status_copy_q  <= status_snapshot;
    end
  end

endmodule
