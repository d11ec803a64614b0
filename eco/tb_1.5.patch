diff -ruN a/tb/four_state_tb.v b/tb/four_state_tb.v
--- a/tb/four_state_tb.v
+++ b/tb/four_state_tb.v
@@ -231,14 +231,21 @@
   endtask
 
   // POWER-UP OF THE UNIT RESET HANDSHAKE
-  // The handshake's requests, acknowledges and their synchronizers have no reset, and the
-  // handshake starts from any value. Each starts here at a value drawn from the seed, since
-  // an unknown would never resolve in a four-state simulation.
+  // The handshake's requests, acknowledges, pending marks, the FIFO pointers and their
+  // synchronizers have no reset value, and the handshake starts from any value. Each is set
+  // here to a value drawn from the seed, since an unknown would never resolve in a four-state
+  // simulation. A pending mark takes the acknowledge's copy during a reset, and an unknown
+  // pointer would leave that copy unknown. The draw waits for two edges of each clock, since
+  // before the synchronous resets take hold the first edges write unknowns into the pointers.
   integer seed = 1;
 
   initial begin
     void'($value$plusargs("seed=%d", seed));
+    repeat (2) @(posedge core_clk);
+    repeat (2) @(posedge link_clk);
+    #0.1;
     dut.u_link.u_core_control.core_request = $random(seed);
+    dut.u_link.u_core_control.request_pending = $random(seed);
     dut.u_link.u_core_control.link_ack = $random(seed);
     dut.u_link.u_core_control.fifo_clear = $random(seed);
     dut.u_link.u_core_control.u_core_ack_sync.first_stage = $random(seed);
@@ -246,12 +253,33 @@
     dut.u_link.u_core_control.u_link_request_sync.first_stage = $random(seed);
     dut.u_link.u_core_control.u_link_request_sync.second_stage = $random(seed);
     dut.u_link.u_link_control.link_request = $random(seed);
+    dut.u_link.u_link_control.request_pending = $random(seed);
     dut.u_link.u_link_control.core_ack = $random(seed);
     dut.u_link.u_link_control.fifo_clear = $random(seed);
     dut.u_link.u_link_control.u_link_ack_sync.first_stage = $random(seed);
     dut.u_link.u_link_control.u_link_ack_sync.second_stage = $random(seed);
     dut.u_link.u_link_control.u_core_request_sync.first_stage = $random(seed);
     dut.u_link.u_link_control.u_core_request_sync.second_stage = $random(seed);
+    dut.u_link.u_receiver.write_pointer = $random(seed);
+    dut.u_link.u_receiver.write_pointer_gray = $random(seed);
+    dut.u_link.u_receiver.read_pointer_binary = $random(seed);
+    dut.u_link.u_receiver.u_read_pointer_sync.first_stage = $random(seed);
+    dut.u_link.u_receiver.u_read_pointer_sync.second_stage = $random(seed);
+    dut.u_link.u_transmitter.read_pointer = $random(seed);
+    dut.u_link.u_transmitter.read_pointer_gray = $random(seed);
+    dut.u_link.u_transmitter.write_pointer_binary = $random(seed);
+    dut.u_link.u_transmitter.u_write_pointer_sync.first_stage = $random(seed);
+    dut.u_link.u_transmitter.u_write_pointer_sync.second_stage = $random(seed);
+    dut.u_link.u_lookup.read_pointer = $random(seed);
+    dut.u_link.u_lookup.read_pointer_gray = $random(seed);
+    dut.u_link.u_lookup.write_pointer_binary = $random(seed);
+    dut.u_link.u_lookup.u_write_pointer_sync.first_stage = $random(seed);
+    dut.u_link.u_lookup.u_write_pointer_sync.second_stage = $random(seed);
+    dut.u_link.u_packer.write_pointer = $random(seed);
+    dut.u_link.u_packer.write_pointer_gray = $random(seed);
+    dut.u_link.u_packer.read_pointer_binary = $random(seed);
+    dut.u_link.u_packer.u_read_pointer_sync.first_stage = $random(seed);
+    dut.u_link.u_packer.u_read_pointer_sync.second_stage = $random(seed);
   end
 
   // LINK PARTNER CREDIT
diff -ruN a/tb/ising_core_tb.sv b/tb/ising_core_tb.sv
--- a/tb/ising_core_tb.sv
+++ b/tb/ising_core_tb.sv
@@ -1629,6 +1629,77 @@
     end
   endtask
 
+  // A beat without credit leaves the link side's overflow toggle at 1 before every pair. The link
+  // reset then falls over the core reset's release or just after it, while the synchronized core
+  // reset still holds the core domain, so it finds the core side stopped and clears the toggle
+  // without raising the link fault. The link reset's end is spread over its range in steps of
+  // half a nanosecond, since only a few ends let the core side answer within the link reset.
+  // The rest is drawn from +seed.
+  task automatic test_reset_link_in_core_fault();
+    logic [31:0] status;
+    int seed;
+    int step;
+    bit after_release;
+    real core_low;
+    real lead;
+    real lag;
+    real link_low;
+    string pair_name;
+    seed = 1;
+    void'($value$plusargs("seed=%d", seed));
+    void'($urandom(seed));
+    load_vectors("workload", 0);
+    partner_defaults();
+    partner.grant_mode = partner.GRANT_FULL;
+    power_on();
+    arm_toggle();
+    arm_mapped_traffic();
+    load_couplings();
+    load_map();
+    for (int pair = 0; pair < 32; pair++) begin
+      after_release = pair % 2 == 1;
+      step = pair / 2;
+      load_setup();
+      start_run(control_word());
+      partner.send_enable = 1;
+      beat_without_credit();
+      partner.send_enable = 0;
+      core_low = 6.0 + real'($urandom_range(6000)) / 1000.0;
+      @(posedge core_clk);
+      #(real'($urandom_range(100, 900)) / 1000.0);
+      core_rst_n = 1'b0;
+      if (!after_release) begin
+        lead = 0.1 + real'($urandom_range(900)) / 1000.0;
+        lag = 2.0 + 0.5 * step + real'($urandom_range(499)) / 1000.0;
+        pair_name = $sformatf("link reset over the core reset's release, from %0.3f ns before to %0.3f ns after",
+                              lead, lag);
+        #(core_low - lead);
+        link_rst_n = 1'b0;
+        #(lead);
+        core_rst_n = 1'b1;
+        #(lag);
+        link_rst_n = 1'b1;
+      end else begin
+        lag = 0.05 + real'($urandom_range(900)) / 1000.0;
+        link_low = 0.6 + 0.5 * step + real'($urandom_range(499)) / 1000.0;
+        pair_name = $sformatf("link reset just after the core reset's release, from %0.3f ns for %0.3f ns",
+                              lag, link_low);
+        #(core_low);
+        core_rst_n = 1'b1;
+        #(lag);
+        link_rst_n = 1'b0;
+        #(link_low);
+        link_rst_n = 1'b1;
+      end
+      repeat (150) @(posedge core_clk);
+      read_ok(STATUS, status);
+      check(status == 32'h0, $sformatf("STATUS %h 150 cycles after pair %0d, %0s, core reset %0.3f ns, link fault raised",
+                                       status, pair, pair_name, core_low));
+      wait_partner_credits(3000, $sformatf("pair %0d", pair));
+      write_ok(STATUS, 32'h8);
+    end
+  endtask
+
   task automatic test_reset_core_ready();
     partner_defaults();
     power_on();
@@ -3105,16 +3176,24 @@
     ->test_end;
   end
 
+  initial forever begin
+    while (running_test != 20)
+      @(test_start);
+    test_reset_link_in_core_fault();
+    running_test = -1;
+    ->test_end;
+  end
+
   task automatic run_test(input string name);
-    string names [20];
+    string names [21];
     int found;
     names = '{"workload", "anneal", "capture", "boundary", "reset_core", "reset_axi", "reset_link", "axi",
               "credits_core_reset", "stopped_flip", "board_energy", "fields_ready", "tx_stall",
               "write_meets_correction", "message_buffer", "step_temperature", "link_reenable", "stop_phases",
-              "reset_core_ready", "reset_core_fault"};
+              "reset_core_ready", "reset_core_fault", "reset_link_in_core_fault"};
     test_name = name;
     found = -1;
-    for (int i = 0; i < 20; i++)
+    for (int i = 0; i < 21; i++)
       if (names[i] == name)
         found = i;
     if (found < 0)
diff -ruN a/tb/link_adapter_tb.sv b/tb/link_adapter_tb.sv
--- a/tb/link_adapter_tb.sv
+++ b/tb/link_adapter_tb.sv
@@ -8,8 +8,11 @@
   int late_samples = 0;
   bit random_wires = 1'b0;        // each wire its own delay, drawn again for every trial
   realtime drawn [string];
+  realtime toggle_delay = 0.0;    // overflow toggle alone, when set
 
   function automatic realtime wire_delay(string path, int width);
+    if (toggle_delay > 0.0 && path.len() > 15 && path.substr(path.len() - 15, path.len() - 1) == "u_overflow_sync")
+      return toggle_delay;
     if (!random_wires)
       return width == 1 ? request_delay : pointer_delay;
     if (!drawn.exists(path))
@@ -183,6 +186,7 @@
   int    stale_beats = 0;
   int    stale_corrections = 0;
   int    core_resets = 0;
+  int    faults = 0;
   int    link_resets = 0;
   string reset_name = "power-on";
 
@@ -198,6 +202,7 @@
   // here finds both FIFOs empty. Anything else is an old beat read again.
   int          rx_credits = 0;        // granted by the die, not yet used
   int          rx_to_send = 0;
+  bit          send_unpaid = 1'b0;
   int          rx_index = 0;
   logic [8:0]  rx_expected [$];       // {value, slot} of corrections still due
   int          tx_credits = 0;        // granted to the die, not yet used
@@ -222,7 +227,11 @@
           fail($sformatf("die granted %0d credits after %0s", rx_credits, reset_name));
       end
 
-      if (rx_to_send > 0 && rx_credits > 0) begin
+      if (send_unpaid) begin
+        send_unpaid = 1'b0;
+        link_rx_valid <= 1'b1;
+        link_rx_data <= {16'h0, 1'b1, 1'b0, 1'b0, REMOTE_DIE, 8'd0};
+      end else if (rx_to_send > 0 && rx_credits > 0) begin
         rx_credits--;
         rx_to_send--;
         link_rx_valid <= 1'b1;
@@ -259,10 +268,11 @@
   // With resets that overlap traffic a reset may drop messages, so a correction only has
   // to be a message sent and not older than the last one drained.
   bit messages_may_drop = 1'b0;
+  bit hold_queue = 1'b0;
 
   always @(posedge core_clk) begin
     queue_pop <= 1'b0;
-    if (core_reset_n && queue_valid && !queue_pop) begin
+    if (core_reset_n && queue_valid && !queue_pop && !hold_queue) begin
       queue_pop <= 1'b1;
       if (messages_may_drop)
         while (rx_expected.size() > 0 && {queue_value, queue_slot} != rx_expected[0])
@@ -458,6 +468,74 @@
              trials, short_trials, stale_corrections);
   endtask
 
+  // LATE TOGGLE
+  // The overflow toggle's wire is far slower than the bound, and every other wire within it.
+  // The partner fills the receive FIFO while the correction queue is held, and sends one beat
+  // without credit, which must raise one fault. A link reset then falls over the end of a core
+  // reset or just after it and clears the toggle. The core side must not run before its copy
+  // shows the clear, or it takes the clear for a second beat without credit.
+  always @(posedge core_clk)
+    if (link_fault_event)
+      faults++;
+
+  task automatic toggle_round(input int round);
+    int earlier;
+    int steady;
+    realtime lead;
+    realtime width;
+    reset_name = $sformatf("late toggle round %0d", round);
+    hold_queue = 1'b1;
+    rx_to_send = 1000;
+    steady = 0;
+    while (steady < 200) begin
+      core_edge();
+      steady = rx_credits == 0 ? steady + 1 : 0;
+    end
+    rx_to_send = 0;
+    earlier = faults;
+    @(posedge link_clk);
+    send_unpaid = 1'b1;
+    repeat (100) core_edge();
+    if (faults != earlier + 1)
+      fail($sformatf("%0d faults after a beat without credit in %0s", faults - earlier, reset_name));
+    earlier = faults;
+    lead = 0.1 + 0.1 * (round % 9);
+    width = 0.6 + 0.5 * (round % 17);
+    core_edge();
+    core_reset_n = 1'b0;
+    repeat (6) core_edge();
+    if (round % 2 == 0) begin
+      #(1.0 - lead);
+      link_reset_n = 1'b0;
+      #(lead);
+      core_reset_n = 1'b1;
+      #(2.0 + width);
+      link_reset_n = 1'b1;
+    end else begin
+      #(1.0);
+      core_reset_n = 1'b1;
+      #(lead);
+      link_reset_n = 1'b0;
+      #(width);
+      link_reset_n = 1'b1;
+    end
+    repeat (200) core_edge();
+    if (faults != earlier)
+      fail($sformatf("%0d faults after the resets of %0s, link reset %0s the core reset's release", faults - earlier,
+                     reset_name, round % 2 == 0 ? "over" : "just after"));
+    hold_queue = 1'b0;
+    rx_expected.delete();
+    wait_ready();
+  endtask
+
+  task automatic toggle_rounds(input int rounds);
+    messages_may_drop = 1'b1;
+    link_wires::toggle_delay = 40.0;
+    for (int round = 0; round < rounds; round++)
+      toggle_round(round);
+    $display("toggle_late: %0d rounds, %0d faults", rounds, faults);
+  endtask
+
   // SEQUENCE
   initial begin
     string skew;
@@ -474,6 +552,7 @@
         link_wires::late_window = 0.4;
       end
       "overlap": ;
+      "toggle_late": ;
       default:
         $fatal(1, "unknown skew %0s", skew);
     endcase
@@ -487,6 +566,8 @@
     wait_ready();
     if (skew == "overlap")
       overlap_rounds(OVERLAPS);
+    else if (skew == "toggle_late")
+      toggle_rounds(34);
     else
       reset_rounds(skew);
 
