`timescale 1ns/1ps

// Filled by the checks that tb/bound_checks.sv binds to units of the RTL.
package bench_watch;
  bit boundary_watched = 0;
  int boundary_meetings = 0;
endpackage

module ising_core_tb;

  // ADDRESS MAP
  localparam logic [17:0] TILE_REGISTERS = 18'h10000;
  localparam logic [17:0] BOUNDARY_MAP = 18'h20000;
  localparam logic [17:0] BOUNDARY_STATE = 18'h30000;
  localparam logic [17:0] SPIN_IMAGE = 18'h30020;
  localparam logic [17:0] SCHEDULE = 18'h30100;
  localparam logic [17:0] RUN_CONTROL = 18'h30200;
  localparam logic [17:0] STATUS = 18'h30204;
  localparam logic [17:0] STEP_COUNT = 18'h30208;
  localparam logic [17:0] DIE_NUMBER = 18'h3020C;
  localparam logic [17:0] INITIAL_ENERGY = 18'h30210;
  localparam logic [17:0] RUNNING_ENERGY = 18'h30214;
  localparam logic [17:0] BEST_ENERGY = 18'h30218;
  localparam logic [17:0] TRIAL_COUNT = 18'h3021C;
  localparam logic [17:0] TOP_SEED = 18'h30220;
  localparam logic [17:0] FLIP_COUNT = 18'h30224;
  localparam logic [17:0] CORRECTION_COUNT = 18'h30228;
  localparam logic [17:0] STEP_INDEX = 18'h3022C;

  localparam int FIELD = 0;
  localparam int SPINS = 64;
  localparam int BEST_SPINS = 66;
  localparam int NOISE_SEED = 68;
  localparam int PICK_SEED = 70;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] STOP = 32'h2;
  localparam logic [31:0] LINK_ENABLE = 32'h4;
  localparam logic [31:0] DONE_IRQ = 32'h10;
  localparam logic [31:0] FAULT_IRQ = 32'h20;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  localparam int AXI_TIMEOUT = 20000;
  // Inputs change 100 ps after the clock edge, because Verilator lets a timed process's
  // nonblocking write at an edge reach flops on that same edge.
  localparam real SKEW = 0.1;
  localparam int TRIAL_BASE = 1024;
  localparam int REMOTE_DIE = 3;

  // CLOCKS
  real core_period = 1.0;
  reg core_clk = 1'b0;
  reg axi_clk = 1'b0;
  reg link_clk = 1'b0;
  longint core_cycles = 0;
  longint axi_cycles = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period))
      $display("core_clk period %0.3f ns", core_period);
    // One process drives both clocks, so their rising edges share a time step.
    forever begin
      #(core_period / 2.0);
      core_clk = 1'b1;
      axi_clk = !axi_clk;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever #0.8 link_clk = !link_clk;
  end

  always @(posedge core_clk) core_cycles <= core_cycles + 1;
  always @(posedge axi_clk) axi_cycles <= axi_cycles + 1;

  // DUT
  reg core_rst_n = 1'b0;
  reg axi_rst_n = 1'b0;
  reg link_rst_n = 1'b0;
  reg core_run = 1'b0;
  wire core_irq;

  wire link_rx_valid;
  wire [31:0] link_rx_data;
  wire link_rx_credit;
  wire link_tx_valid;
  wire [31:0] link_tx_data;
  wire link_tx_credit;

  reg s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  reg [17:0] s_axi_awaddr = '0;
  reg [2:0] s_axi_awprot = '0;
  reg s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  reg [31:0] s_axi_wdata = '0;
  reg [3:0] s_axi_wstrb = 4'hF;
  wire s_axi_bvalid;
  reg s_axi_bready = 1'b1;
  wire [1:0] s_axi_bresp;
  reg s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  reg [17:0] s_axi_araddr = '0;
  reg [2:0] s_axi_arprot = '0;
  wire s_axi_rvalid;
  reg s_axi_rready = 1'b1;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [18:0] scan_in = '0;
  wire [18:0] scan_out;

  ising_core dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .axi_clk          (axi_clk),
    .axi_rst_n        (axi_rst_n),
    .link_clk         (link_clk),
    .link_rst_n       (link_rst_n),
    .link_rx_valid    (link_rx_valid),
    .link_rx_data     (link_rx_data),
    .link_rx_credit   (link_rx_credit),
    .link_tx_valid    (link_tx_valid),
    .link_tx_data     (link_tx_data),
    .link_tx_credit   (link_tx_credit),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awprot     (s_axi_awprot),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arprot     (s_axi_arprot),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .core_run         (core_run),
    .core_irq         (core_irq),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  link_partner partner (
    .link_clk   (link_clk),
    .link_rst_n (link_rst_n),
    .rx_valid   (link_rx_valid),
    .rx_data    (link_rx_data),
    .rx_credit  (link_rx_credit),
    .tx_valid   (link_tx_valid),
    .tx_data    (link_tx_data),
    .tx_credit  (link_tx_credit)
  );

  // RESULTS
  string test_name = "workload";
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL %s at %0t ps: %s", test_name, $time, text);
  endtask

  task automatic finish_run();
    repeat (20) @(posedge axi_clk);
    if (errors + partner.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors in the bench, %0d in the link partner", test_name, errors, partner.errors);
    $finish;
  endtask

  task automatic fatal(input string text);
    $display("BENCH FAIL %s at %0t ps: %s", test_name, $time, text);
    $finish;
  endtask

  task automatic check(input bit condition, input string text);
    if (!condition)
      fail(text);
  endtask

  task automatic check_word(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected)
      fail($sformatf("%s read %h, expected %h", what, seen, expected));
  endtask

  initial begin
    #3000000;
    fatal("watchdog at 3 ms");
  end

  // VECTORS
  logic [31:0] coupling_word [16384];
  logic [39:0] map_word [2048];
  logic [31:0] setup_word [320];
  logic [31:0] expect_word [4096];

  task automatic load_vectors(input string name, input bit exact);
    for (int i = 0; i < 16384; i++)
      coupling_word[i] = '0;
    for (int i = 0; i < 2048; i++)
      map_word[i] = 40'h80_0000_0000;
    for (int i = 0; i < 4096; i++)
      expect_word[i] = '0;
    $readmemh("tests/cases/couplings.hex", coupling_word);
    $readmemh("tests/cases/boundary_map.hex", map_word);
    $readmemh({"tests/cases/", name, "_setup.hex"}, setup_word);
    if (exact)
      $readmemh({"tests/cases/", name, "_expect.hex"}, expect_word);
  endtask

  function automatic int bias(input int spin);
    return int'(setup_word[spin]);
  endfunction

  function automatic bit initial_spin(input int spin);
    return setup_word[256 + spin / 32][spin % 32];
  endfunction

  function automatic bit initial_boundary(input int slot);
    return setup_word[264 + slot / 32][slot % 32];
  endfunction

  function automatic logic [31:0] control_word();
    return setup_word[288];
  endfunction

  function automatic int trial_total();
    return int'(setup_word[289]);
  endfunction

  function automatic int die_number();
    return int'(setup_word[287]);
  endfunction

  function automatic int coupling(input int destination, input int row);
    logic [31:0] word;
    logic [3:0] nibble;
    word = coupling_word[(destination / 64) * 4096 + row * 8 + (destination % 64) / 8];
    nibble = word[4 * (destination % 8) +: 4];
    return int'($signed(nibble));
  endfunction

  function automatic logic [31:0] trial_record(input int n);
    return expect_word[TRIAL_BASE + 3 * n];
  endfunction

  // AXI MONITOR
  bit write_pending = 0;
  bit read_pending = 0;
  int core_reset_edges = 0;
  int axi_reset_edges = 0;

  always @(negedge axi_clk) begin
    if (axi_rst_n) begin
      if (s_axi_bvalid && s_axi_bready && !write_pending)
        fail("write response without a write");
      if (s_axi_rvalid && s_axi_rready && !read_pending)
        fail("read response without a read");
    end
  end

  // A response waiting for its ready holds its code and data.
  bit b_waiting = 0;
  bit r_waiting = 0;
  logic [1:0] b_held;
  logic [1:0] r_held;
  logic [31:0] r_data_held;

  always @(negedge axi_clk) begin
    if (axi_rst_n) begin
      if (b_waiting && !(s_axi_bvalid && s_axi_bresp === b_held))
        fail($sformatf("BVALID or BRESP %0d changed before BREADY, %0d was held", s_axi_bresp, b_held));
      if (r_waiting && !(s_axi_rvalid && s_axi_rresp === r_held && s_axi_rdata === r_data_held))
        fail($sformatf("RVALID, RRESP or RDATA %h changed before RREADY, %h was held", s_axi_rdata, r_data_held));
    end
    b_waiting = axi_rst_n && s_axi_bvalid && !s_axi_bready;
    r_waiting = axi_rst_n && s_axi_rvalid && !s_axi_rready;
    b_held = s_axi_bresp;
    r_held = s_axi_rresp;
    r_data_held = s_axi_rdata;
  end

  always @(posedge axi_clk) begin
    core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;
    axi_reset_edges <= axi_rst_n ? 0 : axi_reset_edges + 1;
    if (((!core_rst_n && core_reset_edges > 2) || (!axi_rst_n && axi_reset_edges > 2)) &&
        (s_axi_awready || s_axi_wready || s_axi_arready))
      fail("AXI ready high while a domain is in reset");
  end

  // AXI MASTER
  realtime idle_since = -1.0;

  // A new access starts in the cycle of the last response, as a master may.
  task automatic access_edge();
    if ($realtime != idle_since)
      @(posedge axi_clk);
    #(SKEW);
  endtask

  task automatic serve_write(input logic [17:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    int waited;
    access_edge();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    write_pending = 1;
    address_done = 0;
    data_done = 0;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      address_taken = !address_done && s_axi_awready;
      data_taken = !data_done && s_axi_wready;
      #(SKEW);
      if (address_taken) begin
        address_done = 1;
        s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        data_done = 1;
        s_axi_wvalid = 1'b0;
      end
      if (++waited > AXI_TIMEOUT)
        fatal($sformatf("write to %h never accepted", address));
    end
    do begin
      @(posedge axi_clk);
      if (++waited > AXI_TIMEOUT)
        fatal($sformatf("write to %h never answered", address));
    end while (!(s_axi_bvalid && s_axi_bready));
    response = s_axi_bresp;
    write_pending = 0;
    idle_since = $realtime;
  endtask

  task automatic serve_read(input logic [17:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    access_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    read_pending = 1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      if (++waited > AXI_TIMEOUT)
        fatal($sformatf("read of %h never accepted", address));
    end while (!s_axi_arready);
    #(SKEW);
    s_axi_arvalid = 1'b0;
    do begin
      @(posedge axi_clk);
      if (++waited > AXI_TIMEOUT)
        fatal($sformatf("read of %h never answered", address));
    end while (!(s_axi_rvalid && s_axi_rready));
    data = s_axi_rdata;
    response = s_axi_rresp;
    read_pending = 0;
    idle_since = $realtime;
  endtask

  // One process serves every access, so the handshake code is built once and not at each call.
  bit access_request = 0;
  event access_start;
  event access_end;
  bit access_write;
  logic [17:0] access_address;
  logic [31:0] access_data;
  logic [3:0] access_strobe;
  logic [1:0] access_response;

  initial forever begin
    while (!access_request)
      @(access_start);
    if (access_write)
      serve_write(access_address, access_data, access_strobe, access_response);
    else
      serve_read(access_address, access_data, access_response);
    access_request = 0;
    ->access_end;
  end

  task automatic write_strobe(input logic [17:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              output logic [1:0] response);
    access_write = 1;
    access_address = address;
    access_data = data;
    access_strobe = strobe;
    access_request = 1;
    ->access_start;
    @(access_end);
    response = access_response;
  endtask

  task automatic write_word(input logic [17:0] address, input logic [31:0] data, output logic [1:0] response);
    write_strobe(address, data, 4'hF, response);
  endtask

  task automatic read_word(input logic [17:0] address, output logic [31:0] data, output logic [1:0] response);
    access_write = 0;
    access_address = address;
    access_request = 1;
    ->access_start;
    @(access_end);
    data = access_data;
    response = access_response;
  endtask

  task automatic write_ok(input logic [17:0] address, input logic [31:0] data);
    logic [1:0] response;
    write_word(address, data, response);
    if (response != OKAY)
      fail($sformatf("write of %h to %h answered %0d", data, address, response));
  endtask

  task automatic read_ok(input logic [17:0] address, output logic [31:0] data);
    logic [1:0] response;
    read_word(address, data, response);
    if (response != OKAY)
      fail($sformatf("read of %h answered %0d", address, response));
  endtask

  task automatic expect_read(input logic [17:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_ok(address, data);
    check_word(what, data, expected);
  endtask

  task automatic expect_write(input logic [17:0] address, input logic [31:0] data, input logic [1:0] expected,
                              input string what);
    logic [1:0] response;
    write_word(address, data, response);
    if (response != expected)
      fail($sformatf("%s: write to %h answered %0d, expected %0d", what, address, response, expected));
  endtask

  // Reads offered back to back, ARVALID held high from one address to the next.
  task automatic read_back_to_back(input int count, input logic [17:0] address [8], input logic [31:0] expected [8],
                                   input string what);
    int accepted;
    int answered;
    int waited;
    access_edge();
    s_axi_araddr = address[0];
    s_axi_arvalid = 1'b1;
    read_pending = 1;
    accepted = 0;
    answered = 0;
    waited = 0;
    while (answered < count) begin
      @(posedge axi_clk);
      if (s_axi_rvalid && s_axi_rready) begin
        if (answered >= accepted)
          fail($sformatf("%s: read response %0d before its address was taken", what, answered));
        else if (s_axi_rresp != OKAY)
          fail($sformatf("%s: read %0d of %h answered %0d", what, answered, address[answered], s_axi_rresp));
        else
          check_word($sformatf("%s: read %0d of %h", what, answered, address[answered]), s_axi_rdata,
                     expected[answered]);
        answered++;
      end
      if (s_axi_arvalid && s_axi_arready)
        accepted++;
      #(SKEW);
      if (accepted < count)
        s_axi_araddr = address[accepted];
      else
        s_axi_arvalid = 1'b0;
      if (++waited > AXI_TIMEOUT)
        fatal($sformatf("%s: %0d reads taken, %0d answered", what, accepted, answered));
    end
    read_pending = 0;
    idle_since = $realtime;
  endtask

  // Writes offered back to back on AW and W, with BREADY low for the first cycles.
  task automatic write_back_to_back(input int count, input logic [17:0] address [8], input logic [31:0] data [8],
                                    input logic [1:0] expected [8], input int bready_low, input string what);
    int address_count;
    int data_count;
    int answered;
    int waited;
    access_edge();
    s_axi_awaddr = address[0];
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data[0];
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = bready_low == 0;
    write_pending = 1;
    address_count = 0;
    data_count = 0;
    answered = 0;
    waited = 0;
    while (answered < count) begin
      @(posedge axi_clk);
      if (s_axi_bvalid && s_axi_bready) begin
        if (answered >= address_count || answered >= data_count)
          fail($sformatf("%s: write response %0d before its address and data were taken", what, answered));
        else if (s_axi_bresp != expected[answered])
          fail($sformatf("%s: write %0d to %h answered %0d, expected %0d", what, answered, address[answered],
                         s_axi_bresp, expected[answered]));
        answered++;
      end
      if (s_axi_awvalid && s_axi_awready)
        address_count++;
      if (s_axi_wvalid && s_axi_wready)
        data_count++;
      #(SKEW);
      if (address_count < count)
        s_axi_awaddr = address[address_count];
      else
        s_axi_awvalid = 1'b0;
      if (data_count < count)
        s_axi_wdata = data[data_count];
      else
        s_axi_wvalid = 1'b0;
      if (++waited >= bready_low)
        s_axi_bready = 1'b1;
      if (waited > AXI_TIMEOUT)
        fatal($sformatf("%s: %0d addresses and %0d data taken, %0d answered", what, address_count, data_count,
                        answered));
    end
    write_pending = 0;
    idle_since = $realtime;
  endtask

  function automatic logic [17:0] tile_register(input int tile, input int index);
    return TILE_REGISTERS + 18'(tile * 'h400 + index * 4);
  endfunction

  function automatic logic [17:0] coupling_address(input int tile, input int row, input int word);
    return 18'((tile << 14) | (row << 5) | (word << 2));
  endfunction

  // LOADING
  task automatic partner_defaults();
    partner.grant_mode = partner.GRANT_NONE;
    partner.grant_cap = 0;
    partner.send_enable = 0;
    partner.send_limit = partner.DEPTH;
    partner.beat_budget = -1;
    partner.chosen_beats.delete();
    partner.mapped_traffic = 0;
    partner.check_sequence = 0;
    partner.check_toggle = 0;
    partner.received_messages = 0;
    partner.received_beats = 0;
    partner.gaps = 0;
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    link_rst_n = 1'b0;
    core_run = 1'b0;
    #20.3;
    link_rst_n = 1'b1;
    #10.4;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (10) @(posedge axi_clk);
  endtask

  // Couplings and the map survive every reset, so a sequence of tests loads them once.
  bit couplings_loaded = 0;
  bit map_loaded = 0;

  task automatic load_couplings();
    if (couplings_loaded)
      return;
    for (int i = 0; i < 16384; i++)
      write_ok(18'(i << 2), coupling_word[i]);
    couplings_loaded = 1;
  endtask

  task automatic load_map();
    if (map_loaded)
      return;
    map_loaded = 1;
    for (int w = 0; w < 2048; w++)
      if (!map_word[w][39]) begin
        write_ok(BOUNDARY_MAP + 18'(w << 3), map_word[w][31:0]);
        write_ok(BOUNDARY_MAP + 18'(w << 3) + 18'd4, {25'b0, map_word[w][38:32]});
      end
  endtask

  // Every field is written before each start, or the start is refused.
  task automatic write_fields(input int skipped = -1);
    for (int spin = 0; spin < 256; spin++)
      if (spin != skipped)
        write_ok(tile_register(spin / 64, FIELD + spin % 64), setup_word[spin]);
  endtask

  task automatic load_setup();
    write_fields();
    load_registers();
  endtask

  task automatic load_registers();
    for (int tile = 0; tile < 4; tile++) begin
      write_ok(tile_register(tile, SPINS), setup_word[256 + 2 * tile]);
      write_ok(tile_register(tile, SPINS + 1), setup_word[257 + 2 * tile]);
      write_ok(tile_register(tile, NOISE_SEED), setup_word[272 + 2 * tile]);
      write_ok(tile_register(tile, NOISE_SEED + 1), setup_word[273 + 2 * tile]);
      write_ok(tile_register(tile, PICK_SEED), setup_word[280 + tile]);
    end
    for (int w = 0; w < 8; w++)
      write_ok(BOUNDARY_STATE + 18'(4 * w), setup_word[264 + w]);
    for (int step = 0; step < 16; step++)
      write_ok(SCHEDULE + 18'(4 * step), setup_word[290 + step]);
    write_ok(TOP_SEED, setup_word[284]);
    write_ok(STEP_COUNT, setup_word[285]);
    write_ok(INITIAL_ENERGY, setup_word[286]);
    write_ok(DIE_NUMBER, setup_word[287]);
  endtask

  task automatic start_run(input logic [31:0] control);
    write_ok(RUN_CONTROL, control | START);
  endtask

  task automatic set_core_run(input bit value);
    @(posedge core_clk);
    #(SKEW);
    core_run = value;
  endtask

  // POLLING
  task automatic wait_status(input int index, input bit value, input int limit_ns, input string what);
    logic [31:0] status;
    realtime deadline;
    deadline = $realtime + limit_ns;
    do begin
      read_ok(STATUS, status);
      if ($realtime > deadline)
        fatal($sformatf("%s: STATUS %h after %0d ns", what, status, limit_ns));
    end while (status[index] != value);
  endtask

  task automatic wait_trials(input int count, input int limit_ns);
    logic [31:0] trials;
    realtime deadline;
    deadline = $realtime + limit_ns;
    do begin
      read_ok(TRIAL_COUNT, trials);
      if ($realtime > deadline)
        fatal($sformatf("TRIAL_COUNT stays at %0d, waiting for %0d", trials, count));
    end while (int'(trials) < count);
  endtask

  task automatic wait_partner_credits(input int limit_ns, input string what);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (partner.credits != partner.DEPTH) begin
      @(posedge link_clk);
      if ($realtime > deadline) begin
        fail($sformatf("%s: the die holds %0d beats of credit after %0d ns", what, partner.DEPTH - partner.credits,
                       limit_ns));
        return;
      end
    end
  endtask

  // EXPECTED STATE
  bit model_spins [256];
  bit model_best [256];
  int model_running;
  int model_best_energy;
  int model_flips;
  int model_fields [256];

  // Apply the model's flips of trials 0 to applied - 1 to the initial state.
  task automatic replay(input int applied);
    logic [31:0] record;
    for (int i = 0; i < 256; i++) begin
      model_spins[i] = initial_spin(i);
      model_best[i] = initial_spin(i);
    end
    model_running = int'(setup_word[286]);
    model_best_energy = model_running;
    model_flips = 0;
    for (int n = 0; n < applied; n++) begin
      record = trial_record(n);
      if (record[9]) begin
        model_spins[record[7:0]] = !model_spins[record[7:0]];
        model_flips++;
      end
      if (record[10])
        for (int i = 0; i < 256; i++)
          model_best[i] = model_spins[i];
      model_running = int'(expect_word[TRIAL_BASE + 3 * n + 1]);
      model_best_energy = int'(expect_word[TRIAL_BASE + 3 * n + 2]);
    end
  endtask

  task automatic compute_fields(input bit boundary [256]);
    int h;
    for (int i = 0; i < 256; i++) begin
      h = bias(i);
      for (int row = 0; row < 256; row++)
        h += coupling(i, row) * (model_spins[row] ? 1 : -1);
      for (int slot = 0; slot < 256; slot++)
        h += coupling(i, 256 + slot) * (boundary[slot] ? 1 : -1);
      model_fields[i] = h;
    end
  endtask

  function automatic logic [31:0] pack(input bit bits [256], input int word);
    logic [31:0] out;
    for (int b = 0; b < 32; b++)
      out[b] = bits[32 * word + b];
    return out;
  endfunction

  task automatic read_spins(output bit spins [256]);
    logic [31:0] data;
    for (int w = 0; w < 8; w++) begin
      read_ok(SPIN_IMAGE + 18'(4 * w), data);
      for (int b = 0; b < 32; b++)
        spins[32 * w + b] = data[b];
    end
  endtask

  task automatic read_boundary(output bit boundary [256]);
    logic [31:0] data;
    for (int w = 0; w < 8; w++) begin
      read_ok(BOUNDARY_STATE + 18'(4 * w), data);
      for (int b = 0; b < 32; b++)
        boundary[32 * w + b] = data[b];
    end
  endtask

  task automatic check_fields(input string what);
    logic [31:0] data;
    int mismatches = 0;
    for (int i = 0; i < 256; i++) begin
      read_ok(tile_register(i / 64, FIELD + i % 64), data);
      if (data !== 32'(model_fields[i])) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("%s: field of spin %0d read %0d, expected %0d", what, i, $signed(data), model_fields[i]));
      end
    end
    if (mismatches > 4)
      fail($sformatf("%s: %0d fields differ", what, mismatches));
  endtask

  // Compare spins, best spins, energies and the flip count with the replayed model.
  task automatic check_state(input string what, input bit with_fields);
    logic [31:0] data;
    bit boundary [256];
    for (int w = 0; w < 8; w++) begin
      read_ok(SPIN_IMAGE + 18'(4 * w), data);
      check_word($sformatf("%s: spin image word %0d", what, w), data, pack(model_spins, w));
    end
    for (int tile = 0; tile < 4; tile++)
      for (int half = 0; half < 2; half++) begin
        read_ok(tile_register(tile, SPINS + half), data);
        check_word($sformatf("%s: tile %0d spins %0d", what, tile, half), data, pack(model_spins, 2 * tile + half));
        read_ok(tile_register(tile, BEST_SPINS + half), data);
        check_word($sformatf("%s: tile %0d best spins %0d", what, tile, half), data, pack(model_best, 2 * tile + half));
      end
    expect_read(RUNNING_ENERGY, 32'(model_running), {what, ": running energy"});
    expect_read(BEST_ENERGY, 32'(model_best_energy), {what, ": best energy"});
    expect_read(FLIP_COUNT, 32'(model_flips), {what, ": flip count"});
    if (with_fields) begin
      for (int k = 0; k < 256; k++)
        boundary[k] = initial_boundary(k);
      compute_fields(boundary);
      check_fields(what);
    end
  endtask

  // Drop core_run, let the loop settle, and compare with the model at the trial count reached.
  task automatic pause_check(input string what, input bit with_fields);
    logic [31:0] status;
    logic [31:0] trials;
    set_core_run(0);
    repeat (40) @(posedge core_clk);
    read_ok(STATUS, status);
    read_ok(TRIAL_COUNT, trials);
    check(status[4] == 1'b0, {what, ": STATUS does not show core_run low"});
    // A picked flip issues at the next slot even with core_run low, so every trial counted has applied its flip.
    replay(int'(trials));
    check_state($sformatf("%s after %0d trials", what, trials), with_fields);
    if (!status[2])
      check(core_irq == 1'b0, {what, ": core_irq before the schedule ends"});
    set_core_run(1);
  endtask

  task automatic check_final(input string what, input bit seeds);
    logic [31:0] data;
    replay(trial_total());
    check_state(what, 0);
    expect_read(TRIAL_COUNT, 32'(trial_total()), {what, ": trial count"});
    expect_read(CORRECTION_COUNT, 32'h0, {what, ": correction count"});
    for (int i = 0; i < 256; i++)
      model_fields[i] = int'(expect_word[256 + i]);
    check_fields({what, ": fields"});
    if (seeds) begin
      for (int tile = 0; tile < 4; tile++) begin
        expect_read(tile_register(tile, NOISE_SEED), expect_word[532 + 2 * tile], {what, ": noise generator low"});
        expect_read(tile_register(tile, NOISE_SEED + 1), expect_word[533 + 2 * tile], {what, ": noise generator high"});
        expect_read(tile_register(tile, PICK_SEED), expect_word[540 + tile], {what, ": tile pick generator"});
      end
      if (expect_word[545][0])
        expect_read(TOP_SEED, expect_word[544], {what, ": top pick generator"});
    end
  endtask

  task automatic arm_sequence();
    partner.die_number = die_number();
    partner.check_sequence = 1;
    partner.check_toggle = 0;
    partner.gap_allowed = 0;
    partner.expect_index = 0;
    partner.expect_count = 0;
    partner.received_messages = 0;
    for (int n = 0; n < trial_total(); n++)
      if (trial_record(n)[9])
        partner.expect_message[partner.expect_count++] = {1'b1, trial_record(n)[8], 1'b0, 5'(die_number()),
                                                          trial_record(n)[7:0]};
  endtask

  task automatic arm_toggle();
    partner.die_number = die_number();
    partner.check_sequence = 0;
    partner.check_toggle = 1;
    partner.received_messages = 0;
    for (int i = 0; i < 256; i++)
      partner.spin_state[i] = initial_spin(i);
  endtask

  task automatic arm_mapped_traffic();
    int spin_id;
    for (int k = 0; k < 256; k++) begin
      spin_id = (REMOTE_DIE << 8) | k;
      partner.slot_of[k] = int'(map_word[spin_id >> 2][9 * (spin_id & 3) +: 8]);
    end
    for (int k = 0; k < 256; k++) begin
      partner.boundary_expect[k] = initial_boundary(k);
    end
    for (int k = 0; k < 256; k++)
      partner.sent_value[k] = partner.boundary_expect[partner.slot_of[k]];
    partner.mapped_traffic = 1;
    partner.sent_mapped = 0;
  endtask

  task automatic wait_done(input int limit_ns, input string what);
    wait_status(2, 1, limit_ns, {what, ": schedule never ends"});
  endtask

  // Every local flip reached the partner once, and the die's image agrees with them.
  task automatic check_flips_sent(input string what, input bit lossless = 1);
    logic [31:0] flips;
    bit spins [256];
    repeat (200) @(posedge link_clk);
    read_ok(FLIP_COUNT, flips);
    check(lossless ? int'(flips) == partner.received_messages : int'(flips) > partner.received_messages,
          $sformatf("%s: FLIP_COUNT %0d, partner received %0d messages", what, flips, partner.received_messages));
    if (partner.check_sequence)
      check(partner.expect_index == partner.expect_count,
            $sformatf("%s: partner received flips up to %0d of %0d", what, partner.expect_index, partner.expect_count));
    if (partner.check_toggle) begin
      read_spins(spins);
      for (int i = 0; i < 256; i++)
        if (spins[i] != partner.spin_state[i]) begin
          fail($sformatf("%s: spin %0d is %0d, its last flip on the link said %0d", what, i, spins[i],
                         partner.spin_state[i]));
          break;
        end
    end
  endtask

  // Fields against the biases, the local spins and the boundary state read back.
  task automatic check_field_invariant(input string what);
    bit boundary [256];
    bit spins [256];
    read_spins(spins);
    read_boundary(boundary);
    for (int i = 0; i < 256; i++)
      model_spins[i] = spins[i];
    compute_fields(boundary);
    check_fields(what);
  endtask

  task automatic check_boundary_expected(input string what);
    bit boundary [256];
    read_boundary(boundary);
    for (int k = 0; k < 256; k++)
      if (boundary[k] != partner.boundary_expect[k]) begin
        fail($sformatf("%s: boundary slot %0d is %0d, the link last sent %0d", what, k, boundary[k],
                       partner.boundary_expect[k]));
        break;
      end
  endtask

  // every refused window while running
  task automatic refused_writes(input string what, input bit read_back);
    logic [31:0] earlier;
    logic [31:0] later;
    logic [17:0] address [8];
    string name [8];
    address[0] = coupling_address(1, 77, 3);
    name[0] = "coupling";
    address[1] = coupling_address(2, 300, 6);
    name[1] = "remote coupling";
    address[2] = BOUNDARY_MAP + 18'(600 << 3);
    name[2] = "boundary map low";
    address[3] = BOUNDARY_MAP + 18'(600 << 3) + 18'd4;
    name[3] = "boundary map high";
    address[4] = tile_register(2, FIELD + 9);
    name[4] = "field";
    address[5] = tile_register(3, SPINS + 1);
    name[5] = "spins";
    address[6] = BOUNDARY_STATE + 18'd8;
    name[6] = "boundary state";
    address[7] = DIE_NUMBER;
    name[7] = "die number";
    for (int i = 0; i < 8; i++) begin
      if (read_back)
        read_ok(address[i], earlier);
      expect_write(address[i], read_back ? earlier ^ 32'h0000_0015 : 32'h0000_0015, SLVERR,
                   {what, ": refused write to ", name[i]});
      if (read_back) begin
        read_ok(address[i], later);
        check_word({what, ": after a refused write, ", name[i]}, later, earlier);
      end
    end
  endtask

  // Every register that a core reset clears reads 0, tiles included.
  task automatic check_cleared(input string what);
    logic [17:0] control [10];
    for (int tile = 0; tile < 4; tile++)
      for (int index = 0; index <= PICK_SEED; index++)
        expect_read(tile_register(tile, index), 32'h0, $sformatf("%s: tile %0d register %0d", what, tile, index));
    for (int w = 0; w < 8; w++) begin
      expect_read(BOUNDARY_STATE + 18'(4 * w), 32'h0, $sformatf("%s: boundary state word %0d", what, w));
      expect_read(SPIN_IMAGE + 18'(4 * w), 32'h0, $sformatf("%s: spin image word %0d", what, w));
    end
    for (int step = 0; step < 16; step++)
      expect_read(SCHEDULE + 18'(4 * step), 32'h0, $sformatf("%s: schedule step %0d", what, step));
    control = '{RUN_CONTROL, STEP_COUNT, DIE_NUMBER, INITIAL_ENERGY, RUNNING_ENERGY, BEST_ENERGY, TRIAL_COUNT,
                TOP_SEED, FLIP_COUNT, CORRECTION_COUNT};
    for (int i = 0; i < 10; i++)
      expect_read(control[i], 32'h0, $sformatf("%s: register at %h", what, control[i]));
  endtask

  // Host map reads take the map from lookups, so messages wait in the lookup buffer.
  task automatic read_map_until(input realtime end_time, input string what);
    int word;
    word = 0;
    while ($realtime < end_time) begin
      word = (word + 37) % 2048;
      if (!map_word[word][39]) begin
        expect_read(BOUNDARY_MAP + 18'(word << 3), map_word[word][31:0], {what, ", low half"});
        expect_read(BOUNDARY_MAP + 18'(word << 3) + 18'd4, {25'b0, map_word[word][38:32]}, {what, ", high half"});
      end
    end
  endtask

  // TESTS
  task automatic test_anneal();
    logic [31:0] data;
    logic [31:0] status;
    load_vectors("anneal", 1);
    partner_defaults();
    power_on();
    load_couplings();
    load_setup();
    for (int i = 0; i < 16; i++)
      expect_read(18'((i * 1021 % 16384) << 2), coupling_word[i * 1021 % 16384], "coupling read back");

    // sweep with core_run low
    start_run(control_word());
    expect_write(tile_register(1, FIELD + 5), 32'h0000_0123, SLVERR, "field write during the sweep");
    read_ok(STATUS, status);
    check(status[0] && status[1], $sformatf("STATUS %h just after start, expected running and sweeping", status));
    wait_status(1, 0, 5000, "sweep");
    expect_read(TRIAL_COUNT, 0, "trials with core_run low");
    for (int i = 0; i < 256; i++)
      model_fields[i] = int'(expect_word[i]);
    check_fields("fields after the sweep");
    refused_writes("running after the sweep", 1);
    expect_write(SCHEDULE + 18'd4, setup_word[291], OKAY, "schedule write while running");
    expect_write(RUN_CONTROL + 18'd4, 32'h0, OKAY, "STATUS write while running");

    // trials with pauses
    set_core_run(1);
    #400;
    pause_check("first pause", 1);
    expect_read(coupling_address(3, 401, 5), coupling_word[3 * 4096 + 401 * 8 + 5], "coupling read while running");
    expect_read(coupling_address(0, 17, 0), coupling_word[17 * 8], "coupling read while running");
    expect_read(coupling_address(1, 300, 1), coupling_word[4096 + 300 * 8 + 1], "remote coupling read while running");
    #900;
    pause_check("second pause", 0);
    set_core_run(0);
    repeat (40) @(posedge core_clk);
    refused_writes("running and paused", 1);
    set_core_run(1);
    #600;
    pause_check("third pause", 1);

    // schedule end
    wait_done(20000, "anneal");
    check(partner.received_beats == 0, "beats on link_tx with the link disabled");
    repeat (4) @(posedge core_clk);
    check(core_irq == 1'b1, "core_irq low after the schedule ended");
    check_final("anneal", 1);
    refused_writes("running after the schedule", 0);
    write_ok(RUN_CONTROL, control_word() | STOP);
    read_ok(STATUS, status);
    check(status[0] == 1'b0 && status[2] == 1'b1, $sformatf("STATUS %h after stop", status));
    expect_write(tile_register(1, FIELD + 5), 32'h0000_0123, OKAY, "field write after stop");
    expect_read(tile_register(1, FIELD + 5), 32'h0000_0123, "field after stop");
    write_ok(STATUS, 32'h4);
    repeat (4) @(posedge core_clk);
    check(core_irq == 1'b0, "core_irq stays high after done was cleared");
    read_ok(STATUS, status);
    check(status[2] == 1'b0, "done survives its write-one-to-clear");
  endtask

  // Cases whose accepts sit on the threshold and tie boundaries, each compared with the model.
  task automatic test_boundary();
    string names [2];
    names = '{"threshold", "tie"};
    partner_defaults();
    power_on();
    load_couplings();
    for (int i = 0; i < 2; i++) begin
      load_vectors(names[i], 1);
      load_setup();
      start_run(control_word());
      set_core_run(1);
      for (int k = 0; k < 24; k++) begin
        int word;
        word = (k * 2731 + 977) % 16384;
        expect_read(18'(word << 2), coupling_word[word], "coupling read during a boundary case");
      end
      wait_done(20000, names[i]);
      check_final(names[i], 1);
      write_ok(RUN_CONTROL, STOP);
      set_core_run(0);
    end
  endtask

  task automatic test_capture();
    logic [31:0] first;
    logic [31:0] second;
    load_vectors("capture", 1);
    partner_defaults();
    partner.grant_mode = partner.GRANT_CAPPED;
    partner.grant_cap = 6;
    power_on();
    arm_sequence();
    load_couplings();
    load_setup();
    start_run(control_word());
    set_core_run(1);

    // TX credit exhaustion stalls the trials
    wait_trials(20, 20000);
    do begin
      read_ok(TRIAL_COUNT, first);
      #500;
      read_ok(TRIAL_COUNT, second);
    end while (second != first && int'(second) < trial_total());
    check(int'(second) < trial_total(), "trials never stalled without TX credit");
    check(partner.received_beats == 6, $sformatf("%0d beats sent on 6 credits", partner.received_beats));
    pause_check("stalled on TX credit", 1);

    partner.grant_mode = partner.GRANT_FULL;
    #800;
    pause_check("after credits return", 0);
    wait_done(20000, "capture");
    check_final("capture", 1);
    check_flips_sent("capture");
  endtask

  // A beat beyond the credit while the sweep holds the queue is dropped.
  task automatic beat_without_credit();
    logic [31:0] status;
    int pulses;
    do begin
      pulses = partner.credit_pulses;
      repeat (40) @(posedge link_clk);
    end while (partner.credits != 0 || partner.credit_pulses != pulses);
    read_ok(STATUS, status);
    check(status[1] == 1'b1 && status[3] == 1'b0, $sformatf("STATUS %h with the receive FIFO full", status));
    partner.send_without_credit = 1;
    repeat (20) @(posedge link_clk);
    read_ok(STATUS, status);
    check(status[1] == 1'b1, "sweep ended before the beat without credit, the drop went untested");
    check(status[3] == 1'b1, $sformatf("STATUS %h after a beat without credit, link fault expected", status));
    check(core_irq == 1'b1, "core_irq low with a link fault enabled");
    write_ok(STATUS, 32'h8);
  endtask

  // While no trial issues, the partner keeps sending and its credits keep returning.
  task automatic credits_while_idle(input string what);
    logic [31:0] trials [2];
    logic [31:0] corrections [2];
    int pulses;
    repeat (40) @(posedge core_clk);
    read_ok(TRIAL_COUNT, trials[0]);
    read_ok(CORRECTION_COUNT, corrections[0]);
    pulses = partner.credit_pulses;
    #1500;
    pulses = partner.credit_pulses - pulses;
    read_ok(TRIAL_COUNT, trials[1]);
    read_ok(CORRECTION_COUNT, corrections[1]);
    check(trials[1] == trials[0], $sformatf("trials issued %s", what));
    check(pulses >= 500, $sformatf("%0d credits returned in 1.5 us %s", pulses, what));
    check(corrections[1] - corrections[0] >= 1000,
          $sformatf("%0d corrections in 1.5 us %s", corrections[1] - corrections[0], what));
  endtask

  task automatic test_workload();
    logic [31:0] flips [2];
    logic [31:0] trials [2];
    logic [31:0] corrections [2];
    logic [31:0] data;
    logic [31:0] field_before [256];
    longint mark;
    longint window;
    real cycles_per_trial;
    real corrections_per_trial;
    load_vectors("workload", 0);
    partner_defaults();
    partner.grant_mode = partner.GRANT_FULL;
    power_on();
    arm_toggle();
    arm_mapped_traffic();
    load_couplings();
    load_map();
    load_setup();
    start_run(control_word());
    partner.send_enable = 1;
    beat_without_credit();
    wait_status(1, 0, 5000, "sweep");
    set_core_run(1);
    wait_trials(100, 20000);

    // Counters are read at the same phase 4500 AXI cycles apart, a whole number of 9-cycle trials.
    window = 4500;
    @(posedge axi_clk);
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    mark = axi_cycles;
    read_ok(FLIP_COUNT, flips[0]);
    read_ok(TRIAL_COUNT, trials[0]);
    read_ok(CORRECTION_COUNT, corrections[0]);
    while (axi_cycles < mark + window)
      @(posedge axi_clk);
    read_ok(FLIP_COUNT, flips[1]);
    read_ok(TRIAL_COUNT, trials[1]);
    read_ok(CORRECTION_COUNT, corrections[1]);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    check(trials[1] - trials[0] == flips[1] - flips[0],
          $sformatf("%0d trials gave %0d flips at the highest temperature", trials[1] - trials[0], flips[1] - flips[0]));
    cycles_per_trial = 2.0 * real'(window) / real'(flips[1] - flips[0]);
    corrections_per_trial = real'(corrections[1] - corrections[0]) / real'(trials[1] - trials[0]);
    $display("FIGURE cycles_per_trial %0.2f", cycles_per_trial);
    $display("FIGURE corrections_per_trial %0.2f", corrections_per_trial);
    check(cycles_per_trial <= 9.0, $sformatf("local flips %0.2f cycles apart, the loop is 9", cycles_per_trial));
    check(corrections_per_trial >= 8.0, $sformatf("%0.2f corrections per trial, 8 expected", corrections_per_trial));

    // credits with core_run low, then after the schedule ends
    set_core_run(0);
    credits_while_idle("with core_run low");
    set_core_run(1);
    wait_done(20000, "workload");
    read_ok(TRIAL_COUNT, data);
    check(int'(data) == trial_total(), $sformatf("TRIAL_COUNT %0d at the end", data));
    credits_while_idle("after the schedule ended");
    read_map_until($realtime + 1500, "map reads while corrections drain");

    // every mapped message applied once, fields consistent
    partner.send_enable = 0;
    wait_partner_credits(5000, "workload drain");
    repeat (100) @(posedge core_clk);
    check_flips_sent("workload");
    expect_read(CORRECTION_COUNT, 32'(partner.sent_mapped), "corrections against mapped messages sent");
    check_boundary_expected("workload");
    check_field_invariant("fields after corrections");

    // stopped, corrections reach the boundary state alone
    write_ok(RUN_CONTROL, STOP);
    for (int i = 0; i < 256; i++)
      read_ok(tile_register(i / 64, FIELD + i % 64), field_before[i]);
    read_ok(CORRECTION_COUNT, corrections[0]);
    partner.send_enable = 1;
    read_map_until($realtime + 600, "map reads while stopped");
    partner.send_enable = 0;
    wait_partner_credits(5000, "stopped drain");
    repeat (100) @(posedge core_clk);
    expect_read(CORRECTION_COUNT, corrections[0], "corrections counted while stopped");
    check_boundary_expected("stopped");
    for (int i = 0; i < 256; i++) begin
      read_ok(tile_register(i / 64, FIELD + i % 64), data);
      if (data !== field_before[i]) begin
        fail($sformatf("field of spin %0d moved while stopped", i));
        break;
      end
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    logic [1:0] response;
    int beats;
    load_vectors("short", 1);
    partner_defaults();
    partner.grant_mode = partner.GRANT_CAPPED;
    partner.grant_cap = 4;
    power_on();
    arm_sequence();
    load_couplings();
    load_map();
    load_setup();
    partner.mapped_traffic = 0;
    partner.send_limit = 40;
    start_run(control_word());
    partner.send_enable = 1;
    set_core_run(1);
    wait_trials(40, 20000);
    check(partner.credits < partner.DEPTH, "receive FIFO empty before the core reset");

    // Reset the core domain just after a coupling read is accepted.
    fork
      read_word(coupling_address(2, 40, 1), data, response);
      begin
        @(posedge axi_clk iff (s_axi_arvalid && s_axi_arready));
        #0.3;
        core_rst_n = 1'b0;
      end
    join
    check(response == SLVERR, $sformatf("read cut by the core reset answered %0d", response));
    set_core_run(0);
    repeat (30) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    expect_read(coupling_address(2, 40, 1), coupling_word[2 * 4096 + 40 * 8 + 1], "first read after the core reset");
    read_ok(STATUS, data);
    check(data[3:0] == 4'h0, $sformatf("STATUS %h after the core reset", data));
    check_cleared("after the core reset");

    // flushed receive beats return their credit, the transmit FIFO is gone
    partner.send_enable = 0;
    wait_partner_credits(3000, "core reset");
    beats = partner.received_beats;
    partner.grant_mode = partner.GRANT_FULL;
    #500;
    check(partner.received_beats == beats, "flips sent from before the core reset");

    // restart, then again after a quiet core reset with all TX credit held by the die
    for (int pass = 0; pass < 2; pass++) begin
      load_setup();
      arm_sequence();
      partner.send_enable = 1;
      start_run(control_word());
      set_core_run(1);
      wait_done(20000, "restart after a core reset");
      check_final($sformatf("restart %0d", pass), 1);
      check_flips_sent($sformatf("restart %0d", pass));
      partner.send_enable = 0;
      wait_partner_credits(3000, "restart");
      set_core_run(0);
      #3.3;
      core_rst_n = 1'b0;
      #25.1;
      core_rst_n = 1'b1;
      expect_write(DIE_NUMBER, 32'h15, OKAY, "first write after the core reset");
      expect_read(DIE_NUMBER, 32'h15, "die number written first after the core reset");
    end

    // Reset the core domain just after a write is accepted.
    fork
      write_word(INITIAL_ENERGY, 32'h600D_CAFE, response);
      begin
        @(posedge axi_clk iff (s_axi_wvalid && s_axi_wready));
        #0.3;
        core_rst_n = 1'b0;
      end
    join
    check(response == SLVERR, $sformatf("write cut by the core reset answered %0d", response));
    repeat (30) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    expect_write(DIE_NUMBER, 32'h0B, OKAY, "first write after a cut write");
    expect_read(DIE_NUMBER, 32'h0B, "die number written first after a cut write");
    expect_write(TOP_SEED, 32'h0000_2345, OKAY, "second write after a cut write");
    expect_read(TOP_SEED, 32'h0000_2345, "top seed written after a cut write");
    expect_read(DIE_NUMBER, 32'h0B, "die number after a cut write");

    // Reset the core domain while a read, then a write, is with the core.
    fork
      read_word(tile_register(1, FIELD + 7), data, response);
      begin
        @(posedge axi_clk iff (s_axi_arvalid && s_axi_arready));
        @(posedge axi_clk);
        #0.3;
        core_rst_n = 1'b0;
      end
    join
    check(response == SLVERR && data == 32'h0,
          $sformatf("read cut at the core answered %0d with %h", response, data));
    repeat (30) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    fork
      write_word(INITIAL_ENERGY, 32'h0000_0DAD, response);
      begin
        @(posedge axi_clk iff (s_axi_wvalid && s_axi_wready));
        @(posedge axi_clk);
        #0.3;
        core_rst_n = 1'b0;
      end
    join
    check(response == SLVERR, $sformatf("write cut at the core answered %0d", response));
    repeat (30) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    expect_read(DIE_NUMBER, 32'h0, "first read after a write cut at the core");
  endtask

  task automatic test_reset_axi();
    logic [31:0] data;
    logic [31:0] trials;
    load_vectors("anneal", 1);
    partner_defaults();
    partner.grant_mode = partner.GRANT_CAPPED;
    partner.grant_cap = 4;
    power_on();
    arm_sequence();
    load_couplings();
    load_map();
    load_setup();
    partner.mapped_traffic = 0;
    partner.send_limit = 40;
    start_run(control_word() | LINK_ENABLE);
    partner.send_enable = 1;
    set_core_run(1);
    wait_trials(50, 20000);
    read_ok(TRIAL_COUNT, trials);

    // Reset the AXI domain just after a write is accepted.
    @(posedge axi_clk);
    #(SKEW);
    s_axi_awaddr = SCHEDULE;
    s_axi_wdata = setup_word[290];
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    write_pending = 1;
    fork
      begin
        @(posedge axi_clk iff s_axi_awready);
        #(SKEW);
        s_axi_awvalid = 1'b0;
      end
      begin
        @(posedge axi_clk iff s_axi_wready);
        #(SKEW);
        s_axi_wvalid = 1'b0;
      end
    join
    #0.2;
    axi_rst_n = 1'b0;
    write_pending = 0;
    repeat (12) @(posedge axi_clk);
    #0.7;
    axi_rst_n = 1'b1;
    expect_read(DIE_NUMBER, 32'(die_number()), "first read after the AXI reset");
    read_ok(TRIAL_COUNT, data);
    check(data > trials, "trials stopped across the AXI reset");
    partner.grant_mode = partner.GRANT_FULL;
    wait_done(20000, "AXI reset");
    check_final("after the AXI reset", 1);
    check_flips_sent("after the AXI reset");
    partner.send_enable = 0;
    wait_partner_credits(3000, "AXI reset");
  endtask

  task automatic test_reset_link();
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] second;
    int pulses;
    load_vectors("capture", 1);
    partner_defaults();
    partner.grant_mode = partner.GRANT_CAPPED;
    partner.grant_cap = 4;
    power_on();
    arm_sequence();
    load_couplings();
    load_map();
    load_setup();
    partner.mapped_traffic = 0;
    partner.send_limit = 40;
    start_run(control_word());
    partner.send_enable = 1;
    set_core_run(1);
    wait_trials(40, 20000);
    check(partner.credits < partner.DEPTH, "receive FIFO empty before the link reset");

    // While the link side is in reset the transmit path is full and trials stop.
    @(posedge link_clk);
    #0.45;
    link_rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    read_ok(TRIAL_COUNT, first);
    #150;
    read_ok(TRIAL_COUNT, second);
    check(second == first, "trials issued while the link was in reset");
    partner.grant_mode = partner.GRANT_FULL;
    @(posedge link_clk);
    #0.45;
    link_rst_n = 1'b1;
    read_ok(STATUS, data);
    check(data[3] == 1'b1, $sformatf("STATUS %h after a link reset, link fault expected", data));
    check(core_irq == 1'b1, "core_irq low after a link reset");
    pulses = partner.credit_pulses;
    #400;
    check(partner.credit_pulses - pulses >= partner.DEPTH,
          $sformatf("%0d credits granted in 400 ns after the link reset", partner.credit_pulses - pulses));
    wait_done(20000, "link reset");
    check_final("after the link reset", 1);
    check_flips_sent("after the link reset", 0);
    check(partner.gaps <= 1, $sformatf("%0d gaps in the flip sequence", partner.gaps));
    partner.send_enable = 0;
    wait_partner_credits(3000, "link reset");
    write_ok(STATUS, 32'hC);
    repeat (4) @(posedge core_clk);
    check(core_irq == 1'b0, "core_irq stays high after done and link fault were cleared");
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] earlier [4];
    logic [1:0] response;
    logic [31:0] trials;
    load_vectors("axi", 0);
    partner_defaults();
    power_on();

    // halves of one macro word in both orders
    for (int order = 0; order < 2; order++)
      for (int row = 5; row <= 300; row += 295) begin
        write_ok(coupling_address(2, row, 2 + order), 32'h1357_9BDF ^ 32'(row + order));
        write_ok(coupling_address(2, row, 3 - order), 32'h2468_ACE0 ^ 32'(row + order));
        expect_read(coupling_address(2, row, 2 + order), 32'h1357_9BDF ^ 32'(row + order), "coupling half written first");
        expect_read(coupling_address(2, row, 3 - order), 32'h2468_ACE0 ^ 32'(row + order), "coupling half written last");
      end
    read_ok(coupling_address(1, 9, 4), earlier[0]);
    write_ok(coupling_address(1, 9, 5), 32'hA5A5_0F0F);
    expect_read(coupling_address(1, 9, 4), earlier[0], "coupling half left alone");
    write_ok(coupling_address(1, 9, 4), 32'h0F0F_A5A5);
    expect_read(coupling_address(1, 9, 5), 32'hA5A5_0F0F, "coupling half left alone");

    // one half of every macro, read back before the other half is written
    for (int tile = 0; tile < 4; tile++)
      for (int bank = 0; bank < 2; bank++)
        for (int macro = 0; macro < 4; macro++) begin
          int row;
          logic [31:0] pattern;
          row = 256 * bank + 40 * macro + 8 * tile + 3;
          pattern = 32'h5A3C_96E1 ^ 32'((tile << 12) | (bank << 8) | (macro << 4));
          write_ok(coupling_address(tile, row, 2 * macro), pattern);
          expect_read(coupling_address(tile, row, 2 * macro), pattern, "low half written alone");
          write_ok(coupling_address(tile, row, 2 * macro + 1), ~pattern);
          expect_read(coupling_address(tile, row, 2 * macro + 1), ~pattern, "high half written after the low");
          expect_read(coupling_address(tile, row, 2 * macro), pattern, "low half after the high was written");
          write_ok(coupling_address(tile, row + 1, 2 * macro + 1), pattern);
          expect_read(coupling_address(tile, row + 1, 2 * macro + 1), pattern, "high half written alone");
          write_ok(coupling_address(tile, row + 1, 2 * macro), ~pattern);
          expect_read(coupling_address(tile, row + 1, 2 * macro), ~pattern, "low half written after the high");
          expect_read(coupling_address(tile, row + 1, 2 * macro + 1), pattern, "high half after the low was written");
        end
    for (int tile = 0; tile < 4; tile++)
      for (int bank = 0; bank < 2; bank++)
        for (int macro = 0; macro < 4; macro++) begin
          int row;
          logic [31:0] pattern;
          row = 256 * bank + 40 * macro + 8 * tile + 3;
          pattern = 32'h5A3C_96E1 ^ 32'((tile << 12) | (bank << 8) | (macro << 4));
          expect_read(coupling_address(tile, row, 2 * macro), pattern, "low half after every macro was written");
          expect_read(coupling_address(tile, row + 1, 2 * macro), ~pattern, "low half after every macro was written");
        end

    // boundary map halves in both orders
    write_ok(BOUNDARY_MAP + 18'(700 << 3), 32'hCAFE_1234);
    write_ok(BOUNDARY_MAP + 18'(700 << 3) + 18'd4, 32'h55);
    write_ok(BOUNDARY_MAP + 18'(701 << 3) + 18'd4, 32'h2A);
    write_ok(BOUNDARY_MAP + 18'(701 << 3), 32'h1234_CAFE);
    expect_read(BOUNDARY_MAP + 18'(700 << 3), 32'hCAFE_1234, "map low half");
    expect_read(BOUNDARY_MAP + 18'(700 << 3) + 18'd4, 32'h55, "map high half");
    expect_read(BOUNDARY_MAP + 18'(701 << 3), 32'h1234_CAFE, "map low half");
    expect_read(BOUNDARY_MAP + 18'(701 << 3) + 18'd4, 32'h2A, "map high half");

    // addresses in no window
    begin
      logic [17:0] hole [9];
      hole = '{18'h11000, 18'h1FFFC, 18'h24000, 18'h30040, 18'h300FC, 18'h30140, 18'h301FC, 18'h30230, 18'h3FFFC};
      for (int i = 0; i < 9; i++) begin
        read_word(hole[i], data, response);
        check(response == DECERR && data == 0, $sformatf("read of %h answered %0d with %h", hole[i], response, data));
        expect_write(hole[i], 32'hFFFF_FFFF, DECERR, "write in no window");
      end
    end

    // partial strobes and read-only registers
    write_ok(INITIAL_ENERGY, 32'h1234_5678);
    for (int strobe = 0; strobe < 15; strobe++) begin
      write_strobe(INITIAL_ENERGY, 32'hFFFF_FFFF, 4'(strobe), response);
      check(response == SLVERR, $sformatf("write with WSTRB %h answered %0d", strobe, response));
    end
    expect_read(INITIAL_ENERGY, 32'h1234_5678, "INITIAL_ENERGY after partial strobes");
    begin
      logic [17:0] read_only [10];
      read_only[0] = RUNNING_ENERGY;
      read_only[1] = BEST_ENERGY;
      read_only[2] = TRIAL_COUNT;
      read_only[3] = FLIP_COUNT;
      read_only[4] = CORRECTION_COUNT;
      read_only[5] = STEP_INDEX;
      read_only[6] = SPIN_IMAGE;
      read_only[7] = SPIN_IMAGE + 18'h1C;
      read_only[8] = tile_register(0, BEST_SPINS);
      read_only[9] = tile_register(3, BEST_SPINS + 1);
      for (int i = 0; i < 10; i++) begin
        read_ok(read_only[i], earlier[0]);
        expect_write(read_only[i], ~earlier[0], SLVERR, "write to a read-only register");
        expect_read(read_only[i], earlier[0], "read-only register after a write");
      end
    end

    // register contents
    write_ok(tile_register(1, FIELD + 3), 32'h000A_BCDE);
    expect_read(tile_register(1, FIELD + 3), 32'hFFFA_BCDE, "field sign extension");
    write_ok(tile_register(1, FIELD + 4), 32'hFFF0_1234);
    expect_read(tile_register(1, FIELD + 4), 32'h0000_1234, "field keeps bits 19 to 0");
    write_ok(tile_register(2, SPINS), 32'hDEAD_BEEF);
    expect_read(SPIN_IMAGE + 18'h10, 32'hDEAD_BEEF, "spin write sets the image");
    write_ok(tile_register(3, NOISE_SEED + 1), 32'h8765_4321);
    expect_read(tile_register(3, NOISE_SEED + 1), 32'h8765_4321, "noise seed");
    write_ok(tile_register(0, PICK_SEED), 32'h0BAD_F00D);
    expect_read(tile_register(0, PICK_SEED), 32'h0BAD_F00D, "pick seed");
    write_ok(TOP_SEED, 32'h7777_1111);
    expect_read(TOP_SEED, 32'h7777_1111, "top seed");
    write_ok(DIE_NUMBER, 32'hFFFF_FFFF);
    expect_read(DIE_NUMBER, 32'h1F, "die number keeps bits 4 to 0");
    write_ok(RUN_CONTROL, 32'h3C);
    expect_read(RUN_CONTROL, 32'h3C, "run control bits 2 to 5");
    write_ok(RUN_CONTROL, 32'h0);

    // write and read waiting in one cycle: the write goes first
    @(posedge axi_clk);
    #(SKEW);
    s_axi_awaddr = INITIAL_ENERGY;
    s_axi_wdata = 32'h0BEE_F000;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = INITIAL_ENERGY;
    s_axi_arvalid = 1'b1;
    write_pending = 1;
    read_pending = 1;
    fork
      begin
        @(posedge axi_clk iff s_axi_awready);
        #(SKEW);
        s_axi_awvalid = 1'b0;
      end
      begin
        @(posedge axi_clk iff s_axi_wready);
        #(SKEW);
        s_axi_wvalid = 1'b0;
      end
      begin
        @(posedge axi_clk iff s_axi_arready);
        #(SKEW);
        s_axi_arvalid = 1'b0;
      end
      begin
        @(posedge axi_clk iff s_axi_bvalid);
        check(s_axi_bresp == OKAY, "write beside a read answered an error");
        write_pending = 0;
      end
      begin
        @(posedge axi_clk iff s_axi_rvalid);
        check_word("read waiting beside a write", s_axi_rdata, 32'h0BEE_F000);
        read_pending = 0;
      end
    join

    // back-to-back reads, and writes behind a held response
    begin
      logic [17:0] address [8];
      logic [31:0] expected [8];
      logic [1:0] responses [8];
      address = '{INITIAL_ENERGY, TOP_SEED, DIE_NUMBER, 0, INITIAL_ENERGY, 0, TOP_SEED, DIE_NUMBER};
      address[3] = tile_register(3, NOISE_SEED + 1);
      address[5] = tile_register(0, PICK_SEED);
      expected = '{32'h0BEE_F000, 32'h7777_1111, 32'h1F, 32'h8765_4321, 32'h0BEE_F000, 32'h0BAD_F00D, 32'h7777_1111,
                   32'h1F};
      read_back_to_back(8, address, expected, "reads back to back");
      address = '{RUNNING_ENERGY, INITIAL_ENERGY, TOP_SEED, 18'h30230, DIE_NUMBER, FLIP_COUNT, TOP_SEED, 18'h0};
      expected = '{32'h0, 32'h0000_0033, 32'h0000_4444, 32'h0, 32'h0000_0007, 32'h0, 32'h0000_5555, 32'h0};
      responses = '{SLVERR, OKAY, OKAY, DECERR, OKAY, SLVERR, OKAY, OKAY};
      address[7] = coupling_address(2, 5, 2);
      expected[7] = 32'h1357_9BDF ^ 32'd6;
      write_back_to_back(8, address, expected, responses, 12, "writes back to back");
      expect_read(INITIAL_ENERGY, 32'h0000_0033, "INITIAL_ENERGY written back to back");
      expect_read(TOP_SEED, 32'h0000_5555, "TOP_SEED written twice back to back");
      expect_read(DIE_NUMBER, 32'h0000_0007, "DIE_NUMBER written back to back");
      expect_read(coupling_address(2, 5, 2), 32'h1357_9BDF ^ 32'd6, "coupling written back to back");
      write_back_to_back(2, '{RUNNING_ENERGY, INITIAL_ENERGY, 0, 0, 0, 0, 0, 0}, '{32'h1, 32'h0BEE_F000, 0, 0, 0, 0, 0, 0},
                         '{SLVERR, OKAY, OKAY, OKAY, OKAY, OKAY, OKAY, OKAY}, 40, "write behind a held SLVERR");
      address = '{INITIAL_ENERGY, TOP_SEED, DIE_NUMBER, 0, 0, 0, 0, 0};
      expected = '{32'h0BEE_F000, 32'h7777_1111, 32'h1F, 0, 0, 0, 0, 0};
      write_back_to_back(3, address, expected, '{OKAY, OKAY, OKAY, OKAY, OKAY, OKAY, OKAY, OKAY}, 0,
                         "writes back to back, BREADY high");
    end

    // W before AW, and AW before W
    @(posedge axi_clk);
    #(SKEW);
    s_axi_wdata = 32'h0000_0011;
    s_axi_wvalid = 1'b1;
    write_pending = 1;
    fork
      begin
        repeat (5) @(posedge axi_clk);
        #(SKEW);
        s_axi_awaddr = INITIAL_ENERGY;
        s_axi_awvalid = 1'b1;
        @(posedge axi_clk iff s_axi_awready);
        #(SKEW);
        s_axi_awvalid = 1'b0;
      end
      begin
        @(posedge axi_clk iff s_axi_wready);
        #(SKEW);
        s_axi_wvalid = 1'b0;
      end
    join
    @(posedge axi_clk iff s_axi_bvalid);
    check(s_axi_bresp == OKAY, "write with W first answered an error");
    write_pending = 0;
    expect_read(INITIAL_ENERGY, 32'h11, "write with W first");
    @(posedge axi_clk);
    #(SKEW);
    s_axi_awaddr = INITIAL_ENERGY;
    s_axi_awvalid = 1'b1;
    write_pending = 1;
    fork
      begin
        @(posedge axi_clk iff s_axi_awready);
        #(SKEW);
        s_axi_awvalid = 1'b0;
      end
      begin
        repeat (5) @(posedge axi_clk);
        #(SKEW);
        s_axi_wdata = 32'h0000_0022;
        s_axi_wvalid = 1'b1;
        @(posedge axi_clk iff s_axi_wready);
        #(SKEW);
        s_axi_wvalid = 1'b0;
      end
    join
    // response held while bready is low
    s_axi_bready = 1'b0;
    @(posedge axi_clk iff s_axi_bvalid);
    repeat (6) begin
      @(posedge axi_clk);
      check(s_axi_bvalid == 1'b1, "BVALID dropped before BREADY");
    end
    #(SKEW);
    s_axi_bready = 1'b1;
    @(posedge axi_clk iff s_axi_bvalid);
    write_pending = 0;
    @(posedge axi_clk);
    #(SKEW);
    s_axi_rready = 1'b0;
    s_axi_araddr = INITIAL_ENERGY;
    s_axi_arvalid = 1'b1;
    read_pending = 1;
    @(posedge axi_clk iff s_axi_arready);
    #(SKEW);
    s_axi_arvalid = 1'b0;
    @(posedge axi_clk iff s_axi_rvalid);
    repeat (6) begin
      @(posedge axi_clk);
      check(s_axi_rvalid == 1'b1 && s_axi_rdata == 32'h22, "read data not held while RREADY is low");
    end
    #(SKEW);
    s_axi_rready = 1'b1;
    @(posedge axi_clk iff s_axi_rvalid);
    read_pending = 0;

    // start and stop
    load_vectors("axi", 0);
    load_setup();
    write_ok(RUN_CONTROL, START | STOP);
    read_ok(STATUS, data);
    check(data[0] == 1'b0, "start with stop set started the core");
    set_core_run(1);
    repeat (4) @(posedge core_clk);
    read_ok(STATUS, data);
    check(data[4] == 1'b1, "STATUS does not show core_run high");
    set_core_run(0);
    start_run(control_word());
    refused_writes("sweep", 0);
    wait_status(1, 0, 5000, "sweep");
    refused_writes("running", 1);
    set_core_run(1);
    wait_trials(50, 20000);
    write_ok(RUN_CONTROL, control_word() | START);
    read_ok(TRIAL_COUNT, trials);
    check(int'(trials) >= 50, "start while running restarted the counts");
    write_ok(STEP_COUNT, setup_word[285]);
    write_ok(RUN_CONTROL, control_word() | START | STOP);
    read_ok(STATUS, data);
    check(data[0] == 1'b0, "start with stop set while running kept the core running");
    expect_write(tile_register(0, FIELD), 32'h5, OKAY, "field write after stop");
    expect_read(tile_register(0, FIELD), 32'h5, "field after stop");

    // steps beyond STEP_COUNT and steps without trials are skipped
    begin
      int trials [16];
      int total;
      trials = '{3, 0, 2, 0, 0, 4, 1, 0, 5, 0, 2, 0, 0, 1, 0, 3};
      for (int step = 0; step < 16; step++)
        write_ok(SCHEDULE + 18'(4 * step), {16'(trials[step]), 16'(97 + 7 * step)});
      for (int count = 1; count <= 16; count += 5) begin
        total = 0;
        for (int step = 0; step < count; step++)
          total += trials[step];
        write_ok(STEP_COUNT, 32'(count));
        set_core_run(1);
        write_fields();
        start_run(control_word());
        wait_done(5000, $sformatf("schedule of %0d steps", count));
        expect_read(TRIAL_COUNT, 32'(total), $sformatf("trials of the first %0d steps", count));
        write_ok(RUN_CONTROL, STOP);
        write_ok(STATUS, 32'h4);
      end
      for (int step = 0; step < 16; step++)
        write_ok(SCHEDULE + 18'(4 * step), {16'(step == 15 ? 6 : 0), 16'(11 * step)});
      write_ok(STEP_COUNT, 32'd15);
      write_fields();
      start_run(control_word());
      wait_done(5000, "schedule whose trials lie beyond STEP_COUNT");
      expect_read(TRIAL_COUNT, 32'h0, "trials of steps beyond STEP_COUNT");
      write_ok(RUN_CONTROL, STOP);
      write_ok(STEP_COUNT, 32'd16);
      write_fields();
      start_run(control_word());
      wait_done(5000, "schedule with its trials in step 15");
      expect_read(TRIAL_COUNT, 32'd6, "trials of step 15");
      write_ok(RUN_CONTROL, STOP);
      write_ok(STATUS, 32'h4);
      set_core_run(0);
    end

    // empty schedule
    write_ok(STEP_COUNT, 0);
    write_fields();
    start_run(control_word());
    wait_done(5000, "empty schedule");
    expect_read(TRIAL_COUNT, 0, "trials of an empty schedule");
    repeat (4) @(posedge core_clk);
    check(core_irq == 1'b1, "core_irq low after an empty schedule");
    write_ok(RUN_CONTROL, STOP);
    write_ok(STATUS, 32'h4);
    repeat (4) @(posedge core_clk);
    check(core_irq == 1'b0, "core_irq high after done was cleared");
    set_core_run(0);
  endtask

  // BOARD HELPERS
  function automatic int spin_sign(input bit value);
    return value ? 1 : -1;
  endfunction

  function automatic int slot_of_remote(input int spin);
    int spin_id;
    spin_id = (REMOTE_DIE << 8) | spin;
    return int'(map_word[spin_id >> 2][9 * (spin_id & 3) +: 8]);
  endfunction

  function automatic logic [31:0] remote_flip(input int spin, input bit value);
    return {16'h0, 1'b1, value, 1'b0, 5'(REMOTE_DIE), 8'(spin)};
  endfunction

  // Send one beat ahead of other traffic and wait until the die has freed it.
  task automatic send_chosen(input logic [31:0] beat, input string what);
    partner.chosen_beats.push_back(beat);
    wait (partner.chosen_beats.size() == 0);
    wait_partner_credits(2000, what);
    repeat (50) @(posedge core_clk);
  endtask

  function automatic int field_of(input int spin, input bit spins [256], input bit boundary [256]);
    int h;
    h = bias(spin);
    for (int row = 0; row < 256; row++)
      h += coupling(spin, row) * spin_sign(spins[row]);
    for (int slot = 0; slot < 256; slot++)
      h += coupling(spin, 256 + slot) * spin_sign(boundary[slot]);
    return h;
  endfunction

  // Energy of the die's spins with the remote spins held at the boundary state.
  function automatic int energy_of(input bit spins [256], input bit boundary [256]);
    int total;
    int external;
    total = 0;
    for (int a = 0; a < 256; a++) begin
      external = bias(a);
      for (int slot = 0; slot < 256; slot++)
        external += coupling(a, 256 + slot) * spin_sign(boundary[slot]);
      total -= external * spin_sign(spins[a]);
      for (int b = a + 1; b < 256; b++)
        total -= coupling(a, b) * spin_sign(spins[a]) * spin_sign(spins[b]);
    end
    return total;
  endfunction

  // Coupling edits are written through and undone from the vectors at the end of a test.
  int edited_words [$];

  task automatic edit_coupling(input int destination, input int row, input int value);
    int index;
    logic [31:0] word;
    index = (destination / 64) * 4096 + row * 8 + (destination % 64) / 8;
    word = coupling_word[index];
    word[4 * (destination % 8) +: 4] = 4'(value);
    coupling_word[index] = word;
    write_ok(18'(index << 2), word);
    edited_words.push_back(index);
  endtask

  task automatic restore_couplings();
    logic [31:0] original [16384];
    int index;
    for (int i = 0; i < 16384; i++)
      original[i] = '0;
    $readmemh("tests/cases/couplings.hex", original);
    while (edited_words.size() > 0) begin
      index = edited_words.pop_back();
      coupling_word[index] = original[index];
      write_ok(18'(index << 2), original[index]);
    end
  endtask

  task automatic read_best_spins(output bit spins [256]);
    logic [31:0] data;
    for (int w = 0; w < 8; w++) begin
      read_ok(tile_register(w / 2, BEST_SPINS + w % 2), data);
      for (int b = 0; b < 32; b++)
        spins[32 * w + b] = data[b];
    end
  endtask

  task automatic wait_sweep(input string what);
    wait_status(1, 0, 5000, {what, ": sweep never ends"});
  endtask

  task automatic expect_status(input int index, input bit value, input string what);
    logic [31:0] status;
    read_ok(STATUS, status);
    check(status[index] == value, $sformatf("%s: STATUS %h, bit %0d expected %0d", what, status, index, value));
  endtask

  // TX credits granted and RX beats dropped during core resets
  // Returns once the trial count stands still for 500 ns or the schedule ends.
  task automatic wait_trial_stall(output logic [31:0] count);
    logic [31:0] previous;
    do begin
      read_ok(TRIAL_COUNT, previous);
      #500;
      read_ok(TRIAL_COUNT, count);
    end while (count != previous && int'(count) < trial_total());
  endtask

  task automatic test_credits_core_reset();
    logic [31:0] trials [2];
    int pulses;
    int beats;
    load_vectors("workload", 0);
    partner_defaults();
    partner.grant_mode = partner.GRANT_CAPPED;
    partner.grant_cap = partner.DEPTH;

    // both link resets release together, the core stays in reset
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    link_rst_n = 1'b0;
    core_run = 1'b0;
    pulses = partner.credit_pulses;
    #20.3;
    link_rst_n = 1'b1;
    #1500;
    check(partner.granted == partner.DEPTH,
          $sformatf("partner granted %0d of its %0d credits during the core reset", partner.granted, partner.DEPTH));
    check(partner.credit_pulses == pulses,
          $sformatf("die granted %0d credits with its core in reset", partner.credit_pulses - pulses));
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (10) @(posedge axi_clk);
    wait_partner_credits(1000, "initial grant after the core reset");

    // exactly 64 beats on the credit kept through the reset
    arm_toggle();
    load_setup();
    start_run(control_word());
    set_core_run(1);
    wait_trials(100, 20000);
    wait_trial_stall(trials[1]);
    check(int'(trials[1]) < trial_total(), "trials never stalled on the 64 credits");
    check(partner.received_beats == partner.DEPTH,
          $sformatf("die sent %0d beats on the %0d credits granted during its core reset", partner.received_beats,
                    partner.DEPTH));
    check(partner.granted == partner.DEPTH, $sformatf("partner granted %0d credits", partner.granted));

    // beats sent into a core reset, and credits granted during it
    set_core_run(0);
    #3.3;
    core_rst_n = 1'b0;
    #50;
    pulses = partner.credit_pulses;
    beats = partner.sent_beats;
    partner.mapped_traffic = 0;
    partner.send_limit = 48;
    partner.send_enable = 1;
    partner.grant_cap = partner.DEPTH + 8;
    #1500;
    check(partner.sent_beats - beats == 48, $sformatf("%0d beats sent during the core reset", partner.sent_beats - beats));
    check(partner.credit_pulses == pulses, "credit returned while the core was in reset");
    check(partner.granted == partner.DEPTH + 8,
          $sformatf("partner granted %0d of 8 credits during the core reset, the die held the rest unused",
                    partner.granted - partner.DEPTH));
    partner.send_enable = 0;
    core_rst_n = 1'b1;
    wait_partner_credits(2000, "beats dropped during the core reset");
    check(partner.credit_pulses - pulses == 48,
          $sformatf("%0d credits returned for 48 beats dropped in the core reset", partner.credit_pulses - pulses));
    expect_status(3, 0, "beats dropped in a core reset");

    // the 8 credits granted during the reset carry the next run exactly 8 beats
    beats = partner.received_beats;
    arm_toggle();
    load_setup();
    start_run(control_word());
    partner.send_limit = 40;
    partner.send_enable = 1;
    set_core_run(1);
    wait_trials(100, 20000);
    wait_trial_stall(trials[1]);
    check(int'(trials[1]) < trial_total(), "trials never stalled on the 8 credits");
    check(partner.received_beats - beats == 8,
          $sformatf("die sent %0d beats on 8 credits granted during its core reset", partner.received_beats - beats));

    // a long core reset in mid-traffic
    partner.grant_mode = partner.GRANT_FULL;
    wait_trials(int'(trials[1]) + 100, 20000);
    check(partner.credits < partner.DEPTH, "receive FIFO empty before the core reset");
    set_core_run(0);
    #3.3;
    core_rst_n = 1'b0;
    beats = partner.sent_beats;
    partner.send_limit = partner.DEPTH;
    #1500;
    check(partner.sent_beats - beats >= 24, $sformatf("only %0d beats sent during the core reset", partner.sent_beats - beats));
    partner.send_enable = 0;
    core_rst_n = 1'b1;
    wait_partner_credits(3000, "long core reset in mid-traffic");
    expect_status(3, 0, "beats dropped in a core reset in mid-traffic");

    // the link still carries a whole run
    arm_toggle();
    load_setup();
    start_run(control_word());
    set_core_run(1);
    wait_done(20000, "run after the core resets");
    check_flips_sent("run after the core resets");
    set_core_run(0);
  endtask

  // A remote flip received while stopped reaches the next sweep once.
  // A positive offset delays the host write, a negative one the flip.
  task automatic write_beside_flip(input int offset, input int word, input logic [31:0] value, input logic [31:0] beat);
    @(posedge core_clk);
    fork
      begin
        repeat (offset > 0 ? offset : 0) @(posedge core_clk);
        write_ok(BOUNDARY_STATE + 18'(4 * word), value);
      end
      begin
        repeat (offset < 0 ? -offset : 0) @(posedge core_clk);
        partner.chosen_beats.push_back(beat);
      end
    join
    wait (partner.chosen_beats.size() == 0);
    wait_partner_credits(2000, "flip beside a boundary write");
    repeat (50) @(posedge core_clk);
  endtask

  task automatic test_stopped_flip();
    localparam int SPIN = 77;
    localparam int REMOTE = 10;
    int slot;
    int word;
    int outcome [25];
    int switched;
    bit stood;
    logic [31:0] data;
    logic [31:0] marker;
    logic [31:0] corrections;
    load_vectors("anneal", 0);
    partner_defaults();
    power_on();
    load_couplings();
    load_map();

    // only the slot's row couples to SPIN, with J = +1
    slot = slot_of_remote(REMOTE);
    word = slot / 32;
    for (int row = 0; row < 512; row++)
      if (row != 256 + slot && coupling(SPIN, row) != 0)
        edit_coupling(SPIN, row, 0);
    edit_coupling(SPIN, 256 + slot, 1);
    setup_word[SPIN] = 0;
    setup_word[264 + word][slot % 32] = 1'b0;

    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        load_setup();
        start_run(control_word());
        set_core_run(1);
        wait_done(20000, "run before the stopped flip");
        write_ok(RUN_CONTROL, STOP);
        set_core_run(0);
      end
      read_ok(CORRECTION_COUNT, corrections);
      load_setup();
      expect_read(BOUNDARY_STATE + 18'(4 * word), setup_word[264 + word], "boundary state written to -1");
      send_chosen(remote_flip(REMOTE, 1), "stopped flip");
      read_ok(BOUNDARY_STATE + 18'(4 * word), data);
      check(data[slot % 32] == 1'b1, $sformatf("pass %0d: boundary slot %0d is -1 after the flip to +1", pass, slot));
      expect_read(tile_register(SPIN / 64, FIELD + SPIN % 64), 32'h0, "field touched by a flip while stopped");
      expect_read(CORRECTION_COUNT, corrections, "correction counted while stopped");
      start_run(control_word());
      wait_sweep("stopped flip");
      read_ok(tile_register(SPIN / 64, FIELD + SPIN % 64), data);
      check(data == 32'h1, $sformatf("pass %0d: field of spin %0d after the sweep is %0d, bias 0 plus J = 1 expected",
                                     pass, SPIN, $signed(data)));
      write_ok(RUN_CONTROL, STOP);
    end

    // Host writes of -1 from 24 cycles before to 24 cycles after the flip to +1 arrives. A
    // write that lands first is undone by the correction, a later one stands, and the other
    // bits of the word always take the write.
    stood = 0;
    switched = 0;
    for (int step = 0; step < 25; step++) begin
      int offset;
      offset = 2 * step - 24;
      write_ok(BOUNDARY_STATE + 18'(4 * word), 32'h0);
      marker = 32'h5A00_0000 ^ 32'(step * 32'h0001_0203);
      marker[slot % 32] = 1'b0;
      write_beside_flip(offset, word, marker, remote_flip(REMOTE, 1));
      read_ok(BOUNDARY_STATE + 18'(4 * word), data);
      outcome[step] = data[slot % 32];
      data[slot % 32] = 1'b0;
      check_word($sformatf("boundary word %0d beside a flip at offset %0d", word, offset), data, marker);
      if (stood && outcome[step] == 1)
        fail($sformatf("boundary slot %0d took a flip that met a write at offset %0d, after an earlier write at %0d stood",
                       slot, offset, switched));
      if (!stood && outcome[step] == 0) begin
        stood = 1;
        switched = offset;
      end
    end
    $display("stopped_flip: a boundary write started %0d cycles after the flip's beat is queued stands over the flip",
             switched);
    check(outcome[0] == 1 && outcome[24] == 0, "boundary write and flip never met, widen the offsets");

    // the sweep takes the bit left by a write and a flip that meet
    load_setup();
    write_beside_flip(switched, word, 32'h0, remote_flip(REMOTE, 1));
    read_ok(BOUNDARY_STATE + 18'(4 * word), data);
    start_run(control_word());
    wait_sweep("sweep after the boundary writes");
    expect_read(tile_register(SPIN / 64, FIELD + SPIN % 64), data[slot % 32] ? 32'h1 : 32'hFFFF_FFFF,
                "field after the sweep against the boundary bit read before the start");
    write_ok(RUN_CONTROL, STOP);
    restore_couplings();
  endtask

  // Host writes to a boundary word while stopped, stepped across the drain of a correction
  // of one of its bits. The write always takes effect in its cycle. A correction that drains
  // in the same cycle or later sets the bit to its value, so the outcome switches once, from
  // the correction's value to the write's. Where the RTL is bound, its check confirms that one
  // offset made the two meet in one cycle, and that offset must give the correction's value.
  task automatic test_write_meets_correction();
    localparam int REMOTE = 10;
    int slot;
    int word;
    int meetings;
    int met;
    int switched;
    logic [31:0] marker;
    logic [31:0] data;
    load_vectors("anneal", 0);
    partner_defaults();
    power_on();
    load_map();
    slot = slot_of_remote(REMOTE);
    word = slot / 32;
    met = 0;
    switched = 99;
    for (int offset = -12; offset <= 12; offset++) begin
      write_ok(BOUNDARY_STATE + 18'(4 * word), 32'h0);
      marker = 32'hC3A5_0000 ^ 32'((offset + 12) * 32'h0000_1041);
      marker[slot % 32] = 1'b0;
      meetings = bench_watch::boundary_meetings;
      write_beside_flip(offset, word, marker, remote_flip(REMOTE, 1));
      read_ok(BOUNDARY_STATE + 18'(4 * word), data);
      check_word($sformatf("boundary word %0d, other bits, write at offset %0d", word, offset),
                 data & ~(32'h1 << (slot % 32)), marker);
      if (bench_watch::boundary_meetings != meetings) begin
        met++;
        check(data[slot % 32] == 1'b1,
              $sformatf("boundary slot %0d took the write of -1 that met the flip to +1 in one cycle", slot));
        $display("write_meets_correction: write and correction meet at offset %0d", offset);
      end
      if (switched == 99 && data[slot % 32] == 1'b0)
        switched = offset;
      if (switched != 99 && data[slot % 32] == 1'b1)
        fail($sformatf("boundary slot %0d took a flip that met a write at offset %0d, after the write at %0d stood",
                       slot, offset, switched));
    end
    check(switched > -12 && switched != 99, "the outcome never switched between offsets -12 and 12");
    $display("write_meets_correction: the write stands from offset %0d", switched);
    if (bench_watch::boundary_watched)
      check(met > 0, "no offset made a write and a correction meet in one cycle");
  endtask

  // A beat with one message leaves the lookup's message buffer at an odd entry, so that the
  // second message of a later beat wraps to entry 0. Every message must reach its slot.
  task automatic test_message_buffer();
    logic [31:0] beat;
    bit boundary [256];
    bit expected [256];
    load_vectors("anneal", 0);
    partner_defaults();
    power_on();
    load_map();
    for (int k = 0; k < 256; k++)
      expected[k] = 1'b0;
    send_chosen(remote_flip(0, 1), "beat with one message");
    expected[slot_of_remote(0)] = 1'b1;
    for (int n = 0; n < 8; n++) begin
      beat = remote_flip(2 * n + 1, 1);
      beat[31:16] = beat[15:0] + 16'd1;
      partner.chosen_beats.push_back(beat);
      expected[slot_of_remote(2 * n + 1)] = 1'b1;
      expected[slot_of_remote(2 * n + 2)] = 1'b1;
    end
    wait (partner.chosen_beats.size() == 0);
    wait_partner_credits(2000, "beats with two messages");
    repeat (50) @(posedge core_clk);
    read_boundary(boundary);
    for (int k = 0; k < 256; k++)
      if (boundary[k] != expected[k])
        fail($sformatf("boundary slot %0d is %0d after 17 flips sent while stopped, %0d expected", k, boundary[k],
                       expected[k]));
  endtask

  // Two flips that cross on the link: each die counts its own share.
  task automatic test_board_energy();
    localparam int SPIN = 200;
    localparam int REMOTE = 33;
    localparam int PINNED = 100000;
    int slot;
    int initial_energy;
    int board;
    int die_share;
    int partner_share;
    logic [31:0] data;
    logic [31:0] running;
    logic [31:0] best;
    bit spins [256];
    bit boundary [256];
    bit captured [256];
    load_vectors("anneal", 0);
    partner_defaults();
    partner.grant_mode = partner.GRANT_FULL;
    power_on();
    load_couplings();
    load_map();

    // SPIN and REMOTE couple to each other alone, with J = -1
    slot = slot_of_remote(REMOTE);
    for (int row = 0; row < 512; row++)
      if (coupling(SPIN, row) != 0)
        edit_coupling(SPIN, row, 0);
    for (int destination = 0; destination < 256; destination++) begin
      if (coupling(destination, SPIN) != 0)
        edit_coupling(destination, SPIN, 0);
      if (coupling(destination, 256 + slot) != 0)
        edit_coupling(destination, 256 + slot, 0);
    end
    edit_coupling(SPIN, 256 + slot, -1);

    // Every other spin is held by a bias far beyond its couplings, so only SPIN flips at T = 0.
    setup_word[256 + SPIN / 32][SPIN % 32] = 1'b1;
    setup_word[264 + slot / 32][slot % 32] = 1'b1;
    for (int i = 0; i < 256; i++) begin
      spins[i] = initial_spin(i);
      boundary[i] = initial_boundary(i);
      setup_word[i] = i == SPIN ? 0 : spin_sign(spins[i]) * PINNED;
    end
    initial_energy = energy_of(spins, boundary);
    setup_word[285] = 1;
    setup_word[286] = initial_energy;
    setup_word[287] = 12;
    setup_word[290] = {16'd1, 16'd0};
    for (int step = 1; step < 16; step++)
      setup_word[290 + step] = 0;
    load_setup();
    arm_toggle();
    start_run(LINK_ENABLE | 32'h8);
    wait_sweep("board energy");

    // both dies start on one edge, so neither has seen the other's flip
    check(partner.received_messages == 0, "die flipped before its first trial");
    set_core_run(1);
    partner.chosen_beats.push_back(remote_flip(REMOTE, 0));
    wait_done(5000, "board energy");
    wait_partner_credits(2000, "board energy");
    repeat (200) @(posedge link_clk);
    expect_read(FLIP_COUNT, 32'h1, "flips of the die");
    check(partner.received_messages == 1 && partner.received_log[0] == {1'b1, 1'b0, 1'b0, 5'd12, 8'(SPIN)},
          $sformatf("die sent %0d messages, first %h, the flip of spin %0d to -1 expected", partner.received_messages,
                    partner.received_log[0], SPIN));
    expect_read(CORRECTION_COUNT, 32'h1, "corrections of the crossing flip");
    read_ok(RUNNING_ENERGY, running);
    read_ok(BEST_ENERGY, best);
    read_best_spins(captured);

    // host side: the board's energy from the captured spins of both dies
    boundary[slot] = 1'b0;
    board = energy_of(captured, boundary);
    // The partner's flip of +1 saw the die's spin at +1 through J = -1, so its share is 2 * (+1) * (-1).
    die_share = int'(running) - initial_energy;
    partner_share = -2;
    $display("board_energy: initial %0d, die share %0d, partner share %0d, shares add to %0d", initial_energy, die_share,
             partner_share, initial_energy + die_share + partner_share);
    $display("board_energy: host computation from the captured spins gives %0d", board);
    check(captured[SPIN] == 1'b0, "captured spins miss the die's flip");
    check_word("running energy, the die's share", running, 32'(initial_energy - 2));
    check_word("best energy captured at the step end", best, 32'(initial_energy - 2));
    check(board == initial_energy, $sformatf("board energy %0d from the captured spins, %0d expected", board,
                                             initial_energy));
    set_core_run(0);
    write_ok(RUN_CONTROL, STOP);
    restore_couplings();
  endtask

  // A start needs every field written since the last start or core reset.
  task automatic test_fields_ready();
    localparam int SKIPPED = 200;
    logic [31:0] data;
    bit best [256];
    load_vectors("anneal", 1);
    partner_defaults();
    power_on();
    expect_status(5, 0, "after a core reset");
    load_couplings();
    load_map();
    write_fields(SKIPPED);
    load_registers();
    expect_status(5, 0, "one field unwritten");

    // refused, and nothing changes
    expect_write(RUN_CONTROL, control_word() | START, SLVERR, "start with one field unwritten");
    repeat (600) @(posedge core_clk);
    expect_status(0, 0, "refused start");
    expect_status(1, 0, "refused start");
    expect_read(RUNNING_ENERGY, 32'h0, "running energy after a refused start");
    expect_read(BEST_ENERGY, 32'h0, "best energy after a refused start");
    expect_read(TRIAL_COUNT, 32'h0, "trials after a refused start");
    read_best_spins(best);
    for (int i = 0; i < 256; i++)
      if (best[i] != 1'b0) begin
        fail($sformatf("best spin %0d copied by a refused start", i));
        break;
      end
    for (int i = 0; i < 256; i++)
      model_fields[i] = i == SKIPPED ? 0 : bias(i);
    check_fields("fields after a refused start");
    expect_write(RUN_CONTROL, control_word() | START | STOP, OKAY, "start and stop with one field unwritten");
    expect_status(0, 0, "start and stop");

    // ready once the last field is written
    write_ok(tile_register(SKIPPED / 64, FIELD + SKIPPED % 64), setup_word[SKIPPED]);
    expect_status(5, 1, "every field written");
    expect_write(RUN_CONTROL, control_word() | START | STOP, OKAY, "start and stop with every field written");
    expect_status(0, 0, "start and stop");
    expect_status(5, 1, "start and stop is no start");
    start_run(control_word());
    expect_status(0, 1, "start with every field written");
    expect_status(5, 0, "fields ready after a start");
    wait_sweep("fields ready");
    for (int i = 0; i < 256; i++)
      model_fields[i] = int'(expect_word[i]);
    check_fields("fields after the sweep");
    set_core_run(1);
    wait_done(20000, "fields ready");
    check_final("fields ready", 1);
    write_ok(RUN_CONTROL, STOP);
    set_core_run(0);

    // a second start over the swept fields is refused
    expect_write(RUN_CONTROL, control_word() | START, SLVERR, "second start without writing the fields");
    repeat (600) @(posedge core_clk);
    expect_status(0, 0, "refused second start");
    expect_status(2, 1, "refused second start");
    expect_read(TRIAL_COUNT, 32'(trial_total()), "trials after a refused second start");
    expect_read(FLIP_COUNT, 32'(model_flips), "flips after a refused second start");
    expect_read(RUNNING_ENERGY, 32'(model_running), "running energy after a refused second start");
    for (int i = 0; i < 256; i++)
      model_fields[i] = int'(expect_word[256 + i]);
    check_fields("fields after a refused second start");
    write_fields(SKIPPED);
    expect_write(RUN_CONTROL, control_word() | START, SLVERR, "second start with one field unwritten");

    // rewritten fields sweep to bias plus couplings
    write_ok(tile_register(SKIPPED / 64, FIELD + SKIPPED % 64), setup_word[SKIPPED]);
    start_run(control_word());
    wait_sweep("restart");
    check_field_invariant("fields after a restart");
    write_ok(RUN_CONTROL, STOP);

    // a core reset forgets the writes
    write_fields();
    expect_status(5, 1, "every field written again");
    #3.3;
    core_rst_n = 1'b0;
    #25.1;
    core_rst_n = 1'b1;
    expect_status(5, 0, "after a core reset");
    load_registers();
    expect_write(RUN_CONTROL, control_word() | START, SLVERR, "start after a core reset");
    expect_status(0, 0, "start after a core reset");
  endtask

  // QUIET WINDOWS
  // Each window opens with no flip pending and no correction left, and runs at T = 0 with
  // no correction, so every flip in it lowers the energy and the running energy follows.
  int window_count = 0;
  int window_flips = 0;
  int window_first [8];
  int window_last [8];
  bit window_spins [8][256];
  bit window_boundary [8][256];

  task automatic drain_corrections(input string what);
    logic [31:0] corrections [2];
    partner.send_enable = 0;
    wait_partner_credits(5000, what);
    repeat (100) @(posedge core_clk);
    read_ok(CORRECTION_COUNT, corrections[0]);
    #200;
    read_ok(CORRECTION_COUNT, corrections[1]);
    check(corrections[1] == corrections[0], {what, ": corrections still draining"});
    check_boundary_expected(what);
  endtask

  task automatic quiet_window(input string what, input bit release_credit);
    logic [31:0] running [2];
    logic [31:0] flips [2];
    logic [31:0] corrections [2];
    bit spins [2][256];
    bit boundary [256];
    int change;
    read_ok(RUNNING_ENERGY, running[0]);
    read_ok(FLIP_COUNT, flips[0]);
    read_ok(CORRECTION_COUNT, corrections[0]);
    read_spins(spins[0]);
    read_boundary(boundary);
    if (release_credit)
      partner.grant_cap += 16;
    else
      set_core_run(1);
    #1500;
    set_core_run(0);
    repeat (40) @(posedge core_clk);
    read_ok(RUNNING_ENERGY, running[1]);
    read_ok(FLIP_COUNT, flips[1]);
    read_ok(CORRECTION_COUNT, corrections[1]);
    read_spins(spins[1]);
    check(corrections[1] == corrections[0], {what, ": corrections in a quiet window"});
    change = energy_of(spins[1], boundary) - energy_of(spins[0], boundary);
    check(int'(running[1] - running[0]) == change,
          $sformatf("%s: running energy moved %0d over %0d flips, the state's energy %0d", what,
                    int'(running[1] - running[0]), flips[1] - flips[0], change));
    window_first[window_count] = int'(flips[0]);
    window_last[window_count] = int'(flips[1]);
    window_spins[window_count] = spins[0];
    window_boundary[window_count] = boundary;
    window_count++;
    window_flips += int'(flips[1] - flips[0]);
  endtask

  // Replay each window's flips from the link in issue order.
  task automatic check_window_flips();
    bit spins [256];
    bit boundary [256];
    logic [15:0] message;
    int spin;
    int e;
    for (int w = 0; w < window_count; w++) begin
      spins = window_spins[w];
      boundary = window_boundary[w];
      for (int n = window_first[w]; n < window_last[w]; n++) begin
        message = partner.received_log[n];
        spin = int'(message[7:0]);
        e = 2 * spin_sign(spins[spin]) * field_of(spin, spins, boundary);
        if (e > 0)
          fail($sformatf("window %0d: flip %0d of spin %0d raised the energy by %0d at T = 0 with no correction", w, n,
                         spin, e));
        spins[spin] = message[14];
      end
    end
  endtask

  task automatic wait_stall(input int limit_ns, input string what);
    logic [31:0] trials [2];
    logic [31:0] status;
    realtime deadline;
    deadline = $realtime + limit_ns;
    read_ok(TRIAL_COUNT, trials[1]);
    do begin
      trials[0] = trials[1];
      #300;
      read_ok(TRIAL_COUNT, trials[1]);
      read_ok(STATUS, status);
      if (status[2])
        fatal({what, ": schedule ended before the transmitter filled"});
      if ($realtime > deadline)
        fatal($sformatf("%s: trials still starting after %0d ns", what, limit_ns));
    end while (trials[1] != trials[0]);
    $display("tx_stall: %s at trial %0d", what, trials[1]);
  endtask

  task automatic test_tx_stall();
    localparam int TRIALS = 2500;
    logic [31:0] trials [2];
    logic [31:0] flips [2];
    int mapped;
    load_vectors("workload", 0);
    partner_defaults();
    partner.grant_mode = partner.GRANT_CAPPED;
    partner.grant_cap = 4;
    window_count = 0;
    window_flips = 0;
    power_on();
    arm_toggle();
    arm_mapped_traffic();
    load_couplings();
    load_map();
    load_setup();
    write_ok(STEP_COUNT, 1);
    write_ok(SCHEDULE, {16'(TRIALS), 16'd0});
    start_run(control_word());
    wait_sweep("tx_stall");
    set_core_run(1);

    // TX fills, then every slot is corrected once while the trials wait
    for (int round = 0; round < 2; round++) begin
      if (round == 1)
        partner.send_enable = 1;
      set_core_run(1);
      wait_stall(20000, $sformatf("transmitter full, round %0d", round));
      read_ok(TRIAL_COUNT, trials[0]);
      read_ok(FLIP_COUNT, flips[0]);
      mapped = partner.sent_mapped;
      partner.beat_budget = 128;
      partner.send_enable = 1;
      wait (partner.beat_budget == 0);
      drain_corrections("stalled transmitter");
      partner.beat_budget = -1;
      check(partner.sent_mapped - mapped >= 256, "fewer corrections than slots while stalled");
      read_ok(TRIAL_COUNT, trials[1]);
      read_ok(FLIP_COUNT, flips[1]);
      check(trials[1] == trials[0], $sformatf("%0d trials started while the transmitter was full", trials[1] - trials[0]));
      check(flips[1] == flips[0], $sformatf("%0d flips issued while the transmitter was full", flips[1] - flips[0]));
      quiet_window($sformatf("after a stalled transmitter, round %0d", round), 1);
    end

    // core_run low for a long time while corrections drain
    partner.grant_mode = partner.GRANT_FULL;
    for (int round = 0; round < 3; round++) begin
      partner.send_enable = 1;
      set_core_run(1);
      #600;
      set_core_run(0);
      repeat (40) @(posedge core_clk);
      read_ok(TRIAL_COUNT, trials[0]);
      read_ok(FLIP_COUNT, flips[0]);
      partner.beat_budget = 128;
      wait (partner.beat_budget == 0);
      #1000;
      drain_corrections("core_run low");
      partner.beat_budget = -1;
      read_ok(TRIAL_COUNT, trials[1]);
      read_ok(FLIP_COUNT, flips[1]);
      check(trials[1] == trials[0], $sformatf("%0d trials started with core_run low", trials[1] - trials[0]));
      check(flips[1] == flips[0], $sformatf("%0d flips issued with core_run low", flips[1] - flips[0]));
      quiet_window($sformatf("after core_run low, round %0d", round), 0);
    end
    $display("tx_stall: %0d flips in %0d quiet windows", window_flips, window_count);
    check(window_flips >= window_count, $sformatf("only %0d flips in %0d quiet windows", window_flips, window_count));

    // the run completes with traffic, and the state follows every flip
    partner.send_enable = 1;
    set_core_run(1);
    wait_done(40000, "tx_stall");
    drain_corrections("tx_stall end");
    check_flips_sent("tx_stall");
    expect_read(CORRECTION_COUNT, 32'(partner.sent_mapped), "corrections against mapped messages sent");
    check_field_invariant("fields after the stalls");
    check_window_flips();
    set_core_run(0);
    write_ok(RUN_CONTROL, STOP);
  endtask

  // Each test runs in a process of its own, which keeps every simulator function small.
  int running_test = -1;
  event test_start;
  event test_end;

  initial forever begin
    while (running_test != 0)
      @(test_start);
    test_workload();
    running_test = -1;
    ->test_end;
  end

  initial forever begin
    while (running_test != 1)
      @(test_start);
    test_anneal();
    running_test = -1;
    ->test_end;
  end

  initial forever begin
    while (running_test != 2)
      @(test_start);
    test_capture();
    running_test = -1;
    ->test_end;
  end

  initial forever begin
    while (running_test != 3)
      @(test_start);
    test_boundary();
    running_test = -1;
    ->test_end;
  end

  initial forever begin
    while (running_test != 4)
      @(test_start);
    test_reset_core();
    running_test = -1;
    ->test_end;
  end

  initial forever begin
    while (running_test != 5)
      @(test_start);
    test_reset_axi();
    running_test = -1;
    ->test_end;
  end

  initial forever begin
    while (running_test != 6)
      @(test_start);
    test_reset_link();
    running_test = -1;
    ->test_end;
  end

  initial forever begin
    while (running_test != 7)
      @(test_start);
    test_axi();
    running_test = -1;
    ->test_end;
  end

  initial forever begin
    while (running_test != 8)
      @(test_start);
    test_credits_core_reset();
    running_test = -1;
    ->test_end;
  end

  initial forever begin
    while (running_test != 9)
      @(test_start);
    test_stopped_flip();
    running_test = -1;
    ->test_end;
  end

  initial forever begin
    while (running_test != 10)
      @(test_start);
    test_board_energy();
    running_test = -1;
    ->test_end;
  end

  initial forever begin
    while (running_test != 11)
      @(test_start);
    test_fields_ready();
    running_test = -1;
    ->test_end;
  end

  initial forever begin
    while (running_test != 12)
      @(test_start);
    test_tx_stall();
    running_test = -1;
    ->test_end;
  end

  initial forever begin
    while (running_test != 13)
      @(test_start);
    test_write_meets_correction();
    running_test = -1;
    ->test_end;
  end

  initial forever begin
    while (running_test != 14)
      @(test_start);
    test_message_buffer();
    running_test = -1;
    ->test_end;
  end

  task automatic run_test(input string name);
    string names [15];
    int found;
    names = '{"workload", "anneal", "capture", "boundary", "reset_core", "reset_axi", "reset_link", "axi",
              "credits_core_reset", "stopped_flip", "board_energy", "fields_ready", "tx_stall",
              "write_meets_correction", "message_buffer"};
    test_name = name;
    found = -1;
    for (int i = 0; i < 15; i++)
      if (names[i] == name)
        found = i;
    if (found < 0)
      fatal({"no test named ", name});
    running_test = found;
    ->test_start;
    @(test_end);
  endtask

  // +test=NAME or a comma-separated list run in order, sharing one load of the couplings
  initial begin
    string tests;
    int first;
    tests = "workload";
    void'($value$plusargs("test=%s", tests));
    first = 0;
    for (int i = 0; i <= tests.len(); i++)
      if (i == tests.len() || tests[i] == ",") begin
        run_test(tests.substr(first, i - 1));
        first = i + 1;
      end
    test_name = tests;
    finish_run();
  end

endmodule
