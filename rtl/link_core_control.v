// Core half of the link FIFO unit reset and the link fault detection.
module link_core_control (
  input  wire clock,
  input  wire reset_n,
  input  wire core_ack_in,
  input  wire link_request_in,
  input  wire overflow_toggle_in,
  output reg  core_request,
  output reg  link_ack,
  output reg  fifo_run,
  output reg  fault_event
);

  wire core_ack_sync;
  wire link_request_sync;
  wire overflow_toggle_sync;
  reg  overflow_toggle_seen;

  bit_synchronizer u_core_ack_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (core_ack_in),
    .data_out (core_ack_sync)
  );

  bit_synchronizer u_link_request_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (link_request_in),
    .data_out (link_request_sync)
  );

  bit_synchronizer u_overflow_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (overflow_toggle_in),
    .data_out (overflow_toggle_sync)
  );

  // UNIT RESET HANDSHAKE
  // A core reset raises the request until the link side acknowledges it, and
  // the core side runs only once that acknowledge has fallen again.
  always @(posedge clock) begin
    if (!reset_n) begin
      core_request <= 1'b1;
      link_ack     <= 1'b0;
      fifo_run     <= 1'b0;
    end else begin
      core_request <= core_request & ~core_ack_sync;
      link_ack     <= link_request_sync;
      fifo_run     <= ~core_request & ~core_ack_sync & ~link_request_sync & ~link_ack;
    end
  end

  // LINK FAULT
  // A link reset counts as a fault only when it finds the core side running.
  always @(posedge clock) begin
    if (!reset_n) begin
      overflow_toggle_seen <= 1'b0;
      fault_event          <= 1'b0;
    end else begin
      overflow_toggle_seen <= overflow_toggle_sync;
      fault_event          <= (fifo_run & link_request_sync) | (overflow_toggle_sync ^ overflow_toggle_seen);
    end
  end

endmodule
