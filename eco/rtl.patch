--- a/rtl/axi_slave.v
+++ b/rtl/axi_slave.v
@@ -1,5 +1,10 @@
 // AXI4-Lite slave on axi_clk that hands one access at a time to the core clock.
-module axi_slave (
+module axi_slave #(
+  parameter SPINS_PER_TILE = 64,
+  parameter TILE_COUNT     = 4,
+  parameter RELEASE_MAJOR  = 8'd1,
+  parameter RELEASE_MINOR  = 8'd1
+) (
   input  wire        clock,
   input  wire        reset_n,
 
@@ -35,8 +40,15 @@
   input  wire [31:0] response_data
 );
 
+  localparam [1:0] RESPONSE_OKAY   = 2'b00;
   localparam [1:0] RESPONSE_SLVERR = 2'b10;
 
+  // CORE_ID at 0x30230, answered here in place of the core's DECERR
+  localparam [15:0] CORE_ID_ADDRESS = 16'hC08C;
+  localparam [11:0] SPIN_COUNT      = SPINS_PER_TILE * TILE_COUNT;
+  localparam [3:0]  TILES           = TILE_COUNT;
+  localparam [15:0] RELEASE         = {RELEASE_MAJOR[7:0], RELEASE_MINOR[7:0]};
+
   reg        aw_held;
   reg [15:0] aw_address;
   reg        w_held;
@@ -77,6 +89,23 @@
   wire cut_outstanding = outstanding & ~core_up;
   wire answer = outstanding & response_valid;
 
+  // IDENTIFICATION
+  // Each release bit is a tie cell of its own, so that a metal-only change
+  // can set the release.
+  wire [15:0] release_value;
+  genvar bit_index;
+  generate
+    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : release_bits
+      release_bit #(.VALUE(RELEASE[bit_index])) u_bit (.value(release_value[bit_index]));
+    end
+  endgenerate
+
+  wire [31:0] core_id = {SPIN_COUNT, TILES, release_value};
+  wire core_id_access = request_address == CORE_ID_ADDRESS;
+  wire [31:0] answer_data = core_id_access ? core_id : response_data;
+  wire [1:0] read_code = core_id_access ? RESPONSE_OKAY : response_code;
+  wire [1:0] write_code = core_id_access ? RESPONSE_SLVERR : response_code;
+
   wire aw_held_next = (aw_held | aw_take) & ~launch_write & ~cut_write;
   wire w_held_next = (w_held | w_take) & ~launch_write & ~cut_write;
   wire ar_held_next = (ar_held | ar_take) & ~launch_read & ~cut_read;
@@ -161,7 +190,7 @@
     end else begin
       if ((answer | cut_outstanding) & outstanding_write) begin
         bvalid <= 1'b1;
-        bresp  <= answer ? response_code : RESPONSE_SLVERR;
+        bresp  <= answer ? write_code : RESPONSE_SLVERR;
       end else if (cut_write) begin
         bvalid <= 1'b1;
         bresp  <= RESPONSE_SLVERR;
@@ -170,8 +199,8 @@
       end
       if ((answer | cut_outstanding) & ~outstanding_write) begin
         rvalid <= 1'b1;
-        rresp  <= answer ? response_code : RESPONSE_SLVERR;
-        rdata  <= answer ? response_data : 32'd0;
+        rresp  <= answer ? read_code : RESPONSE_SLVERR;
+        rdata  <= answer ? answer_data : 32'd0;
       end else if (cut_read) begin
         rvalid <= 1'b1;
         rresp  <= RESPONSE_SLVERR;
--- a/rtl/ising_core.v
+++ b/rtl/ising_core.v
@@ -79,7 +79,13 @@
   wire [1:0]  response_code;
   wire [31:0] response_data;
 
-  axi_slave u_axi (
+  // The tile size that CORE_ID reports, which must equal the hardened tile's
+  localparam SPINS_PER_TILE = 64;
+
+  axi_slave #(
+    .SPINS_PER_TILE (SPINS_PER_TILE),
+    .TILE_COUNT     (4)
+  ) u_axi (
     .clock               (axi_clk),
     .reset_n             (axi_reset_n),
     .s_axi_awvalid       (s_axi_awvalid),
--- a/rtl/release_bit.v
+++ b/rtl/release_bit.v
@@ -0,0 +1,16 @@
+// One release bit as a tie cell of its own, for a later metal-only change.
+module release_bit #(
+  parameter VALUE = 1'b0
+) (
+  output wire value
+);
+
+  generate
+    if (VALUE) begin : high
+      TIEHIx1_ASAP7_75t_R u_tie (.H(value));
+    end else begin : low
+      TIELOx1_ASAP7_75t_R u_tie (.L(value));
+    end
+  endgenerate
+
+endmodule
