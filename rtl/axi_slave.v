// AXI4-Lite slave on axi_clk that hands one access at a time to the core clock.
module axi_slave (
  input  wire        clock,
  input  wire        reset_n,

  // AXI4-LITE
  input  wire        s_axi_awvalid,
  output wire        s_axi_awready,
  input  wire [17:0] s_axi_awaddr,
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  output wire        s_axi_bvalid,
  input  wire        s_axi_bready,
  output wire [1:0]  s_axi_bresp,
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  input  wire [17:0] s_axi_araddr,
  output wire        s_axi_rvalid,
  input  wire        s_axi_rready,
  output wire [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,

  // CORE HANDOVER
  input  wire        core_up,
  input  wire        core_idle,
  output reg         request_valid,
  output reg         request_write,
  output reg  [15:0] request_address,
  output reg  [31:0] request_data,
  output reg         request_strobe_full,
  input  wire        response_valid,
  input  wire [1:0]  response_code,
  input  wire [31:0] response_data
);

  localparam [1:0] RESPONSE_SLVERR = 2'b10;

  reg        aw_held;
  reg [15:0] aw_address;
  reg        w_held;
  reg [31:0] w_data;
  reg        w_strobe_full;
  reg        ar_held;
  reg [15:0] ar_address;
  reg        outstanding;
  reg        outstanding_write;
  reg        awready;
  reg        wready;
  reg        arready;
  reg        bvalid;
  reg [1:0]  bresp;
  reg        rvalid;
  reg [1:0]  rresp;
  reg [31:0] rdata;

  // HANDSHAKES
  wire aw_take = s_axi_awvalid & awready;
  wire w_take  = s_axi_wvalid & wready;
  wire ar_take = s_axi_arvalid & arready;
  wire b_done  = bvalid & s_axi_bready;
  wire r_done  = rvalid & s_axi_rready;

  // LAUNCH
  wire write_waiting = aw_held & w_held;
  wire access_waiting = write_waiting | ar_held;
  wire channel_free = ~outstanding & ~bvalid & ~rvalid;
  wire launch = channel_free & access_waiting & core_up & core_idle;
  wire launch_write = launch & write_waiting;
  wire launch_read = launch & ~write_waiting;

  // An access accepted just before a core reset is answered here with SLVERR.
  wire cut = channel_free & access_waiting & ~core_up;
  wire cut_write = cut & write_waiting;
  wire cut_read = cut & ~write_waiting;
  wire cut_outstanding = outstanding & ~core_up;
  wire answer = outstanding & response_valid;

  wire aw_held_next = (aw_held | aw_take) & ~launch_write & ~cut_write;
  wire w_held_next = (w_held | w_take) & ~launch_write & ~cut_write;
  wire ar_held_next = (ar_held | ar_take) & ~launch_read & ~cut_read;

  // ADDRESS AND DATA HOLDING
  always @(posedge clock) begin
    if (!reset_n) begin
      aw_held       <= 1'b0;
      aw_address    <= 16'd0;
      w_held        <= 1'b0;
      w_data        <= 32'd0;
      w_strobe_full <= 1'b0;
      ar_held       <= 1'b0;
      ar_address    <= 16'd0;
    end else begin
      aw_held <= aw_held_next;
      w_held  <= w_held_next;
      ar_held <= ar_held_next;
      if (aw_take) begin
        aw_address <= s_axi_awaddr[17:2];
      end
      if (w_take) begin
        w_data        <= s_axi_wdata;
        w_strobe_full <= &s_axi_wstrb;
      end
      if (ar_take) begin
        ar_address <= s_axi_araddr[17:2];
      end
    end
  end

  // READY OUTPUTS
  always @(posedge clock) begin
    if (!reset_n) begin
      awready <= 1'b0;
      wready  <= 1'b0;
      arready <= 1'b0;
    end else begin
      awready <= core_up & ~aw_held_next;
      wready  <= core_up & ~w_held_next;
      arready <= core_up & ~ar_held_next;
    end
  end

  // REQUEST TO THE CORE
  // The request is high for one axi_clk cycle, two core_clk cycles, and the
  // core takes it on its rising edge only.
  always @(posedge clock) begin
    if (!reset_n) begin
      request_valid       <= 1'b0;
      request_write       <= 1'b0;
      request_address     <= 16'd0;
      request_data        <= 32'd0;
      request_strobe_full <= 1'b0;
      outstanding         <= 1'b0;
      outstanding_write   <= 1'b0;
    end else begin
      request_valid <= launch;
      if (launch) begin
        request_write       <= write_waiting;
        request_address     <= write_waiting ? aw_address : ar_address;
        request_data        <= w_data;
        request_strobe_full <= w_strobe_full;
        outstanding_write   <= write_waiting;
      end
      if (launch) begin
        outstanding <= 1'b1;
      end else if (answer | cut_outstanding) begin
        outstanding <= 1'b0;
      end
    end
  end

  // RESPONSE CHANNELS
  always @(posedge clock) begin
    if (!reset_n) begin
      bvalid <= 1'b0;
      bresp  <= 2'b00;
      rvalid <= 1'b0;
      rresp  <= 2'b00;
      rdata  <= 32'd0;
    end else begin
      if ((answer | cut_outstanding) & outstanding_write) begin
        bvalid <= 1'b1;
        bresp  <= answer ? response_code : RESPONSE_SLVERR;
      end else if (cut_write) begin
        bvalid <= 1'b1;
        bresp  <= RESPONSE_SLVERR;
      end else if (b_done) begin
        bvalid <= 1'b0;
      end
      if ((answer | cut_outstanding) & ~outstanding_write) begin
        rvalid <= 1'b1;
        rresp  <= answer ? response_code : RESPONSE_SLVERR;
        rdata  <= answer ? response_data : 32'd0;
      end else if (cut_read) begin
        rvalid <= 1'b1;
        rresp  <= RESPONSE_SLVERR;
        rdata  <= 32'd0;
      end else if (r_done) begin
        rvalid <= 1'b0;
      end
    end
  end

  assign s_axi_awready = awready;
  assign s_axi_wready  = wready;
  assign s_axi_arready = arready;
  assign s_axi_bvalid  = bvalid;
  assign s_axi_bresp   = bresp;
  assign s_axi_rvalid  = rvalid;
  assign s_axi_rresp   = rresp;
  assign s_axi_rdata   = rdata;

endmodule
