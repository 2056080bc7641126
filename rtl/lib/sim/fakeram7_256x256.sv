// Behavioural model of the 256 x 256 SRAM macro (fakeram7_256x256) for simulation.
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [256];

  // FAULT INJECTION
  // +sram_fault=PATH holds one cell of the instance whose name ends in PATH (u_bank2.u_sram.u_macro)
  // at +sram_fault_value, at +sram_fault_address and +sram_fault_bit, so that a memory test can fail.
  // Without the plusarg the mask stays 0 and the model is fault-free.
  string        fault_path;
  string        own_path;
  int           fault_address;
  int           fault_bit;
  int           fault_value;
  logic [7:0]   stuck_address;
  logic [255:0] stuck_mask;
  logic [255:0] stuck_ones;

  initial begin
    stuck_address = 8'd0;
    stuck_mask    = '0;
    stuck_ones    = '0;
    own_path      = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", fault_path)) begin
      fault_address = 0;
      fault_bit     = 0;
      fault_value   = 0;
      void'($value$plusargs("sram_fault_address=%d", fault_address));
      void'($value$plusargs("sram_fault_bit=%d", fault_bit));
      void'($value$plusargs("sram_fault_value=%d", fault_value));
      if (fault_address < 0 || fault_address > 255 || fault_bit < 0 || fault_bit > 255) begin
        $error("%s: no cell at address %0d, bit %0d", own_path, fault_address, fault_bit);
      end else if (own_path.len() >= fault_path.len() &&
                   own_path.substr(own_path.len() - fault_path.len(), own_path.len() - 1) == fault_path) begin
        stuck_address         = fault_address[7:0];
        stuck_mask[fault_bit] = 1'b1;
        stuck_ones[fault_bit] = fault_value != 0;
        $display("%s: bit %0d of address %0d stuck at %0d", own_path, fault_bit, fault_address, fault_value != 0);
      end
    end
  end

  // The read port shows the old word in a write cycle, like the macro
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (addr_in == stuck_address) begin
        rd_out <= (memory[addr_in] & ~stuck_mask) | stuck_ones;
      end else begin
        rd_out <= memory[addr_in];
      end
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
