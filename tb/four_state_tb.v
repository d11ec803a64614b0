`timescale 1ns/1ps
module four_state_tb;

  localparam integer CONTROLS = 8;
  localparam integer RUN_CYCLES = 600;

  reg         core_clk = 1'b0;
  reg         axi_clk = 1'b0;
  reg         link_clk = 1'b0;
  reg         core_rst_n = 1'b0;
  reg         axi_rst_n = 1'b0;
  reg         link_rst_n = 1'b0;
  reg         link_rx_valid = 1'b0;
  reg  [31:0] link_rx_data = 32'd0;
  reg         link_tx_credit = 1'b0;
  reg         s_axi_awvalid = 1'b0;
  reg  [17:0] s_axi_awaddr = 18'd0;
  reg  [2:0]  s_axi_awprot = 3'd0;
  reg         s_axi_wvalid = 1'b0;
  reg  [31:0] s_axi_wdata = 32'd0;
  reg  [3:0]  s_axi_wstrb = 4'hF;
  reg         s_axi_bready = 1'b1;
  reg         s_axi_arvalid = 1'b0;
  reg  [17:0] s_axi_araddr = 18'd0;
  reg  [2:0]  s_axi_arprot = 3'd0;
  reg         s_axi_rready = 1'b1;
  reg         core_run = 1'b0;
  reg         scan_en = 1'b0;
  reg         test_mode = 1'b0;
  reg  [18:0] scan_in = 19'd0;

  wire        link_rx_credit;
  wire        link_tx_valid;
  wire [31:0] link_tx_data;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire        s_axi_bvalid;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_arready;
  wire        s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire        core_irq;
  wire [18:0] scan_out;

  ising_core dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .link_clk       (link_clk),
    .link_rst_n     (link_rst_n),
    .link_rx_valid  (link_rx_valid),
    .link_rx_data   (link_rx_data),
    .link_rx_credit (link_rx_credit),
    .link_tx_valid  (link_tx_valid),
    .link_tx_data   (link_tx_data),
    .link_tx_credit (link_tx_credit),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awprot   (s_axi_awprot),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arprot   (s_axi_arprot),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .core_run       (core_run),
    .core_irq       (core_irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // axi_clk rises with every second core_clk edge. link_clk is offset so
  // that its edges drift against both.
  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.5;
    forever #1.0 axi_clk = ~axi_clk;
  end

  initial begin
    #0.13;
    forever #0.8 link_clk = ~link_clk;
  end

  // CONTROL OUTPUTS
  wire [CONTROLS-1:0] control = {
    link_rx_credit,
    link_tx_valid,
    s_axi_awready,
    s_axi_wready,
    s_axi_bvalid,
    s_axi_arready,
    s_axi_rvalid,
    core_irq
  };

  function [8*16-1:0] control_name;
    input integer index;
    begin
      case (index)
        7: control_name = "link_rx_credit";
        6: control_name = "link_tx_valid";
        5: control_name = "s_axi_awready";
        4: control_name = "s_axi_wready";
        3: control_name = "s_axi_bvalid";
        2: control_name = "s_axi_arready";
        1: control_name = "s_axi_rvalid";
        default: control_name = "core_irq";
      endcase
    end
  endfunction

  // SAMPLING
  // Outputs are sampled at the falling edges of core_clk and link_clk, once
  // every reset has been held for several cycles of its clock.
  reg          checking = 1'b0;
  integer      samples = 0;
  integer      unknown [0:CONTROLS-1];
  integer      high [0:CONTROLS-1];
  real         first_unknown [0:CONTROLS-1];
  integer      i;

  initial begin
    for (i = 0; i < CONTROLS; i = i + 1) begin
      unknown[i] = 0;
      high[i] = 0;
      first_unknown[i] = -1.0;
    end
  end

  task sample;
    integer bit_index;
    begin
      samples = samples + 1;
      for (bit_index = 0; bit_index < CONTROLS; bit_index = bit_index + 1) begin
        if (control[bit_index] !== 1'b0 && control[bit_index] !== 1'b1) begin
          if (unknown[bit_index] == 0) begin
            first_unknown[bit_index] = $realtime;
          end
          unknown[bit_index] = unknown[bit_index] + 1;
        end else if (control[bit_index] === 1'b1) begin
          high[bit_index] = high[bit_index] + 1;
        end
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      sample;
    end
  end

  always @(negedge link_clk) begin
    if (checking) begin
      sample;
    end
  end

  // HOST ACCESSES
  integer failures = 0;
  integer wait_cycles;

  task axi_write;
    input [17:0] address;
    input [31:0] data;
    begin
      @(posedge axi_clk);
      s_axi_awvalid <= 1'b1;
      s_axi_awaddr  <= address;
      s_axi_wvalid  <= 1'b1;
      s_axi_wdata   <= data;
      wait_cycles = 0;
      while ((s_axi_awvalid || s_axi_wvalid) && wait_cycles < 100) begin
        @(posedge axi_clk);
        if (s_axi_awready === 1'b1) s_axi_awvalid <= 1'b0;
        if (s_axi_wready === 1'b1) s_axi_wvalid <= 1'b0;
        wait_cycles = wait_cycles + 1;
      end
      while (s_axi_bvalid !== 1'b1 && wait_cycles < 100) begin
        @(posedge axi_clk);
        wait_cycles = wait_cycles + 1;
      end
      if (wait_cycles >= 100) begin
        $display("write to 0x%05h got no response", address);
        failures = failures + 1;
      end
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid  <= 1'b0;
    end
  endtask

  task axi_read;
    input [17:0] address;
    begin
      @(posedge axi_clk);
      s_axi_arvalid <= 1'b1;
      s_axi_araddr  <= address;
      wait_cycles = 0;
      while (s_axi_arvalid && wait_cycles < 100) begin
        @(posedge axi_clk);
        if (s_axi_arready === 1'b1) s_axi_arvalid <= 1'b0;
        wait_cycles = wait_cycles + 1;
      end
      while (s_axi_rvalid !== 1'b1 && wait_cycles < 100) begin
        @(posedge axi_clk);
        wait_cycles = wait_cycles + 1;
      end
      if (wait_cycles >= 100) begin
        $display("read of 0x%05h got no response", address);
        failures = failures + 1;
      end
      s_axi_arvalid <= 1'b0;
    end
  endtask

  // LINK PARTNER CREDIT
  initial begin
    wait (link_rst_n);
    repeat (40) @(posedge link_clk);
    repeat (8) begin
      link_tx_credit <= 1'b1;
      @(posedge link_clk);
      link_tx_credit <= 1'b0;
      repeat (3) @(posedge link_clk);
    end
  end

  // SEQUENCE
  initial begin
    repeat (8) @(posedge link_clk);
    checking = 1'b1;

    repeat (10) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (3) @(posedge axi_clk);
    axi_rst_n = 1'b1;
    repeat (5) @(posedge link_clk);
    link_rst_n = 1'b1;
    repeat (60) @(posedge core_clk);

    // A link reset alone raises the link fault, which sets core_irq with its
    // interrupt enabled until STATUS is cleared.
    axi_write(18'h3020C, 32'd3);
    axi_read(18'h3020C);
    axi_write(18'h30200, 32'h20);
    link_rst_n = 1'b0;
    repeat (6) @(posedge link_clk);
    link_rst_n = 1'b1;
    repeat (60) @(posedge core_clk);
    axi_write(18'h30204, 32'hC);
    axi_read(18'h30204);
    core_run = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);
    core_run = 1'b0;
    repeat (20) @(posedge core_clk);

    // Each of the other two resets alone, each followed by an access.
    axi_rst_n = 1'b0;
    repeat (6) @(posedge axi_clk);
    axi_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    axi_read(18'h30204);
    core_rst_n = 1'b0;
    repeat (6) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    axi_read(18'h30204);
    repeat (20) @(posedge core_clk);

    for (i = CONTROLS - 1; i >= 0; i = i - 1) begin
      if (unknown[i] == 0) begin
        $display("%0s: known in all %0d samples, high in %0d", control_name(i), samples, high[i]);
      end else begin
        $display("%0s: unknown in %0d of %0d samples, first at %0.2f ns", control_name(i), unknown[i], samples, first_unknown[i]);
        failures = failures + 1;
      end
    end
    if (failures == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish(0);
  end

  // WATCHDOG
  initial begin
    #5000;
    $display("watchdog expired");
    $display("FOUR-STATE FAIL");
    $finish(0);
  end

endmodule
