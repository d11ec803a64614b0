// Link half of the link FIFO unit reset.
module link_side_control (
  input  wire clock,
  input  wire reset_n,
  input  wire link_ack_in,
  input  wire core_request_in,
  output reg  link_request,
  output reg  core_ack,
  output reg  link_up,
  output reg  fifo_run
);

  wire link_ack_sync;
  wire core_request_sync;

  bit_synchronizer u_link_ack_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (link_ack_in),
    .data_out (link_ack_sync)
  );

  bit_synchronizer u_core_request_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (core_request_in),
    .data_out (core_request_sync)
  );

  // UNIT RESET HANDSHAKE
  always @(posedge clock) begin
    if (!reset_n) begin
      link_request <= 1'b1;
      core_ack     <= 1'b0;
      link_up      <= 1'b0;
      fifo_run     <= 1'b0;
    end else begin
      link_request <= link_request & ~link_ack_sync;
      core_ack     <= core_request_sync;
      link_up      <= ~link_request & ~link_ack_sync;
      fifo_run     <= ~link_request & ~link_ack_sync & ~core_request_sync & ~core_ack;
    end
  end

endmodule
