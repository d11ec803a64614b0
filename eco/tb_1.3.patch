diff --git a/tb/bound_checks.sv b/tb/bound_checks.sv
index e919fd3..2bccf24 100644
--- a/tb/bound_checks.sv
+++ b/tb/bound_checks.sv
@@ -86,3 +86,66 @@ bind spin_state boundary_drain_check u_drain_check (
   .drain_value    (drain_value),
   .boundary_bits  (boundary_bits)
 );
+
+// While a side runs, its copy of the other side's pointer counts only forward, by at most
+// what the other side can move in one cycle of this clock with one bit a cycle late. A copy
+// that jumps, as to a pointer cleared by a reset, makes old words look new.
+module pointer_copy_check (
+  input wire       clock,
+  input wire       reset_n,
+  input wire       fifo_run,
+  input wire [6:0] copy,
+  input wire [6:0] held      // beats in the FIFO as this side counts them
+);
+
+  bit reset_seen = 0;
+  bit run_before = 0;
+  logic [6:0] copy_before;
+
+  always @(posedge clock) begin
+    if (!reset_n) begin
+      reset_seen <= 1;
+      run_before <= 0;
+    end else if (reset_seen) begin
+      if (run_before && fifo_run && 7'(copy - copy_before) > 7'd3)
+        $error("BENCH FAIL pointer copy: %m moves from %0d to %0d while running", copy_before, copy);
+      if (fifo_run && held > 7'd64)
+        $error("BENCH FAIL pointer copy: %m counts %0d beats held", held);
+      run_before <= fifo_run;
+    end
+    copy_before <= copy;
+  end
+
+endmodule
+
+bind tx_packer pointer_copy_check u_read_pointer_check (
+  .clock    (clock),
+  .reset_n  (reset_n),
+  .fifo_run (fifo_run),
+  .copy     (read_pointer_binary),
+  .held     (write_pointer - read_pointer_binary)
+);
+
+bind link_transmitter pointer_copy_check u_write_pointer_check (
+  .clock    (clock),
+  .reset_n  (reset_n),
+  .fifo_run (fifo_run),
+  .copy     (write_pointer_binary),
+  .held     (write_pointer_binary - read_pointer)
+);
+
+bind link_receiver pointer_copy_check u_read_pointer_check (
+  .clock    (clock),
+  .reset_n  (reset_n),
+  .fifo_run (fifo_run),
+  .copy     (read_pointer_binary),
+  .held     (write_pointer - read_pointer_binary)
+);
+
+bind rx_lookup pointer_copy_check u_write_pointer_check (
+  .clock    (clock),
+  .reset_n  (reset_n),
+  .fifo_run (fifo_run),
+  .copy     (write_pointer_binary),
+  .held     (write_pointer_binary - read_pointer)
+);
diff --git a/tb/ising_core_tb.sv b/tb/ising_core_tb.sv
index a89a3e9..d5dfa86 100644
--- a/tb/ising_core_tb.sv
+++ b/tb/ising_core_tb.sv
@@ -41,7 +41,7 @@ module ising_core_tb;
   localparam logic [31:0] FAULT_IRQ = 32'h20;
 
   // 256 spins, 4 tiles, release 1.2
-  localparam logic [31:0] CORE_ID_VALUE = 32'h1004_0102;
+  localparam logic [31:0] CORE_ID_VALUE = 32'h1004_0103;
 
   localparam logic [1:0] OKAY = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
@@ -307,7 +307,7 @@ module ising_core_tb;
   always @(posedge axi_clk) begin
     core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;
     axi_reset_edges <= axi_rst_n ? 0 : axi_reset_edges + 1;
-    if (((!core_rst_n && core_reset_edges > 2) || (!axi_rst_n && axi_reset_edges > 2)) &&
+    if (((!core_rst_n && core_reset_edges > 0) || (!axi_rst_n && axi_reset_edges > 0)) &&
         (s_axi_awready || s_axi_wready || s_axi_arready))
       fail("AXI ready high while a domain is in reset");
   end
@@ -1539,6 +1539,71 @@ module ising_core_tb;
     check(core_irq == 1'b0, "core_irq stays high after done and link fault were cleared");
   endtask
 
+  // The core reset falls after the core edge in the second half of an AXI cycle, with the slave
+  // idle, and a write is offered from the next axi_clk edge. Every ready must be low from the
+  // edge after that one until two core cycles after the pin releases, and the write then takes
+  // effect.
+  task automatic ready_through_core_reset(input real fall, input real width, input int held_edges,
+                                          input logic [31:0] value, input string what);
+    logic [1:0] response;
+    bit answered;
+    bit address_taken;
+    bit data_taken;
+    int edges;
+    @(posedge axi_clk);
+    check(s_axi_awready && s_axi_wready && s_axi_arready, $sformatf("%s: slave not ready before the reset", what));
+    #(fall * core_period);
+    core_rst_n = 1'b0;
+    if (held_edges == 0) begin
+      #(width * core_period);
+      core_rst_n = 1'b1;
+    end
+    @(posedge axi_clk);
+    #(SKEW);
+    s_axi_awaddr = DIE_NUMBER;
+    s_axi_awvalid = 1'b1;
+    s_axi_wdata = value;
+    s_axi_wstrb = 4'hF;
+    s_axi_wvalid = 1'b1;
+    write_pending = 1;
+    answered = 0;
+    edges = 1;
+    while (!(answered && core_rst_n)) begin
+      @(posedge axi_clk);
+      edges++;
+      if (edges == 2 || edges <= held_edges + 1)
+        check(!(s_axi_awready || s_axi_wready || s_axi_arready),
+              $sformatf("%s: AWREADY %b, WREADY %b, ARREADY %b at axi_clk edge %0d after core_rst_n fell", what,
+                        s_axi_awready, s_axi_wready, s_axi_arready, edges));
+      if (s_axi_bvalid && s_axi_bready && !answered) begin
+        answered = 1;
+        response = s_axi_bresp;
+      end
+      address_taken = s_axi_awvalid && s_axi_awready;
+      data_taken = s_axi_wvalid && s_axi_wready;
+      #(SKEW);
+      if (address_taken)
+        s_axi_awvalid = 1'b0;
+      if (data_taken)
+        s_axi_wvalid = 1'b0;
+      if (edges == held_edges)
+        core_rst_n = 1'b1;
+      if (edges > AXI_TIMEOUT)
+        fatal($sformatf("%s: write never answered", what));
+    end
+    write_pending = 0;
+    idle_since = $realtime;
+    check(response == OKAY, $sformatf("%s: write offered during the reset answered %0d", what, response));
+    expect_read(DIE_NUMBER, value, $sformatf("%s: die number written during the reset", what));
+  endtask
+
+  task automatic test_reset_core_ready();
+    partner_defaults();
+    power_on();
+    ready_through_core_reset(1.7, 0.0, 6, 32'h13, "core reset");
+    ready_through_core_reset(1.2, 0.6, 0, 32'h0A, "core reset pulse of 0.6 cycles");
+  endtask
+
   task automatic test_axi();
     logic [31:0] data;
     logic [31:0] earlier [4];
@@ -1829,8 +1894,7 @@ module ising_core_tb;
     check(int'(trials) >= 50, "start while running restarted the counts");
     write_ok(STEP_COUNT, setup_word[285]);
     write_ok(RUN_CONTROL, control_word() | START | STOP);
-    read_ok(STATUS, data);
-    check(data[0] == 1'b0, "start with stop set while running kept the core running");
+    wait_status(0, 0, 100, "start with stop set while running");
     expect_write(tile_register(0, FIELD), 32'h5, OKAY, "field write after stop");
     expect_read(tile_register(0, FIELD), 32'h5, "field after stop");
 
@@ -2467,6 +2531,202 @@ module ising_core_tb;
     expect_status(0, 0, "start after a core reset");
   endtask
 
+  // STRONG BIASES
+  // Each bias outweighs any sum of couplings (512 rows of at most 8), and every spin agrees
+  // with its own, so the couplings in the banks do not matter. At T = 0 no spin is accepted,
+  // and at T = 0xFFFF most are, so every trial has a candidate.
+  localparam int STRONG_BIAS = 5000;
+  localparam logic [15:0] HOT = 16'hFFFF;
+  localparam logic [31:0] CAPTURE_AT_STEP_END = 32'h8;
+
+  function automatic logic [31:0] pick_step(input logic [31:0] value);
+    logic [31:0] mixed;
+    mixed = value ^ (value << 13);
+    mixed = mixed ^ (mixed >> 17);
+    return mixed ^ (mixed << 5);
+  endfunction
+
+  task automatic write_strong_fields();
+    for (int spin = 0; spin < 256; spin++)
+      write_ok(tile_register(spin / 64, FIELD + spin % 64), initial_spin(spin) ? STRONG_BIAS : -STRONG_BIAS);
+  endtask
+
+  task automatic strong_setup(input int steps, input logic [31:0] entry [16]);
+    load_vectors("anneal", 0);
+    partner_defaults();
+    power_on();
+    write_strong_fields();
+    load_registers();
+    for (int step = 0; step < steps; step++)
+      write_ok(SCHEDULE + 18'(4 * step), entry[step]);
+    write_ok(STEP_COUNT, 32'(steps));
+  endtask
+
+  // Returns once the trial count stands still for 500 ns.
+  task automatic wait_link_stall(input string what, output logic [31:0] flips);
+    logic [31:0] trials [2];
+    logic [31:0] status;
+    read_ok(TRIAL_COUNT, trials[1]);
+    do begin
+      trials[0] = trials[1];
+      #500;
+      read_ok(TRIAL_COUNT, trials[1]);
+      read_ok(STATUS, status);
+      if (status[2])
+        fatal({what, ": schedule ended before the transmitter filled"});
+    end while (trials[1] != trials[0]);
+    read_ok(FLIP_COUNT, flips);
+  endtask
+
+  // Apply received messages first to last - 1 to a spin state, each one a change of its spin.
+  task automatic apply_messages(input int first, input int last, inout bit spins [256], input string what);
+    logic [15:0] message;
+    for (int n = first; n < last; n++) begin
+      message = partner.received_log[n];
+      if (spins[message[7:0]] == message[14])
+        fail($sformatf("%s: message %0d sets spin %0d to %0d, which it already holds", what, n, message[7:0],
+                       message[14]));
+      spins[message[7:0]] = message[14];
+    end
+  endtask
+
+  task automatic check_spins(input string what, input bit seen [256], input bit expected [256]);
+    for (int i = 0; i < 256; i++)
+      if (seen[i] != expected[i]) begin
+        fail($sformatf("%s: spin %0d is %0d, the messages give %0d", what, i, seen[i], expected[i]));
+        break;
+      end
+  endtask
+
+  // The first trial of a step runs at that step's temperature. Two trials at T = 0 flip
+  // nothing, and the single trial of the next step, at T = 0xFFFF, flips one spin.
+  task automatic test_step_temperature();
+    logic [31:0] entry [16];
+    entry[0] = {16'd2, 16'd0};
+    entry[1] = {16'd1, HOT};
+    strong_setup(2, entry);
+    set_core_run(1);
+    start_run(32'h0);
+    wait_done(5000, "step temperature");
+    expect_read(TRIAL_COUNT, 32'd3, "trials of steps of two and one");
+    expect_read(FLIP_COUNT, 32'd1, "flips of two trials at T = 0 and then one at T = 0xFFFF");
+    write_ok(RUN_CONTROL, STOP);
+    set_core_run(0);
+  endtask
+
+  // The partner grants no credit, so 64 beats and two staged flips fill the transmitter and
+  // the trials stop. The link is disabled for a while and enabled again, and then credits
+  // come. A trial's flip is sent when the link was enabled at the trial's start, so flips 0
+  // to 128 and every flip issued after the second stall reach the partner, in order.
+  task automatic test_link_reenable();
+    logic [31:0] entry [16];
+    logic [31:0] flips [3];
+    bit spins [3][256];
+    bit replayed [256];
+    entry[0] = {16'd400, HOT};
+    strong_setup(1, entry);
+    partner.die_number = die_number();
+    set_core_run(1);
+    start_run(LINK_ENABLE);
+    wait_link_stall("link enabled", flips[0]);
+    read_spins(spins[0]);
+    check(flips[0] == 32'd129, $sformatf("%0d flips fill 64 beats and the stage, 129 expected", flips[0]));
+    write_ok(RUN_CONTROL, 32'h0);
+    repeat (300) @(posedge core_clk);
+    write_ok(RUN_CONTROL, LINK_ENABLE);
+    wait_link_stall("link enabled again", flips[1]);
+    read_spins(spins[1]);
+    check(flips[1] > flips[0], "no flip while the link was disabled");
+    partner.grant_mode = partner.GRANT_FULL;
+    wait_done(10000, "link enabled again");
+    repeat (300) @(posedge link_clk);
+    read_ok(FLIP_COUNT, flips[2]);
+    read_spins(spins[2]);
+    check(partner.received_messages == int'(flips[0] + flips[2] - flips[1]),
+          $sformatf("partner received %0d messages, %0d flips before the link was disabled and %0d after the second stall",
+                    partner.received_messages, flips[0], flips[2] - flips[1]));
+    for (int i = 0; i < 256; i++)
+      replayed[i] = initial_spin(i);
+    apply_messages(0, int'(flips[0]), replayed, "flips before the link was disabled");
+    check_spins("spins at the first stall", spins[0], replayed);
+    replayed = spins[1];
+    apply_messages(int'(flips[0]), partner.received_messages, replayed, "flips after the second stall");
+    check_spins("spins at the end", spins[2], replayed);
+    write_ok(RUN_CONTROL, STOP);
+    set_core_run(0);
+  endtask
+
+  // A stop lets the flip of the trial in flight issue at its slot and starts no trial. The
+  // stops step one AXI cycle, two core cycles, at a time, so nine of them meet every cycle
+  // of the 9-cycle loop. Steps 0 to 14 hold one trial each in capture mode 1, so a stop also
+  // ends a step, whose capture must take the last flip.
+  task automatic test_stop_phases();
+    localparam logic [31:0] CONTROL = LINK_ENABLE | CAPTURE_AT_STEP_END;
+    logic [31:0] entry [16];
+    logic [31:0] trials [2];
+    logic [31:0] flips;
+    logic [31:0] seed;
+    logic [31:0] status;
+    int lingering;
+    for (int step = 0; step < 16; step++)
+      entry[step] = {step == 15 ? 16'd1000 : 16'd1, HOT};
+    strong_setup(16, entry);
+    partner.grant_mode = partner.GRANT_FULL;
+    arm_toggle();
+    set_core_run(1);
+    lingering = 0;
+    for (int phase = 0; phase < 9; phase++) begin
+      if (phase > 0)
+        write_strong_fields();
+      write_ok(TOP_SEED, setup_word[284]);
+      partner.received_messages = 0;
+      start_run(CONTROL);
+      repeat (290 + phase) @(posedge axi_clk);
+      write_ok(RUN_CONTROL, CONTROL | STOP);
+      read_ok(STATUS, status);
+      if (status[0]) begin
+        lingering++;
+        wait_status(0, 0, 100, $sformatf("stop at phase %0d", phase));
+      end
+      read_ok(TRIAL_COUNT, trials[0]);
+      read_ok(FLIP_COUNT, flips);
+      $display("stop_phases: phase %0d stops after %0d trials", phase, trials[0]);
+      check(int'(trials[0]) < 15, $sformatf("stop at phase %0d after %0d trials, past the one-trial steps", phase,
+                                            trials[0]));
+      check(flips == trials[0], $sformatf("stop at phase %0d: %0d trials gave %0d flips at T = 0xFFFF", phase,
+                                          trials[0], flips));
+      seed = setup_word[284];
+      for (int n = 0; n < int'(flips); n++)
+        seed = pick_step(seed);
+      expect_read(TOP_SEED, seed, $sformatf("stop at phase %0d: top pick generator after %0d flips", phase, flips));
+      read_ok(RUNNING_ENERGY, status);
+      expect_read(BEST_ENERGY, status, $sformatf("stop at phase %0d: step-end capture of the last flip", phase));
+      check_flips_sent($sformatf("stop at phase %0d", phase));
+      expect_read(TRIAL_COUNT, trials[0], $sformatf("stop at phase %0d: trials after the stop", phase));
+    end
+    $display("stop_phases: running still read 1 after %0d of 9 stops", lingering);
+
+    // a stop while the trials wait for core_run, with the last flip issued, and one in the sweep
+    write_strong_fields();
+    partner.received_messages = 0;
+    start_run(CONTROL);
+    repeat (300) @(posedge axi_clk);
+    set_core_run(0);
+    repeat (20) @(posedge core_clk);
+    read_ok(TRIAL_COUNT, trials[0]);
+    write_ok(RUN_CONTROL, CONTROL | STOP);
+    wait_status(0, 0, 100, "stop with core_run low");
+    expect_read(TRIAL_COUNT, trials[0], "trials after a stop with core_run low");
+    expect_read(FLIP_COUNT, trials[0], "flips after a stop with core_run low");
+    check_flips_sent("stop with core_run low");
+    write_strong_fields();
+    start_run(CONTROL);
+    write_ok(RUN_CONTROL, CONTROL | STOP);
+    wait_status(0, 0, 100, "stop in the sweep");
+    expect_status(1, 0, "stop in the sweep");
+    expect_read(TRIAL_COUNT, 32'h0, "trials after a stop in the sweep");
+  endtask
+
   // QUIET WINDOWS
   // Each window opens with no flip pending and no correction left, and runs at T = 0 with
   // no correction, so every flip in it lowers the energy and the running energy follows.
@@ -2773,15 +3033,48 @@ module ising_core_tb;
     ->test_end;
   end
 
+  initial forever begin
+    while (running_test != 15)
+      @(test_start);
+    test_step_temperature();
+    running_test = -1;
+    ->test_end;
+  end
+
+  initial forever begin
+    while (running_test != 16)
+      @(test_start);
+    test_link_reenable();
+    running_test = -1;
+    ->test_end;
+  end
+
+  initial forever begin
+    while (running_test != 17)
+      @(test_start);
+    test_stop_phases();
+    running_test = -1;
+    ->test_end;
+  end
+
+  initial forever begin
+    while (running_test != 18)
+      @(test_start);
+    test_reset_core_ready();
+    running_test = -1;
+    ->test_end;
+  end
+
   task automatic run_test(input string name);
-    string names [15];
+    string names [19];
     int found;
     names = '{"workload", "anneal", "capture", "boundary", "reset_core", "reset_axi", "reset_link", "axi",
               "credits_core_reset", "stopped_flip", "board_energy", "fields_ready", "tx_stall",
-              "write_meets_correction", "message_buffer"};
+              "write_meets_correction", "message_buffer", "step_temperature", "link_reenable", "stop_phases",
+              "reset_core_ready"};
     test_name = name;
     found = -1;
-    for (int i = 0; i < 15; i++)
+    for (int i = 0; i < 19; i++)
       if (names[i] == name)
         found = i;
     if (found < 0)
diff --git a/tb/link_adapter_tb.sv b/tb/link_adapter_tb.sv
new file mode 100644
index 0000000..58d951a
--- /dev/null
+++ b/tb/link_adapter_tb.sv
@@ -0,0 +1,427 @@
+`timescale 1ns/1ps
+
+// Wire delays in front of every synchronizer of the link adapter, set by the bench.
+package link_wires;
+  realtime request_delay = 0.9;   // one-bit crossings: requests, acknowledges, overflow toggle
+  realtime pointer_delay = 0.1;   // Gray pointers
+  realtime late_window = 0.0;     // a pointer bit that lands this close before an edge may be taken late
+  int late_samples = 0;
+endpackage
+
+// Bench model of bit_synchronizer, compiled in its place. Its two stages are the RTL's, and
+// the wire in front of them has the delay that link_wires gives to its kind of signal, within
+// the 1.0 ns bound of the constraints. A bit that lands inside the late window may resolve to
+// its old value in the first stage, which moves it one edge later.
+module bit_synchronizer #(
+  parameter             WIDTH       = 1,
+  parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
+) (
+  input  wire             clock,
+  input  wire             reset_n,
+  input  wire [WIDTH-1:0] data_in,
+  output wire [WIDTH-1:0] data_out
+);
+
+  logic [WIDTH-1:0] arrived;
+  logic [WIDTH-1:0] before_arrival;
+  realtime          arrival_time [WIDTH];
+  logic [WIDTH-1:0] in_flight [$];
+  realtime          landing_time [$];
+  reg   [WIDTH-1:0] first_stage;
+  reg   [WIDTH-1:0] second_stage;
+
+  // WIRE
+  initial begin
+    arrived = data_in;
+    before_arrival = data_in;
+    for (int i = 0; i < WIDTH; i++)
+      arrival_time[i] = 0.0;
+  end
+
+  always @(data_in) begin
+    in_flight.push_back(data_in);
+    landing_time.push_back($realtime + (WIDTH == 1 ? link_wires::request_delay : link_wires::pointer_delay));
+  end
+
+  initial forever begin
+    wait (landing_time.size() > 0);
+    if (landing_time[0] > $realtime)
+      #(landing_time[0] - $realtime);
+    for (int i = 0; i < WIDTH; i++)
+      if (in_flight[0][i] !== arrived[i]) begin
+        before_arrival[i] = arrived[i];
+        arrival_time[i] = $realtime;
+      end
+    arrived = in_flight.pop_front();
+    void'(landing_time.pop_front());
+  end
+
+  // STAGES
+  function automatic logic [WIDTH-1:0] sampled();
+    sampled = arrived;
+    for (int i = 0; i < WIDTH; i++)
+      if (WIDTH > 1 && $realtime - arrival_time[i] < link_wires::late_window && $urandom_range(1) == 1) begin
+        sampled[i] = before_arrival[i];
+        link_wires::late_samples++;
+      end
+  endfunction
+
+  always @(posedge clock) begin
+    if (!reset_n) begin
+      first_stage  <= RESET_VALUE;
+      second_stage <= RESET_VALUE;
+    end else begin
+      first_stage  <= sampled();
+      second_stage <= first_stage;
+    end
+  end
+
+  assign data_out = second_stage;
+
+endmodule
+
+module link_adapter_tb;
+
+  localparam int DEPTH = 64;
+  localparam int BEATS = 70;
+  localparam int RESETS = 40;
+  localparam logic [4:0] DIE = 5'd5;
+  localparam logic [4:0] REMOTE_DIE = 5'd2;
+  // Inputs change 100 ps after the clock edge, as in the main bench.
+  localparam real SKEW = 0.1;
+
+  // CLOCKS
+  // The link clock's low phase is stretched once before each reset, so that the edge
+  // at which a reset acts meets the other clock at a new phase every time.
+  reg      core_clk = 1'b0;
+  reg      link_clk = 1'b0;
+  realtime link_stretch = 0.0;
+
+  initial forever #0.5 core_clk = !core_clk;
+
+  initial begin
+    #0.3;
+    forever begin
+      #0.8 link_clk = 1'b1;
+      #0.8 link_clk = 1'b0;
+      if (link_stretch > 0.0) begin
+        #(link_stretch);
+        link_stretch = 0.0;
+      end
+    end
+  end
+
+  // DUT
+  reg         core_reset_n = 1'b0;
+  reg         link_reset_n = 1'b0;
+  reg         link_rx_valid = 1'b0;
+  reg  [31:0] link_rx_data = '0;
+  wire        link_rx_credit;
+  wire        link_tx_valid;
+  wire [31:0] link_tx_data;
+  reg         link_tx_credit = 1'b0;
+  reg         tx_push = 1'b0;
+  reg  [7:0]  tx_row = '0;
+  reg         tx_value = 1'b0;
+  wire        tx_room;
+  wire        tx_room_two;
+  wire        link_fault_event;
+  wire        queue_valid;
+  wire [7:0]  queue_slot;
+  wire        queue_value;
+  reg         queue_pop = 1'b0;
+  reg         map_request = 1'b0;
+  reg         map_write = 1'b0;
+  reg  [10:0] map_address = '0;
+  reg  [38:0] map_write_data = '0;
+  wire [38:0] map_read_data;
+
+  link_adapter dut (
+    .core_clk         (core_clk),
+    .core_reset_n     (core_reset_n),
+    .link_clk         (link_clk),
+    .link_reset_n     (link_reset_n),
+    .scan_enable      (1'b0),
+    .link_rx_valid    (link_rx_valid),
+    .link_rx_data     (link_rx_data),
+    .link_rx_credit   (link_rx_credit),
+    .link_tx_valid    (link_tx_valid),
+    .link_tx_data     (link_tx_data),
+    .link_tx_credit   (link_tx_credit),
+    .die_number       (DIE),
+    .tx_push          (tx_push),
+    .tx_row           (tx_row),
+    .tx_value         (tx_value),
+    .tx_room          (tx_room),
+    .tx_room_two      (tx_room_two),
+    .link_fault_event (link_fault_event),
+    .queue_valid      (queue_valid),
+    .queue_slot       (queue_slot),
+    .queue_value      (queue_value),
+    .queue_pop        (queue_pop),
+    .map_request      (map_request),
+    .map_write        (map_write),
+    .map_address      (map_address),
+    .map_write_data   (map_write_data),
+    .map_read_data    (map_read_data)
+  );
+
+  // RESULTS
+  int    errors = 0;
+  int    stale_beats = 0;
+  int    stale_corrections = 0;
+  int    core_resets = 0;
+  int    link_resets = 0;
+  string reset_name = "power-on";
+
+  task automatic fail(input string text);
+    errors++;
+    if (errors <= 20)
+      $display("BENCH FAIL at %0t ps: %s", $time, text);
+  endtask
+
+  // LINK PARTNER
+  // Every beat carries one message. A transmit beat must be the oldest flip not yet
+  // received and a correction the oldest message not yet drained, since each reset
+  // here finds both FIFOs empty. Anything else is an old beat read again.
+  int          rx_credits = 0;        // granted by the die, not yet used
+  int          rx_to_send = 0;
+  int          rx_index = 0;
+  logic [8:0]  rx_expected [$];       // {value, slot} of corrections still due
+  int          tx_credits = 0;        // granted to the die, not yet used
+  logic [15:0] tx_expected [$];       // flips pushed and not yet received
+  int          reset_cycles = 0;
+
+  always @(posedge link_clk) begin
+    link_rx_valid <= 1'b0;
+    link_tx_credit <= 1'b0;
+    if (!link_reset_n) begin
+      // both ends of the link reset together
+      reset_cycles++;
+      rx_credits = 0;
+      tx_credits = 0;
+      if (reset_cycles > 1 && link_tx_valid)
+        fail("beat sent during a link reset");
+    end else begin
+      reset_cycles = 0;
+      if (link_rx_credit) begin
+        rx_credits++;
+        if (rx_credits > DEPTH)
+          fail($sformatf("die granted %0d credits after %0s", rx_credits, reset_name));
+      end
+
+      if (rx_to_send > 0 && rx_credits > 0) begin
+        rx_credits--;
+        rx_to_send--;
+        link_rx_valid <= 1'b1;
+        link_rx_data <= {16'h0, 1'b1, rx_index[8], 1'b0, REMOTE_DIE, rx_index[7:0]};
+        rx_expected.push_back({rx_index[8], rx_index[7:0]});
+        rx_index++;
+      end
+
+      if (link_tx_valid) begin
+        if (tx_credits == 0)
+          fail("beat received without credit");
+        else
+          tx_credits--;
+        if (link_tx_data[31:16] != 16'h0)
+          fail($sformatf("beat %h carries two flips", link_tx_data));
+        if (tx_expected.size() > 0 && link_tx_data[15:0] == tx_expected[0]) begin
+          void'(tx_expected.pop_front());
+        end else begin
+          stale_beats++;
+          if (stale_beats <= 8)
+            $display("stale TX beat %h after %0s (die %0d, row %0d)", link_tx_data, reset_name,
+                     link_tx_data[12:8], link_tx_data[7:0]);
+        end
+      end
+
+      if (tx_credits < DEPTH) begin
+        link_tx_credit <= 1'b1;
+        tx_credits++;
+      end
+    end
+  end
+
+  // CORRECTIONS
+  always @(posedge core_clk) begin
+    queue_pop <= 1'b0;
+    if (core_reset_n && queue_valid && !queue_pop) begin
+      queue_pop <= 1'b1;
+      if (rx_expected.size() > 0 && {queue_value, queue_slot} == rx_expected[0]) begin
+        void'(rx_expected.pop_front());
+      end else begin
+        stale_corrections++;
+        if (stale_corrections <= 8)
+          $display("stale correction of slot %0d to %0d after %0s", queue_slot, queue_value, reset_name);
+      end
+    end
+  end
+
+  // CORE SIDE
+  task automatic core_edge();
+    @(posedge core_clk);
+    #(SKEW);
+  endtask
+
+  // Slot 4w + e is entry e of word w of the remote die, so a message's slot is its spin.
+  task automatic load_map();
+    for (int word = 0; word < 64; word++) begin
+      core_edge();
+      map_request = 1'b1;
+      map_write = 1'b1;
+      map_address = {REMOTE_DIE, 6'(word)};
+      map_write_data = '0;
+      for (int entry = 0; entry < 4; entry++)
+        map_write_data[9 * entry +: 9] = {1'b1, 8'(4 * word + entry)};
+    end
+    core_edge();
+    map_request = 1'b0;
+    map_write = 1'b0;
+  endtask
+
+  // Each flip waits until the one before has left, so that every beat carries one.
+  task automatic send_flips(input int count);
+    int waited;
+    for (int flip = 0; flip < count; flip++) begin
+      waited = 0;
+      while (!(tx_room && tx_expected.size() == 0) && waited < 2000) begin
+        core_edge();
+        waited++;
+      end
+      if (waited >= 2000) begin
+        fail($sformatf("flip %0d of %0d not sent after %0s", flip, count, reset_name));
+        return;
+      end
+      tx_push = 1'b1;
+      tx_row = 8'(flip);
+      tx_value = !tx_value;
+      tx_expected.push_back({1'b1, tx_value, 1'b0, DIE, tx_row});
+      core_edge();
+      tx_push = 1'b0;
+    end
+  endtask
+
+  task automatic wait_empty(input string what);
+    int waited;
+    waited = 0;
+    while ((tx_expected.size() > 0 || rx_expected.size() > 0 || rx_to_send > 0) && waited < 4000) begin
+      core_edge();
+      waited++;
+    end
+    if (waited >= 4000)
+      fail($sformatf("%0s: %0d flips and %0d corrections still due after %0s", what, tx_expected.size(),
+                     rx_expected.size() + rx_to_send, reset_name));
+  endtask
+
+  task automatic traffic();
+    rx_to_send = BEATS;
+    send_flips(BEATS);
+    wait_empty("traffic");
+  endtask
+
+  // Both sides must be running again, with every receive credit back at the partner.
+  task automatic wait_ready();
+    int waited;
+    waited = 0;
+    while (!(tx_room && rx_credits == DEPTH) && waited < 2000) begin
+      core_edge();
+      waited++;
+    end
+    if (waited >= 2000)
+      fail($sformatf("not ready after %0s: room %0d, %0d credits", reset_name, tx_room, rx_credits));
+  endtask
+
+  // RESETS
+  task automatic reset_core(input int phase);
+    core_resets++;
+    reset_name = $sformatf("core reset %0d", core_resets);
+    link_stretch = real'((phase * 173) % 1600) / 1000.0;
+    repeat (3) @(posedge link_clk);
+    core_edge();
+    core_reset_n = 1'b0;
+    repeat (6) core_edge();
+    core_reset_n = 1'b1;
+    repeat (100) core_edge();
+    wait_ready();
+  endtask
+
+  task automatic reset_link(input int phase);
+    link_resets++;
+    reset_name = $sformatf("link reset %0d", link_resets);
+    link_stretch = real'((phase * 173) % 1600) / 1000.0;
+    repeat (3) @(posedge core_clk);
+    @(posedge link_clk);
+    #(SKEW);
+    link_reset_n = 1'b0;
+    repeat (6) @(posedge link_clk);
+    #(SKEW);
+    link_reset_n = 1'b1;
+    repeat (100) core_edge();
+    wait_ready();
+  endtask
+
+  // Each reset finds both FIFOs empty with their pointers at 70.
+  task automatic reset_rounds(input string skew);
+    for (int round = 0; round < RESETS; round++) begin
+      traffic();
+      reset_core(round);
+    end
+    for (int round = 0; round < RESETS; round++) begin
+      traffic();
+      reset_link(round);
+    end
+    traffic();
+    $display("%0s: %0d core resets, %0d link resets, %0d stale TX beats, %0d stale corrections",
+             skew, core_resets, link_resets, stale_beats, stale_corrections);
+  endtask
+
+  // SEQUENCE
+  initial begin
+    string skew;
+    if (!$value$plusargs("skew=%s", skew))
+      skew = "request_late";
+    case (skew)
+      "request_late": begin
+        link_wires::request_delay = 0.9;
+        link_wires::pointer_delay = 0.1;
+      end
+      "pointer_late": begin
+        link_wires::request_delay = 0.1;
+        link_wires::pointer_delay = 0.9;
+        link_wires::late_window = 0.4;
+      end
+      default:
+        $fatal(1, "unknown skew %0s", skew);
+    endcase
+
+    repeat (10) core_edge();
+    core_reset_n = 1'b1;
+    repeat (7) @(posedge link_clk);
+    #(SKEW);
+    link_reset_n = 1'b1;
+    load_map();
+    wait_ready();
+    reset_rounds(skew);
+
+    if (skew == "pointer_late")
+      $display("%0d bits taken an edge late", link_wires::late_samples);
+    if (stale_beats > 0)
+      fail($sformatf("%0d stale TX beats after %0d core resets", stale_beats, core_resets));
+    if (stale_corrections > 0)
+      fail($sformatf("%0d stale corrections after %0d link resets", stale_corrections, link_resets));
+    if (errors == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL: %0d errors", errors);
+    $finish;
+  end
+
+  // WATCHDOG
+  initial begin
+    #1ms;
+    $display("BENCH FAIL: watchdog");
+    $finish;
+  end
+
+endmodule
