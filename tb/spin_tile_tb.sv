`timescale 1ns/1ps

module spin_tile_tb;

  localparam int TILE = 2;
  localparam int FIELD = 0;
  localparam int SPINS = 64;
  localparam int BEST_SPINS = 66;
  localparam int NOISE_SEED = 68;
  localparam int PICK_SEED = 70;
  localparam int ACCEPTED = 37;
  localparam int ACCEPTED_FIELD = -7;
  localparam int OTHER_FIELD = 100;
  // Inputs change 100 ps after the clock edge, as in the top's bench.
  localparam real SKEW = 0.1;

  // CLOCK
  real core_period = 1.0;
  reg core_clk = 1'b0;
  longint edges = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period))
      $display("core_clk period %0.3f ns", core_period);
    forever begin
      #(core_period / 2.0);
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) edges <= edges + 1;

  // DUT
  reg core_rst_n = 1'b0;
  reg upd_valid = 1'b0;
  reg upd_trial = 1'b0;
  reg upd_sweep = 1'b0;
  reg upd_remote = 1'b0;
  reg [7:0] upd_row = '0;
  reg upd_value = 1'b0;
  reg [15:0] temperature = '0;
  reg capture = 1'b0;
  wire cand_valid;
  wire [5:0] cand_spin;
  wire cand_value;
  wire [19:0] cand_delta;
  reg cfg_valid = 1'b0;
  reg cfg_write = 1'b0;
  reg [1:0] cfg_tile = '0;
  reg [12:0] cfg_addr = '0;
  reg [31:0] cfg_wdata = '0;
  wire rsp_valid;
  wire [31:0] rsp_data;
  reg scan_en = 1'b0;
  reg [3:0] scan_in = '0;
  wire [3:0] scan_out;

  spin_tile dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .tile_id     (2'(TILE)),
    .upd_valid   (upd_valid),
    .upd_trial   (upd_trial),
    .upd_sweep   (upd_sweep),
    .upd_remote  (upd_remote),
    .upd_row     (upd_row),
    .upd_value   (upd_value),
    .temperature (temperature),
    .capture     (capture),
    .cand_valid  (cand_valid),
    .cand_spin   (cand_spin),
    .cand_value  (cand_value),
    .cand_delta  (cand_delta),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_tile    (cfg_tile),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RESULTS
  string test_name = "ports";
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL %s at %0t ps: %s", test_name, $time, text);
  endtask

  task automatic check(input bit condition, input string text);
    if (!condition)
      fail(text);
  endtask

  initial begin
    #200000;
    $display("BENCH FAIL %s: watchdog at 200 us", test_name);
    $finish;
  end

  // PORT MONITOR
  // Outputs are compared in every cycle between edges. A candidate may appear only at E6 of
  // a trial slot and its energy change at E7, and a response only when an access expects it.
  longint slot_edge = -100;
  bit slot_candidate = 0;
  logic [5:0] slot_spin;
  bit slot_value;
  logic [19:0] slot_delta;
  longint response_edge = -100;
  logic [31:0] response_data;
  int candidates = 0;
  int responses = 0;

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      if (edges == slot_edge + 6 && slot_candidate) begin
        candidates++;
        check(cand_valid === 1'b1, "no candidate at E6 of the trial slot");
        check(cand_spin === slot_spin && cand_value === slot_value,
              $sformatf("candidate spin %0d value %0d, expected spin %0d value %0d", cand_spin, cand_value,
                        slot_spin, slot_value));
      end else begin
        check(cand_valid === 1'b0, $sformatf("candidate of spin %0d outside E6 of a trial slot", cand_spin));
      end
      if (edges == slot_edge + 7 && slot_candidate)
        check(cand_delta === slot_delta, $sformatf("energy change %h at E7, expected %h", cand_delta, slot_delta));
      else
        check(cand_delta === 20'd0, $sformatf("energy change %h without a candidate", cand_delta));
      if (edges == response_edge) begin
        responses++;
        check(rsp_valid === 1'b1, "no response at E2 of a register access");
        check(rsp_data === response_data, $sformatf("response %h, expected %h", rsp_data, response_data));
      end else begin
        check(rsp_valid === 1'b0 && rsp_data === 32'd0, $sformatf("response %h with no access", rsp_data));
      end
    end
  end

  // STIMULUS
  task automatic idle_inputs();
    upd_valid = 1'b0;
    upd_trial = 1'b0;
    upd_sweep = 1'b0;
    upd_remote = 1'b0;
    upd_row = '0;
    upd_value = 1'b0;
    capture = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_tile = '0;
    cfg_addr = '0;
    cfg_wdata = '0;
  endtask

  task automatic next_edge();
    @(posedge core_clk);
    #(SKEW);
  endtask

  // A register access is taken at E0, acts at E1 and answers at E2.
  task automatic register_access(input bit write, input int index, input logic [31:0] data,
                                 input logic [31:0] expected);
    next_edge();
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_tile = 2'(TILE);
    cfg_addr = 13'h1000 | 13'(index);
    cfg_wdata = data;
    response_edge = edges + 3;
    response_data = write ? 32'd0 : expected;
    next_edge();
    cfg_valid = 1'b0;
    repeat (3) next_edge();
  endtask

  task automatic write_register(input int index, input logic [31:0] data);
    register_access(1, index, data, 32'd0);
  endtask

  task automatic expect_register(input int index, input logic [31:0] expected);
    register_access(0, index, 32'd0, expected);
  endtask

  // A trial slot with no flip, taken at E0.
  task automatic trial_slot(input bit candidate, input int spin, input bit value, input int delta);
    next_edge();
    upd_trial = 1'b1;
    slot_edge = edges + 1;
    slot_candidate = candidate;
    slot_spin = 6'(spin);
    slot_value = value;
    slot_delta = 20'(delta);
    next_edge();
    upd_trial = 1'b0;
    repeat (20) next_edge();
  endtask

  function automatic logic [31:0] xorshift32(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  function automatic logic [63:0] xorshift64(input logic [63:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    return value ^ (value << 17);
  endfunction

  // TESTS
  // Inputs held busy during a synchronous reset change nothing, and the reset values let
  // every spin pass the comparator, so a trial or an accept flag let through shows at once.
  task automatic test_reset();
    core_rst_n = 1'b0;
    idle_inputs();
    repeat (10) next_edge();
    core_rst_n = 1'b1;
    repeat (10) next_edge();

    write_register(PICK_SEED, 32'h0BAD_5EED);
    core_rst_n = 1'b0;
    repeat (3) next_edge();
    upd_valid = 1'b1;
    upd_trial = 1'b1;
    upd_row = {2'(TILE), 6'(ACCEPTED)};
    upd_value = 1'b1;
    temperature = 16'hFFFF;
    capture = 1'b1;
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_tile = 2'(TILE);
    cfg_addr = 13'h1000 | 13'(SPINS);
    cfg_wdata = 32'hFFFF_FFFF;
    repeat (3) next_edge();
    core_rst_n = 1'b1;
    idle_inputs();
    temperature = '0;
    repeat (40) next_edge();

    expect_register(SPINS, 32'h0);
    expect_register(SPINS + 1, 32'h0);
    expect_register(BEST_SPINS, 32'h0);
    expect_register(BEST_SPINS + 1, 32'h0);
    expect_register(FIELD + ACCEPTED, 32'h0);
    expect_register(NOISE_SEED, 32'h0);
    expect_register(NOISE_SEED + 1, 32'h0);
    expect_register(PICK_SEED, 32'h0);
  endtask

  // One spin passes the comparator. It must stay quiet until a trial slot, and then give
  // one candidate at E6 and its energy change at E7.
  task automatic test_trial();
    logic [31:0] pick_seed;
    logic [63:0] noise_seed;
    pick_seed = 32'h1357_9BDF;
    noise_seed = 64'h0F1E_2D3C_4B5A_6978;
    write_register(SPINS, 32'hFFFF_FFFF);
    write_register(SPINS + 1, 32'hFFFF_FFFF);
    for (int n = 0; n < 64; n++)
      write_register(FIELD + n, 32'(n == ACCEPTED ? ACCEPTED_FIELD : OTHER_FIELD));
    write_register(PICK_SEED, pick_seed);
    write_register(NOISE_SEED, noise_seed[31:0]);
    write_register(NOISE_SEED + 1, noise_seed[63:32]);
    repeat (30) next_edge();
    check(candidates == 0, "candidate before any trial slot");

    trial_slot(1, ACCEPTED, 1'b1, ACCEPTED_FIELD);
    check(candidates == 1, $sformatf("%0d candidates from one trial slot", candidates));
    expect_register(PICK_SEED, xorshift32(pick_seed));
    for (int step = 0; step < 8; step++)
      noise_seed = xorshift64(noise_seed);
    expect_register(NOISE_SEED, noise_seed[31:0]);
    expect_register(NOISE_SEED + 1, noise_seed[63:32]);
    repeat (30) next_edge();
  endtask

  initial begin
    string tests;
    tests = "ports";
    void'($value$plusargs("test=%s", tests));
    test_name = tests;
    if (tests != "ports") begin
      $display("BENCH FAIL no test named %s", tests);
      $finish;
    end
    test_reset();
    test_trial();
    check(responses == 81, $sformatf("%0d responses to 81 register accesses", responses));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
