--- a/rtl/top/register_block.sv
+++ b/rtl/top/register_block.sv
@@ -33,7 +33,7 @@
   input  logic [31:0] read_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4d4b_5201;
+  localparam logic [31:0] ID_VALUE = 32'h4d4b_5202;
 
   // CROSSING SYNCHRONIZERS
   logic config_ack_sync;
--- a/rtl/top/tap_controller.sv
+++ b/rtl/top/tap_controller.sv
@@ -18,7 +18,7 @@
   localparam logic [3:0]  IDCODE       = 4'b0001;
   localparam logic [3:0]  MBIST_CTRL   = 4'b1000;
   localparam logic [3:0]  MBIST_STATUS = 4'b1001;
-  localparam logic [31:0] IDCODE_VALUE = 32'h14d5_2001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h24d5_2001;
 
   // CONTROLLER STATES
   typedef enum logic [3:0] {
