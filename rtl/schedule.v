// Annealing schedule of up to 16 steps of temperature and trial count.
module schedule (
  input  wire        clock,
  input  wire        reset_n,
  input  wire        scan_enable,

  // HOST
  input  wire [7:0]  host_address,
  input  wire [31:0] host_write_data,
  input  wire        host_write,
  input  wire        host_read,
  output reg  [31:0] read_data,

  // SEQUENCER
  input  wire        start,
  input  wire        trial_started,
  input  wire        temperature_update,
  output wire        has_trial,
  output wire        last_of_step,

  // TILES
  output reg  [15:0] temperature
);

  localparam [4:0] STEP_ENDED = 5'd16;

  wire [511:0] step_table;
  reg [4:0]  step_count;
  reg [4:0]  current_step;
  reg [15:0] trials_left;
  reg [15:0] step_temperature;
  reg        search_pending;
  reg [4:0]  search_base;

  // The table sits at 0x30100 and the control block at 0x30200.
  wire       table_access = ~host_address[7];
  wire [3:0] table_index = host_address[3:0];
  wire       step_count_access = ~table_access & (host_address[3:0] == 4'd2);

  // STEP TABLE
  genvar step;
  generate
    for (step = 0; step < 16; step = step + 1) begin : g_step
      wire step_clock;
      reg  [31:0] entry;

      clock_gate u_step_gate (
        .clock       (clock),
        .enable      ((host_write & table_access & (table_index == step)) | ~reset_n),
        .scan_enable (scan_enable),
        .gated_clock (step_clock)
      );

      always @(posedge step_clock) begin
        if (!reset_n) begin
          entry <= 32'd0;
        end else begin
          entry <= host_write_data;
        end
      end

      assign step_table[32 * step +: 32] = entry;
    end
  endgenerate

  always @(posedge clock) begin
    if (!reset_n) begin
      step_count <= 5'd0;
    end else if (host_write & step_count_access) begin
      step_count <= host_write_data[4:0];
    end
  end

  // NEXT STEP SEARCH
  // The first step at or after the base with trials, below the step count.
  reg [15:0] eligible;
  reg [4:0]  found_step;
  integer    index;

  always @(*) begin
    for (index = 0; index < 16; index = index + 1) begin
      eligible[index] = (|step_table[32 * index + 16 +: 16]) & (index >= search_base) & (index < step_count);
    end
  end

  always @(*) begin
    found_step = STEP_ENDED;
    for (index = 15; index >= 0; index = index - 1) begin
      if (eligible[index]) begin
        found_step = index[4:0];
      end
    end
  end

  wire [31:0] found_entry = step_table[32 * found_step[3:0] +: 32];

  always @(posedge clock) begin
    if (!reset_n) begin
      search_pending   <= 1'b0;
      search_base      <= 5'd0;
      current_step     <= STEP_ENDED;
      trials_left      <= 16'd0;
      step_temperature <= 16'd0;
    end else begin
      search_pending <= start | (trial_started & (trials_left == 16'd1));
      if (start) begin
        search_base <= 5'd0;
      end else if (trial_started) begin
        search_base <= current_step + 5'd1;
      end
      if (search_pending) begin
        current_step <= found_step;
        if (~found_step[4]) begin
          trials_left      <= found_entry[31:16];
          step_temperature <= found_entry[15:0];
        end
      end else if (trial_started) begin
        trials_left <= trials_left - 16'd1;
      end
    end
  end

  assign has_trial = ~current_step[4] & ~search_pending;
  assign last_of_step = trials_left == 16'd1;

  // TEMPERATURE OUTPUT
  always @(posedge clock) begin
    if (!reset_n) begin
      temperature <= 16'd0;
    end else if (temperature_update) begin
      temperature <= step_temperature;
    end
  end

  // HOST READ
  always @(posedge clock) begin
    if (!reset_n) begin
      read_data <= 32'd0;
    end else if (host_read) begin
      if (table_access) begin
        read_data <= step_table[32 * table_index +: 32];
      end else if (step_count_access) begin
        read_data <= {27'd0, step_count};
      end else begin
        read_data <= {27'd0, current_step};
      end
    end
  end

endmodule
