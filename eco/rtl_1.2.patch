--- a/rtl/axi_slave.v
+++ b/rtl/axi_slave.v
@@ -3,7 +3,7 @@
   parameter SPINS_PER_TILE = 64,
   parameter TILE_COUNT     = 4,
   parameter RELEASE_MAJOR  = 8'd1,
-  parameter RELEASE_MINOR  = 8'd1
+  parameter RELEASE_MINOR  = 8'd2
 ) (
   input  wire        clock,
   input  wire        reset_n,
