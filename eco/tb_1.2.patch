--- a/tb/ising_core_tb.sv
+++ b/tb/ising_core_tb.sv
@@ -40,8 +40,8 @@
   localparam logic [31:0] DONE_IRQ = 32'h10;
   localparam logic [31:0] FAULT_IRQ = 32'h20;
 
-  // 256 spins, 4 tiles, release 1.1
-  localparam logic [31:0] CORE_ID_VALUE = 32'h1004_0101;
+  // 256 spins, 4 tiles, release 1.2
+  localparam logic [31:0] CORE_ID_VALUE = 32'h1004_0102;
 
   localparam logic [1:0] OKAY = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
