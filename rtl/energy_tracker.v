// Running and best energy with the best-state capture strobe.
module energy_tracker (
  input  wire        clock,
  input  wire        reset_n,
  input  wire        scan_enable,

  // HOST
  input  wire        start,
  input  wire        running,
  input  wire [31:0] initial_energy,
  input  wire        capture_mode,
  input  wire        read_running,
  input  wire        host_read,
  output reg  [31:0] read_data,

  // ARBITER
  input  wire        delta_load,
  input  wire        flip_event,
  input  wire [1:0]  flip_tile,
  input  wire        step_end_event,

  // TILES
  input  wire [79:0] cand_delta,
  output reg         capture
);

  reg [79:0] delta_held;
  reg [31:0] running_energy;
  reg [31:0] best_energy;
  reg        flip_applied;
  reg        step_end_applied;

  wire load_initial = start & ~running;

  // ENERGY CHANGE INPUT REGISTERS
  wire delta_clock;

  clock_gate u_delta_gate (
    .clock       (clock),
    .enable      (delta_load | ~reset_n),
    .scan_enable (scan_enable),
    .gated_clock (delta_clock)
  );

  always @(posedge delta_clock) begin
    if (!reset_n) begin
      delta_held <= 80'd0;
    end else begin
      delta_held <= cand_delta;
    end
  end

  // FLIP DELTA SELECT
  // The tile select comes from the update register at the channel crossing
  // and the adder sits in the west strip, so the selected change is
  // registered before the add. The running energy is off the flip loop.
  reg [19:0] flip_delta;
  reg        flip_pending;
  reg        step_end_pending;

  always @(posedge clock) begin
    if (!reset_n) begin
      flip_delta       <= 20'd0;
      flip_pending     <= 1'b0;
      step_end_pending <= 1'b0;
    end else begin
      flip_delta       <= delta_held[20 * flip_tile +: 20];
      flip_pending     <= flip_event;
      step_end_pending <= step_end_event;
    end
  end

  // RUNNING ENERGY
  wire [31:0] running_sum = running_energy + {{11{flip_delta[19]}}, flip_delta, 1'b0};

  // BEST ENERGY AND CAPTURE
  wire sign_differs = running_energy[31] ^ best_energy[31];
  wire new_minimum = sign_differs ? running_energy[31] : (running_energy < best_energy);
  wire capture_now = (~capture_mode & flip_applied & new_minimum) | (capture_mode & step_end_applied);

  wire energy_clock;

  clock_gate u_energy_gate (
    .clock       (clock),
    .enable      (load_initial | flip_pending | capture_now | ~reset_n),
    .scan_enable (scan_enable),
    .gated_clock (energy_clock)
  );

  always @(posedge energy_clock) begin
    if (!reset_n) begin
      running_energy <= 32'd0;
      best_energy    <= 32'd0;
    end else if (load_initial) begin
      running_energy <= initial_energy;
      best_energy    <= initial_energy;
    end else begin
      if (flip_pending) begin
        running_energy <= running_sum;
      end
      if (capture_now) begin
        best_energy <= running_energy;
      end
    end
  end

  always @(posedge clock) begin
    if (!reset_n) begin
      flip_applied     <= 1'b0;
      step_end_applied <= 1'b0;
      capture          <= 1'b0;
    end else begin
      flip_applied     <= flip_pending;
      step_end_applied <= step_end_pending;
      capture          <= load_initial | capture_now;
    end
  end

  // HOST READ
  always @(posedge clock) begin
    if (!reset_n) begin
      read_data <= 32'd0;
    end else if (host_read) begin
      read_data <= read_running ? running_energy : best_energy;
    end
  end

endmodule
