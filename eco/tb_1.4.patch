diff -ruN a/tb/four_state_tb.v b/tb/four_state_tb.v
--- a/tb/four_state_tb.v
+++ b/tb/four_state_tb.v
@@ -230,6 +230,30 @@
     end
   endtask
 
+  // POWER-UP OF THE UNIT RESET HANDSHAKE
+  // The handshake's requests, acknowledges and their synchronizers have no reset, and the
+  // handshake starts from any value. Each starts here at a value drawn from the seed, since
+  // an unknown would never resolve in a four-state simulation.
+  integer seed = 1;
+
+  initial begin
+    void'($value$plusargs("seed=%d", seed));
+    dut.u_link.u_core_control.core_request = $random(seed);
+    dut.u_link.u_core_control.link_ack = $random(seed);
+    dut.u_link.u_core_control.fifo_clear = $random(seed);
+    dut.u_link.u_core_control.u_core_ack_sync.first_stage = $random(seed);
+    dut.u_link.u_core_control.u_core_ack_sync.second_stage = $random(seed);
+    dut.u_link.u_core_control.u_link_request_sync.first_stage = $random(seed);
+    dut.u_link.u_core_control.u_link_request_sync.second_stage = $random(seed);
+    dut.u_link.u_link_control.link_request = $random(seed);
+    dut.u_link.u_link_control.core_ack = $random(seed);
+    dut.u_link.u_link_control.fifo_clear = $random(seed);
+    dut.u_link.u_link_control.u_link_ack_sync.first_stage = $random(seed);
+    dut.u_link.u_link_control.u_link_ack_sync.second_stage = $random(seed);
+    dut.u_link.u_link_control.u_core_request_sync.first_stage = $random(seed);
+    dut.u_link.u_link_control.u_core_request_sync.second_stage = $random(seed);
+  end
+
   // LINK PARTNER CREDIT
   initial begin
     wait (link_rst_n);
diff -ruN a/tb/ising_core_tb.sv b/tb/ising_core_tb.sv
--- a/tb/ising_core_tb.sv
+++ b/tb/ising_core_tb.sv
@@ -1597,6 +1597,38 @@
     expect_read(DIE_NUMBER, value, $sformatf("%s: die number written during the reset", what));
   endtask
 
+  // After a beat without credit the link side's overflow toggle stays high until the next
+  // link reset. A core reset alone, with the partner silent, must not raise the link fault.
+  task automatic test_reset_core_fault();
+    logic [31:0] status;
+    load_vectors("workload", 0);
+    partner_defaults();
+    partner.grant_mode = partner.GRANT_FULL;
+    power_on();
+    arm_toggle();
+    arm_mapped_traffic();
+    load_couplings();
+    load_map();
+    load_setup();
+    start_run(control_word());
+    partner.send_enable = 1;
+    beat_without_credit();
+    partner.send_enable = 0;
+    for (int cycles = 2; cycles <= 11; cycles++) begin
+      @(posedge core_clk);
+      #(SKEW);
+      core_rst_n = 1'b0;
+      repeat (cycles) @(posedge core_clk);
+      #(SKEW);
+      core_rst_n = 1'b1;
+      repeat (100) @(posedge core_clk);
+      read_ok(STATUS, status);
+      check(status == 32'h0,
+            $sformatf("STATUS %h 100 cycles after a core reset of %0d cycles with the link up, link fault raised",
+                      status, cycles));
+    end
+  endtask
+
   task automatic test_reset_core_ready();
     partner_defaults();
     power_on();
@@ -3065,16 +3097,24 @@
     ->test_end;
   end
 
+  initial forever begin
+    while (running_test != 19)
+      @(test_start);
+    test_reset_core_fault();
+    running_test = -1;
+    ->test_end;
+  end
+
   task automatic run_test(input string name);
-    string names [19];
+    string names [20];
     int found;
     names = '{"workload", "anneal", "capture", "boundary", "reset_core", "reset_axi", "reset_link", "axi",
               "credits_core_reset", "stopped_flip", "board_energy", "fields_ready", "tx_stall",
               "write_meets_correction", "message_buffer", "step_temperature", "link_reenable", "stop_phases",
-              "reset_core_ready"};
+              "reset_core_ready", "reset_core_fault"};
     test_name = name;
     found = -1;
-    for (int i = 0; i < 19; i++)
+    for (int i = 0; i < 20; i++)
       if (names[i] == name)
         found = i;
     if (found < 0)
diff -ruN a/tb/link_adapter_tb.sv b/tb/link_adapter_tb.sv
--- a/tb/link_adapter_tb.sv
+++ b/tb/link_adapter_tb.sv
@@ -6,6 +6,16 @@
   realtime pointer_delay = 0.1;   // Gray pointers
   realtime late_window = 0.0;     // a pointer bit that lands this close before an edge may be taken late
   int late_samples = 0;
+  bit random_wires = 1'b0;        // each wire its own delay, drawn again for every trial
+  realtime drawn [string];
+
+  function automatic realtime wire_delay(string path, int width);
+    if (!random_wires)
+      return width == 1 ? request_delay : pointer_delay;
+    if (!drawn.exists(path))
+      drawn[path] = real'($urandom_range(1000)) / 1000.0;
+    return drawn[path];
+  endfunction
 endpackage
 
 // Bench model of bit_synchronizer, compiled in its place. Its two stages are the RTL's, and
@@ -29,6 +39,7 @@
   realtime          landing_time [$];
   reg   [WIDTH-1:0] first_stage;
   reg   [WIDTH-1:0] second_stage;
+  string            path = $sformatf("%m");
 
   // WIRE
   initial begin
@@ -40,7 +51,7 @@
 
   always @(data_in) begin
     in_flight.push_back(data_in);
-    landing_time.push_back($realtime + (WIDTH == 1 ? link_wires::request_delay : link_wires::pointer_delay));
+    landing_time.push_back($realtime + link_wires::wire_delay(path, WIDTH));
   end
 
   initial forever begin
@@ -85,6 +96,7 @@
   localparam int DEPTH = 64;
   localparam int BEATS = 70;
   localparam int RESETS = 40;
+  localparam int OVERLAPS = 12800;   // each order of the two domains a quarter
   localparam logic [4:0] DIE = 5'd5;
   localparam logic [4:0] REMOTE_DIE = 5'd2;
   // Inputs change 100 ps after the clock edge, as in the main bench.
@@ -244,10 +256,17 @@
   end
 
   // CORRECTIONS
+  // With resets that overlap traffic a reset may drop messages, so a correction only has
+  // to be a message sent and not older than the last one drained.
+  bit messages_may_drop = 1'b0;
+
   always @(posedge core_clk) begin
     queue_pop <= 1'b0;
     if (core_reset_n && queue_valid && !queue_pop) begin
       queue_pop <= 1'b1;
+      if (messages_may_drop)
+        while (rx_expected.size() > 0 && {queue_value, queue_slot} != rx_expected[0])
+          void'(rx_expected.pop_front());
       if (rx_expected.size() > 0 && {queue_value, queue_slot} == rx_expected[0]) begin
         void'(rx_expected.pop_front());
       end else begin
@@ -376,6 +395,69 @@
              skew, core_resets, link_resets, stale_beats, stale_corrections);
   endtask
 
+  // OVERLAPPING RESETS
+  // The partner sends a beat on every credit. A reset of one domain, about 2 ns long at
+  // any phase, is followed 0 to 24 ns after its release by a second one, about 1 ns long,
+  // of the other domain or of the same. Every wire has its own delay within the bound.
+  // Once the traffic stops and drains, the partner must hold all 64 credits again.
+  int short_trials = 0;
+
+  task automatic pulse_reset(input bit link, input realtime width);
+    if (link)
+      link_reset_n = 1'b0;
+    else
+      core_reset_n = 1'b0;
+    #(width);
+    if (link)
+      link_reset_n = 1'b1;
+    else
+      core_reset_n = 1'b1;
+  endtask
+
+  task automatic overlap_trial(input int trial, input bit link_first, input bit link_second);
+    realtime gap;
+    int      waited;
+    link_wires::drawn.delete();
+    reset_name = $sformatf("overlap %0d, %0s reset first, %0s reset second", trial, link_first ? "link" : "core",
+                           link_second ? "link" : "core");
+    rx_to_send = 1000;
+    #(real'($urandom_range(40000)) / 1000.0);
+    pulse_reset(link_first, 1.5 + real'($urandom_range(1000)) / 1000.0);
+    gap = real'($urandom_range(24000)) / 1000.0;
+    #(gap);
+    pulse_reset(link_second, 0.5 + real'($urandom_range(1000)) / 1000.0);
+    repeat (100) core_edge();
+    rx_to_send = 0;
+    waited = 0;
+    while (!(rx_credits == DEPTH && rx_expected.size() == 0 && tx_room) && waited < 4000) begin
+      core_edge();
+      waited++;
+    end
+    if (rx_credits != DEPTH || !tx_room) begin
+      short_trials++;
+      fail($sformatf("partner holds %0d credits after %0s, second reset %0.3f ns after the first", rx_credits,
+                     reset_name, gap));
+      foreach (link_wires::drawn[path])
+        $display("  %0s %0.3f ns", path, link_wires::drawn[path]);
+      // start the next trial from a clean link
+      link_reset_n = 1'b0;
+      repeat (4) @(posedge link_clk);
+      link_reset_n = 1'b1;
+      repeat (100) core_edge();
+      wait_ready();
+    end
+    rx_expected.delete();
+  endtask
+
+  task automatic overlap_rounds(input int trials);
+    messages_may_drop = 1'b1;
+    link_wires::random_wires = 1'b1;
+    for (int trial = 0; trial < trials; trial++)
+      overlap_trial(trial, trial % 4 == 0 || trial % 4 == 3, trial % 4 == 1 || trial % 4 == 3);
+    $display("overlap: %0d trials, %0d left the partner short of credits, %0d stale corrections",
+             trials, short_trials, stale_corrections);
+  endtask
+
   // SEQUENCE
   initial begin
     string skew;
@@ -391,6 +473,7 @@
         link_wires::pointer_delay = 0.9;
         link_wires::late_window = 0.4;
       end
+      "overlap": ;
       default:
         $fatal(1, "unknown skew %0s", skew);
     endcase
@@ -402,14 +485,18 @@
     link_reset_n = 1'b1;
     load_map();
     wait_ready();
-    reset_rounds(skew);
+    if (skew == "overlap")
+      overlap_rounds(OVERLAPS);
+    else
+      reset_rounds(skew);
 
     if (skew == "pointer_late")
       $display("%0d bits taken an edge late", link_wires::late_samples);
     if (stale_beats > 0)
       fail($sformatf("%0d stale TX beats after %0d core resets", stale_beats, core_resets));
     if (stale_corrections > 0)
-      fail($sformatf("%0d stale corrections after %0d link resets", stale_corrections, link_resets));
+      fail($sformatf("%0d stale corrections after %0d link resets and %0d overlaps", stale_corrections, link_resets,
+                     skew == "overlap" ? OVERLAPS : 0));
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -419,7 +506,7 @@
 
   // WATCHDOG
   initial begin
-    #1ms;
+    #20ms;
     $display("BENCH FAIL: watchdog");
     $finish;
   end
