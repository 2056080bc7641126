--- a/tb/monkfish_ring_tb.sv
+++ b/tb/monkfish_ring_tb.sv
@@ -24,8 +24,8 @@
   localparam int     REFILL_IN_FLIGHT = 2;
   localparam int     REFILL_STOP_CYCLES = 6;      // request to egress buffer, a stop alone
   localparam int     REFILL_WAIT_MAX = 2;         // read held for the other stop of the bank
-  localparam logic [31:0] ID_VALUE = 32'h4D4B_5201;
-  localparam logic [31:0] IDCODE_VALUE = 32'h14D5_2001;
+  localparam logic [31:0] ID_VALUE = 32'h4D4B_5202;
+  localparam logic [31:0] IDCODE_VALUE = 32'h24D5_2001;
 
   // BENCH ALLOWANCES
   // The specification gives no latency from a reset's release or a memory test start to the ports.
