// Core-side host access: address decode, control registers and the tile access bus.
module host_access (
  input  wire         clock,
  input  wire         reset_n,
  input  wire         scan_enable,
  input  wire         tiles_out_of_reset,

  // AXI HANDOVER
  input  wire         request_valid,
  input  wire         request_write,
  input  wire [15:0]  request_address,
  input  wire [31:0]  request_data,
  input  wire         request_strobe_full,
  output reg          response_valid,
  output reg  [1:0]   response_code,
  output reg  [31:0]  response_data,
  output reg          core_up,
  output reg          core_idle,

  // RUN CONTROL AND STATUS
  input  wire         running,
  input  wire         sweeping,
  input  wire         core_run,
  input  wire         done_event,
  input  wire         link_fault_event,
  output reg          start,
  output reg          stop,
  output reg          link_enable,
  output reg          capture_mode,
  output reg  [4:0]   die_number,
  output reg  [31:0]  initial_energy,
  output reg          interrupt,

  // UNIT ACCESS
  output wire [15:0]  host_address,
  output wire [31:0]  host_write_data,
  output wire         schedule_write,
  output wire         schedule_read,
  input  wire [31:0]  schedule_read_data,
  output wire         arbiter_write,
  output wire         arbiter_read,
  input  wire [31:0]  arbiter_read_data,
  output wire         energy_read,
  input  wire [31:0]  energy_read_data,
  output wire         boundary_write,
  output wire         image_write,
  output wire [2:0]   state_word,
  output wire         state_read,
  input  wire [31:0]  state_read_data,

  // BOUNDARY MAP
  output reg          map_request,
  output reg          map_write,
  output wire [10:0]  map_address,
  output reg  [38:0]  map_write_data,
  input  wire [38:0]  map_read_data,

  // TILE ACCESS BUS
  output reg          coupling_request,
  output wire         coupling_write,
  input  wire         coupling_grant,
  output reg          cfg_valid,
  output reg          cfg_write,
  output reg  [1:0]   cfg_tile,
  output reg  [12:0]  cfg_addr,
  output reg  [31:0]  cfg_wdata,
  input  wire [3:0]   rsp_valid,
  input  wire [127:0] rsp_data
);

  localparam [3:0] STATE_IDLE         = 4'd0;
  localparam [3:0] STATE_DECODE       = 4'd1;
  localparam [3:0] STATE_EXECUTE      = 4'd2;
  localparam [3:0] STATE_CAPTURE      = 4'd3;
  localparam [3:0] STATE_COUPLING     = 4'd4;
  localparam [3:0] STATE_TILE         = 4'd5;
  localparam [3:0] STATE_MAP_READ     = 4'd6;
  localparam [3:0] STATE_MAP_DATA     = 4'd7;
  localparam [3:0] STATE_MAP_WRITE    = 4'd8;
  localparam [3:0] STATE_RESPOND      = 4'd9;
  localparam [3:0] STATE_RESPOND_LAST = 4'd10;

  localparam [1:0] RESPONSE_OKAY   = 2'b00;
  localparam [1:0] RESPONSE_SLVERR = 2'b10;
  localparam [1:0] RESPONSE_DECERR = 2'b11;

  reg [3:0]  state;
  reg        request_previous;
  reg        access_write;
  reg [15:0] access_address;
  reg [31:0] access_data;
  reg        access_strobe_full;

  reg        class_coupling;
  reg        class_tile_register;
  reg        class_map;
  reg        class_state;
  reg        class_schedule;
  reg        class_arbiter;
  reg        class_energy;
  reg        class_local;
  reg [1:0]  error_code;

  reg        done;
  reg        link_fault;
  reg        done_interrupt_enable;
  reg        fault_interrupt_enable;
  reg [3:0]   rsp_valid_held;
  reg [127:0] rsp_data_held;
  reg [31:0]  local_read_data;

  // ADDRESS DECODE
  wire [17:0] byte_address = {access_address, 2'b00};
  wire [6:0]  tile_index = byte_address[8:2];
  wire [3:0]  control_index = byte_address[5:2];

  wire in_couplings = byte_address[17:16] == 2'b00;
  wire in_tile_registers = (byte_address[17:12] == 6'b010000) & ~byte_address[9] & (tile_index <= 7'd70);
  wire in_map = byte_address[17:14] == 4'b1000;
  wire in_boundary = byte_address[17:5] == 13'h1800;
  wire in_image = byte_address[17:5] == 13'h1801;
  wire in_schedule_table = byte_address[17:6] == 12'hC04;
  wire in_control = (byte_address[17:6] == 12'hC08) & (control_index <= 4'd11);

  wire control_local = (control_index == 4'd0) | (control_index == 4'd1) | (control_index == 4'd3) | (control_index == 4'd4);
  wire control_schedule = (control_index == 4'd2) | (control_index == 4'd11);
  wire control_energy = (control_index == 4'd5) | (control_index == 4'd6);
  wire control_arbiter = (control_index >= 4'd7) & (control_index <= 4'd10);
  wire control_read_only = control_energy | (control_index == 4'd7) | (control_index == 4'd9) | (control_index == 4'd10) | (control_index == 4'd11);

  wire tile_best_spins = (tile_index == 7'd66) | (tile_index == 7'd67);
  wire tile_refused = tile_index <= 7'd65;

  wire decoded = in_couplings | in_tile_registers | in_map | in_boundary | in_image | in_schedule_table | in_control;
  wire read_only = in_image | (in_tile_registers & tile_best_spins) | (in_control & control_read_only);
  wire refused = in_couplings | in_map | in_boundary | (in_tile_registers & tile_refused) | (in_control & (control_index == 4'd3));

  // A start over fields that an earlier sweep has already summed would count
  // the couplings twice, so it is refused until every field is written again.
  reg  fields_ready;
  wire start_unready = in_control & (control_index == 4'd0) & access_data[0] & ~access_data[1] & ~running & ~fields_ready;

  // Checks in order: decode, strobes, read-only, running.
  wire [1:0] decode_error = ~decoded ? RESPONSE_DECERR :
                            (access_write & ~access_strobe_full) ? RESPONSE_SLVERR :
                            (access_write & read_only) ? RESPONSE_SLVERR :
                            (access_write & refused & running) ? RESPONSE_SLVERR :
                            (access_write & start_unready) ? RESPONSE_SLVERR :
                            RESPONSE_OKAY;
  wire decode_ok = decode_error == RESPONSE_OKAY;

  // TAKE AND SEQUENCE
  wire take = request_valid & ~request_previous & (state == STATE_IDLE) & core_up;
  wire in_execute = state == STATE_EXECUTE;
  wire cfg_issue = (in_execute & class_tile_register) | ((state == STATE_COUPLING) & coupling_grant);
  wire response_seen = |rsp_valid_held;
  wire [31:0] tile_response = rsp_data_held[31:0] | rsp_data_held[63:32] | rsp_data_held[95:64] | rsp_data_held[127:96];
  wire map_half = byte_address[2];
  wire unit_read = ~access_write & (class_state | class_schedule | class_arbiter | class_energy);
  wire execute_respond = in_execute & ~class_coupling & ~class_tile_register & ~class_map & ~unit_read;
  wire response_next = execute_respond
                     | (state == STATE_CAPTURE)
                     | ((state == STATE_TILE) & response_seen)
                     | ((state == STATE_MAP_DATA) & ~access_write)
                     | (state == STATE_MAP_WRITE);

  always @(posedge clock) begin
    if (!reset_n) begin
      request_previous <= 1'b0;
    end else begin
      request_previous <= request_valid;
    end
  end

  always @(posedge clock) begin
    if (!reset_n) begin
      access_write       <= 1'b0;
      access_address     <= 16'd0;
      access_data        <= 32'd0;
      access_strobe_full <= 1'b0;
    end else if (take) begin
      access_write       <= request_write;
      access_address     <= request_address;
      access_data        <= request_data;
      access_strobe_full <= request_strobe_full;
    end
  end

  always @(posedge clock) begin
    if (!reset_n) begin
      class_coupling      <= 1'b0;
      class_tile_register <= 1'b0;
      class_map           <= 1'b0;
      class_state         <= 1'b0;
      class_schedule      <= 1'b0;
      class_arbiter       <= 1'b0;
      class_energy        <= 1'b0;
      class_local         <= 1'b0;
      error_code          <= RESPONSE_OKAY;
    end else if (state == STATE_DECODE) begin
      class_coupling      <= decode_ok & in_couplings;
      class_tile_register <= decode_ok & in_tile_registers;
      class_map           <= decode_ok & in_map;
      class_state         <= decode_ok & (in_boundary | in_image);
      class_schedule      <= decode_ok & (in_schedule_table | (in_control & control_schedule));
      class_arbiter       <= decode_ok & in_control & control_arbiter;
      class_energy        <= decode_ok & in_control & control_energy;
      class_local         <= decode_ok & in_control & control_local;
      error_code          <= decode_error;
    end
  end

  always @(posedge clock) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (take) begin
            state <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          state <= STATE_EXECUTE;
        end
        STATE_EXECUTE: begin
          if (class_coupling) begin
            state <= STATE_COUPLING;
          end else if (class_tile_register) begin
            state <= STATE_TILE;
          end else if (class_map) begin
            state <= STATE_MAP_READ;
          end else if (unit_read) begin
            state <= STATE_CAPTURE;
          end else begin
            state <= STATE_RESPOND;
          end
        end
        STATE_CAPTURE: begin
          state <= STATE_RESPOND;
        end
        STATE_COUPLING: begin
          if (coupling_grant) begin
            state <= STATE_TILE;
          end
        end
        STATE_TILE: begin
          if (response_seen) begin
            state <= STATE_RESPOND;
          end
        end
        STATE_MAP_READ: begin
          state <= STATE_MAP_DATA;
        end
        STATE_MAP_DATA: begin
          state <= access_write ? STATE_MAP_WRITE : STATE_RESPOND;
        end
        STATE_MAP_WRITE: begin
          state <= STATE_RESPOND;
        end
        STATE_RESPOND: begin
          state <= STATE_RESPOND_LAST;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // HANDOVER STATUS
  // The response is high for exactly two core_clk cycles, so axi_clk samples it once.
  always @(posedge clock) begin
    if (!reset_n) begin
      core_up        <= 1'b0;
      core_idle      <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      core_up        <= tiles_out_of_reset;
      core_idle      <= (state == STATE_IDLE) & ~take;
      response_valid <= response_next | (state == STATE_RESPOND);
    end
  end

  // RESPONSE DATA
  always @(posedge clock) begin
    if (!reset_n) begin
      response_code <= RESPONSE_OKAY;
      response_data <= 32'd0;
    end else begin
      if (in_execute) begin
        response_code <= error_code;
        response_data <= (class_local & ~access_write) ? local_read_data : 32'd0;
      end else if (state == STATE_CAPTURE) begin
        response_data <= (class_schedule ? schedule_read_data : 32'd0)
                       | (class_arbiter ? arbiter_read_data : 32'd0)
                       | (class_energy ? energy_read_data : 32'd0)
                       | (class_state ? state_read_data : 32'd0);
      end else if ((state == STATE_TILE) & response_seen) begin
        response_data <= access_write ? 32'd0 : tile_response;
      end else if ((state == STATE_MAP_DATA) & ~access_write) begin
        response_data <= map_half ? {25'd0, map_read_data[38:32]} : map_read_data[31:0];
      end
    end
  end

  // LOCAL REGISTERS
  wire local_write = in_execute & class_local & access_write;
  wire run_control_write = local_write & (control_index == 4'd0);
  wire status_write = local_write & (control_index == 4'd1);
  wire die_number_write = local_write & (control_index == 4'd3);
  wire initial_energy_write = local_write & (control_index == 4'd4);
  wire configuration_write = run_control_write | die_number_write | initial_energy_write;

  always @(*) begin
    case (control_index)
      4'd0:    local_read_data = {26'd0, fault_interrupt_enable, done_interrupt_enable, capture_mode, link_enable, 2'b00};
      4'd1:    local_read_data = {26'd0, fields_ready, core_run, link_fault, done, sweeping, running};
      4'd3:    local_read_data = {27'd0, die_number};
      default: local_read_data = initial_energy;
    endcase
  end

  wire configuration_clock;

  clock_gate u_configuration_gate (
    .clock       (clock),
    .enable      (configuration_write | ~reset_n),
    .scan_enable (scan_enable),
    .gated_clock (configuration_clock)
  );

  always @(posedge configuration_clock) begin
    if (!reset_n) begin
      link_enable            <= 1'b0;
      capture_mode           <= 1'b0;
      done_interrupt_enable  <= 1'b0;
      fault_interrupt_enable <= 1'b0;
      die_number             <= 5'd0;
      initial_energy         <= 32'd0;
    end else begin
      if (run_control_write) begin
        link_enable            <= access_data[2];
        capture_mode           <= access_data[3];
        done_interrupt_enable  <= access_data[4];
        fault_interrupt_enable <= access_data[5];
      end
      if (die_number_write) begin
        die_number <= access_data[4:0];
      end
      if (initial_energy_write) begin
        initial_energy <= access_data;
      end
    end
  end

  // FIELDS WRITTEN SINCE THE LAST START
  wire       field_write = in_execute & class_tile_register & access_write & ~tile_index[6];
  wire [7:0] field_spin = {byte_address[11:10], tile_index[5:0]};
  reg  [255:0] field_written;

  always @(posedge clock) begin
    if (!reset_n) begin
      field_written <= 256'd0;
      fields_ready  <= 1'b0;
    end else begin
      if (start & ~running) begin
        field_written <= 256'd0;
      end else if (field_write) begin
        field_written[field_spin] <= 1'b1;
      end
      fields_ready <= &field_written;
    end
  end

  // COMMANDS, STATUS AND INTERRUPT
  always @(posedge clock) begin
    if (!reset_n) begin
      start      <= 1'b0;
      stop       <= 1'b0;
      done       <= 1'b0;
      link_fault <= 1'b0;
      interrupt  <= 1'b0;
    end else begin
      start <= run_control_write & access_data[0] & ~access_data[1];
      stop  <= run_control_write & access_data[1];
      if (done_event) begin
        done <= 1'b1;
      end else if ((start & ~running) | (status_write & access_data[2])) begin
        done <= 1'b0;
      end
      if (link_fault_event) begin
        link_fault <= 1'b1;
      end else if (status_write & access_data[3]) begin
        link_fault <= 1'b0;
      end
      interrupt <= (done & done_interrupt_enable) | (link_fault & fault_interrupt_enable);
    end
  end

  // UNIT STROBES
  assign host_address    = access_address;
  assign host_write_data = access_data;
  assign schedule_write  = in_execute & class_schedule & access_write;
  assign schedule_read   = in_execute & class_schedule & ~access_write;
  assign arbiter_write   = in_execute & class_arbiter & access_write;
  assign arbiter_read    = in_execute & class_arbiter & ~access_write;
  assign energy_read     = in_execute & class_energy;
  assign boundary_write  = in_execute & class_state & access_write;
  assign state_read      = in_execute & class_state & ~access_write;
  assign image_write     = in_execute & class_tile_register & access_write & (tile_index[6:1] == 6'd32);
  assign state_word      = class_tile_register ? {byte_address[11:10], tile_index[0]} : byte_address[4:2];

  // BOUNDARY MAP ACCESS
  // A write reads the word first and merges its half, since the macro has no write mask.
  assign map_address = byte_address[13:3];

  always @(posedge clock) begin
    if (!reset_n) begin
      map_request    <= 1'b0;
      map_write      <= 1'b0;
      map_write_data <= 39'd0;
    end else begin
      map_request <= (in_execute & class_map) | ((state == STATE_MAP_DATA) & access_write);
      map_write   <= (state == STATE_MAP_DATA) & access_write;
      if ((state == STATE_MAP_DATA) & access_write) begin
        map_write_data <= map_half ? {access_data[6:0], map_read_data[31:0]} : {map_read_data[38:32], access_data};
      end
    end
  end

  // TILE ACCESS BUS
  assign coupling_write = access_write;

  always @(posedge clock) begin
    if (!reset_n) begin
      coupling_request <= 1'b0;
    end else begin
      coupling_request <= (in_execute & class_coupling) | (coupling_request & ~coupling_grant);
    end
  end

  wire cfg_clock;

  clock_gate u_cfg_gate (
    .clock       (clock),
    .enable      (cfg_issue | ~reset_n),
    .scan_enable (scan_enable),
    .gated_clock (cfg_clock)
  );

  always @(posedge clock) begin
    if (!reset_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= cfg_issue;
    end
  end

  always @(posedge cfg_clock) begin
    if (!reset_n) begin
      cfg_write <= 1'b0;
      cfg_tile  <= 2'd0;
      cfg_addr  <= 13'd0;
      cfg_wdata <= 32'd0;
    end else begin
      cfg_write <= access_write;
      cfg_tile  <= class_coupling ? byte_address[15:14] : byte_address[11:10];
      cfg_addr  <= class_coupling ? {1'b0, byte_address[13:2]} : {6'b100000, tile_index};
      cfg_wdata <= access_data;
    end
  end

  // TILE RESPONSE INPUT REGISTERS
  // Clocked only while a tile access waits, and once more to clear a response.
  wire response_clock;

  clock_gate u_response_gate (
    .clock       (clock),
    .enable      ((state == STATE_TILE) | response_seen | ~reset_n),
    .scan_enable (scan_enable),
    .gated_clock (response_clock)
  );

  always @(posedge response_clock) begin
    if (!reset_n) begin
      rsp_valid_held <= 4'd0;
      rsp_data_held  <= 128'd0;
    end else begin
      rsp_valid_held <= rsp_valid;
      rsp_data_held  <= rsp_data;
    end
  end

endmodule
