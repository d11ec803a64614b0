--- a/tb/ising_core_tb.sv
+++ b/tb/ising_core_tb.sv
@@ -26,6 +26,7 @@
   localparam logic [17:0] FLIP_COUNT = 18'h30224;
   localparam logic [17:0] CORRECTION_COUNT = 18'h30228;
   localparam logic [17:0] STEP_INDEX = 18'h3022C;
+  localparam logic [17:0] CORE_ID = 18'h30230;
 
   localparam int FIELD = 0;
   localparam int SPINS = 64;
@@ -39,6 +40,9 @@
   localparam logic [31:0] DONE_IRQ = 32'h10;
   localparam logic [31:0] FAULT_IRQ = 32'h20;
 
+  // 256 spins, 4 tiles, release 1.1
+  localparam logic [31:0] CORE_ID_VALUE = 32'h1004_0101;
+
   localparam logic [1:0] OKAY = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
   localparam logic [1:0] DECERR = 2'd3;
@@ -922,6 +926,34 @@
       end
   endtask
 
+  // CORE_ID read, and read again around a refused write
+  task automatic check_core_id(input string what, input bit with_write);
+    expect_read(CORE_ID, CORE_ID_VALUE, {what, ": CORE_ID"});
+    if (with_write) begin
+      expect_write(CORE_ID, ~CORE_ID_VALUE, SLVERR, {what, ": write to CORE_ID"});
+      expect_read(CORE_ID, CORE_ID_VALUE, {what, ": CORE_ID after a write to it"});
+    end
+  endtask
+
+  // A CORE_ID read cut by a core reset answers SLVERR with data 0. With at_core set, the
+  // reset comes one cycle after the read is taken, so the read is with the core by then.
+  task automatic cut_core_id_read(input bit at_core, input string what);
+    logic [31:0] data;
+    logic [1:0] response;
+    fork
+      read_word(CORE_ID, data, response);
+      begin
+        @(posedge axi_clk iff (s_axi_arvalid && s_axi_arready));
+        if (at_core)
+          @(posedge axi_clk);
+        #0.3;
+        core_rst_n = 1'b0;
+      end
+    join
+    check(response == SLVERR && data == 32'h0,
+          $sformatf("%s: CORE_ID read cut by the core reset answered %0d with %h", what, response, data));
+  endtask
+
   // every refused window while running
   task automatic refused_writes(input string what, input bit read_back);
     logic [31:0] earlier;
@@ -1004,12 +1036,14 @@
     expect_write(tile_register(1, FIELD + 5), 32'h0000_0123, SLVERR, "field write during the sweep");
     read_ok(STATUS, status);
     check(status[0] && status[1], $sformatf("STATUS %h just after start, expected running and sweeping", status));
+    check_core_id("during the sweep", 0);
     wait_status(1, 0, 5000, "sweep");
     expect_read(TRIAL_COUNT, 0, "trials with core_run low");
     for (int i = 0; i < 256; i++)
       model_fields[i] = int'(expect_word[i]);
     check_fields("fields after the sweep");
     refused_writes("running after the sweep", 1);
+    check_core_id("running after the sweep", 1);
     expect_write(SCHEDULE + 18'd4, setup_word[291], OKAY, "schedule write while running");
     expect_write(RUN_CONTROL + 18'd4, 32'h0, OKAY, "STATUS write while running");
 
@@ -1020,6 +1054,7 @@
     expect_read(coupling_address(3, 401, 5), coupling_word[3 * 4096 + 401 * 8 + 5], "coupling read while running");
     expect_read(coupling_address(0, 17, 0), coupling_word[17 * 8], "coupling read while running");
     expect_read(coupling_address(1, 300, 1), coupling_word[4096 + 300 * 8 + 1], "remote coupling read while running");
+    check_core_id("annealing", 1);
     #900;
     pause_check("second pause", 0);
     set_core_run(0);
@@ -1349,6 +1384,30 @@
     #0.2;
     core_rst_n = 1'b1;
     expect_read(DIE_NUMBER, 32'h0, "first read after a write cut at the core");
+
+    // Reset the core domain in mid-traffic while a CORE_ID read is with the core.
+    load_setup();
+    arm_sequence();
+    partner.send_enable = 1;
+    start_run(control_word());
+    set_core_run(1);
+    wait_trials(40, 20000);
+    check(partner.credits < partner.DEPTH, "receive FIFO empty before the core reset");
+    cut_core_id_read(1, "in mid-traffic");
+    set_core_run(0);
+    repeat (30) @(posedge core_clk);
+    #0.2;
+    core_rst_n = 1'b1;
+    check_core_id("first read after a CORE_ID read cut at the core", 1);
+    partner.send_enable = 0;
+    wait_partner_credits(3000, "core reset with a CORE_ID read at the core");
+
+    // Reset the core domain just after a CORE_ID read is accepted.
+    cut_core_id_read(0, "just accepted");
+    repeat (30) @(posedge core_clk);
+    #0.2;
+    core_rst_n = 1'b1;
+    check_core_id("first read after a CORE_ID read cut in the slave", 0);
   endtask
 
   task automatic test_reset_axi();
@@ -1399,6 +1458,24 @@
     #0.7;
     axi_rst_n = 1'b1;
     expect_read(DIE_NUMBER, 32'(die_number()), "first read after the AXI reset");
+
+    // Reset the AXI domain while a CORE_ID read is with the core.
+    @(posedge axi_clk);
+    #(SKEW);
+    s_axi_araddr = CORE_ID;
+    s_axi_arvalid = 1'b1;
+    read_pending = 1;
+    @(posedge axi_clk iff s_axi_arready);
+    #(SKEW);
+    s_axi_arvalid = 1'b0;
+    @(posedge axi_clk);
+    #0.2;
+    axi_rst_n = 1'b0;
+    read_pending = 0;
+    repeat (12) @(posedge axi_clk);
+    #0.7;
+    axi_rst_n = 1'b1;
+    check_core_id("first read after an AXI reset", 1);
     read_ok(TRIAL_COUNT, data);
     check(data > trials, "trials stopped across the AXI reset");
     partner.grant_mode = partner.GRANT_FULL;
@@ -1470,6 +1547,7 @@
     load_vectors("axi", 0);
     partner_defaults();
     power_on();
+    check_core_id("after power-on", 1);
 
     // halves of one macro word in both orders
     for (int order = 0; order < 2; order++)
@@ -1527,9 +1605,10 @@
 
     // addresses in no window
     begin
-      logic [17:0] hole [9];
-      hole = '{18'h11000, 18'h1FFFC, 18'h24000, 18'h30040, 18'h300FC, 18'h30140, 18'h301FC, 18'h30230, 18'h3FFFC};
-      for (int i = 0; i < 9; i++) begin
+      logic [17:0] hole [11];
+      hole = '{18'h11000, 18'h1FFFC, 18'h24000, 18'h30040, 18'h300FC, 18'h30140, 18'h301FC, 18'h30234, 18'h30238,
+               18'h3023C, 18'h3FFFC};
+      for (int i = 0; i < 11; i++) begin
         read_word(hole[i], data, response);
         check(response == DECERR && data == 0, $sformatf("read of %h answered %0d with %h", hole[i], response, data));
         expect_write(hole[i], 32'hFFFF_FFFF, DECERR, "write in no window");
@@ -1560,6 +1639,7 @@
         expect_write(read_only[i], ~earlier[0], SLVERR, "write to a read-only register");
         expect_read(read_only[i], earlier[0], "read-only register after a write");
       end
+      check_core_id("read-only", 1);
     end
 
     // register contents
@@ -1632,9 +1712,9 @@
       expected = '{32'h0BEE_F000, 32'h7777_1111, 32'h1F, 32'h8765_4321, 32'h0BEE_F000, 32'h0BAD_F00D, 32'h7777_1111,
                    32'h1F};
       read_back_to_back(8, address, expected, "reads back to back");
-      address = '{RUNNING_ENERGY, INITIAL_ENERGY, TOP_SEED, 18'h30230, DIE_NUMBER, FLIP_COUNT, TOP_SEED, 18'h0};
+      address = '{RUNNING_ENERGY, INITIAL_ENERGY, TOP_SEED, CORE_ID, DIE_NUMBER, FLIP_COUNT, TOP_SEED, 18'h0};
       expected = '{32'h0, 32'h0000_0033, 32'h0000_4444, 32'h0, 32'h0000_0007, 32'h0, 32'h0000_5555, 32'h0};
-      responses = '{SLVERR, OKAY, OKAY, DECERR, OKAY, SLVERR, OKAY, OKAY};
+      responses = '{SLVERR, OKAY, OKAY, SLVERR, OKAY, SLVERR, OKAY, OKAY};
       address[7] = coupling_address(2, 5, 2);
       expected[7] = 32'h1357_9BDF ^ 32'd6;
       write_back_to_back(8, address, expected, responses, 12, "writes back to back");
