// Link adapter: two-clock FIFOs, credits, boundary-map lookup and the correction queue.
module link_adapter (
  input  wire        core_clk,
  input  wire        core_reset_n,
  input  wire        link_clk,
  input  wire        link_reset_n,
  input  wire        scan_enable,

  // LINK
  input  wire        link_rx_valid,
  input  wire [31:0] link_rx_data,
  output wire        link_rx_credit,
  output wire        link_tx_valid,
  output wire [31:0] link_tx_data,
  input  wire        link_tx_credit,

  // FLIPS
  input  wire [4:0]  die_number,
  input  wire        tx_push,
  input  wire [7:0]  tx_row,
  input  wire        tx_value,
  output wire        tx_room,
  output wire        tx_room_two,
  output wire        link_fault_event,

  // CORRECTIONS
  output wire        queue_valid,
  output wire [7:0]  queue_slot,
  output wire        queue_value,
  input  wire        queue_pop,

  // HOST MAP ACCESS
  input  wire        map_request,
  input  wire        map_write,
  input  wire [10:0] map_address,
  input  wire [38:0] map_write_data,
  output wire [38:0] map_read_data
);

  wire        core_request;
  wire        link_ack;
  wire        core_fifo_run;
  wire        link_request;
  wire        core_ack;
  wire        link_up;
  wire        link_fifo_run;
  wire        overflow_toggle;

  wire [6:0]  rx_write_pointer_gray;
  wire [6:0]  rx_read_pointer_gray;
  wire        rx_write_enable;
  wire [5:0]  rx_write_address;
  wire [31:0] rx_write_data;
  wire        rx_read_enable;
  wire [5:0]  rx_read_address;
  wire [31:0] rx_read_data;

  wire [6:0]  tx_write_pointer_gray;
  wire [6:0]  tx_read_pointer_gray;
  wire        tx_write_enable;
  wire [5:0]  tx_write_address;
  wire [31:0] tx_write_data;
  wire        tx_read_enable;
  wire [5:0]  tx_read_address;
  wire [31:0] tx_read_data;

  wire        lookup_enable;
  wire [10:0] lookup_address;
  wire        push;
  wire [7:0]  push_slot;
  wire        push_value;

  // UNIT RESET
  link_core_control u_core_control (
    .clock              (core_clk),
    .reset_n            (core_reset_n),
    .core_ack_in        (core_ack),
    .link_request_in    (link_request),
    .overflow_toggle_in (overflow_toggle),
    .core_request       (core_request),
    .link_ack           (link_ack),
    .fifo_run           (core_fifo_run),
    .fault_event        (link_fault_event)
  );

  link_side_control u_link_control (
    .clock           (link_clk),
    .reset_n         (link_reset_n),
    .link_ack_in     (link_ack),
    .core_request_in (core_request),
    .link_request    (link_request),
    .core_ack        (core_ack),
    .link_up         (link_up),
    .fifo_run        (link_fifo_run)
  );

  // RECEIVE PATH
  link_receiver u_receiver (
    .clock                (link_clk),
    .reset_n              (link_reset_n),
    .link_up              (link_up),
    .fifo_run             (link_fifo_run),
    .rx_valid             (link_rx_valid),
    .rx_data              (link_rx_data),
    .rx_credit            (link_rx_credit),
    .read_pointer_gray_in (rx_read_pointer_gray),
    .write_pointer_gray   (rx_write_pointer_gray),
    .write_enable         (rx_write_enable),
    .write_address        (rx_write_address),
    .write_data           (rx_write_data),
    .overflow_toggle      (overflow_toggle)
  );

  link_fifo_ram u_rx_fifo (
    .write_clock   (link_clk),
    .write_enable  (rx_write_enable),
    .write_address (rx_write_address),
    .write_data    (rx_write_data),
    .read_clock    (core_clk),
    .read_enable   (rx_read_enable),
    .read_address  (rx_read_address),
    .read_data     (rx_read_data)
  );

  rx_lookup u_lookup (
    .clock                 (core_clk),
    .reset_n               (core_reset_n),
    .fifo_run              (core_fifo_run),
    .write_pointer_gray_in (rx_write_pointer_gray),
    .read_pointer_gray     (rx_read_pointer_gray),
    .read_enable           (rx_read_enable),
    .read_address          (rx_read_address),
    .read_data             (rx_read_data),
    .map_busy              (map_request),
    .lookup_enable         (lookup_enable),
    .lookup_address        (lookup_address),
    .map_read_data         (map_read_data),
    .push                  (push),
    .push_slot             (push_slot),
    .push_value            (push_value),
    .queue_pop             (queue_pop)
  );

  correction_queue u_correction_queue (
    .clock       (core_clk),
    .reset_n     (core_reset_n),
    .scan_enable (scan_enable),
    .push        (push),
    .push_slot   (push_slot),
    .push_value  (push_value),
    .pop         (queue_pop),
    .head_valid  (queue_valid),
    .head_slot   (queue_slot),
    .head_value  (queue_value)
  );

  // BOUNDARY MAP
  // The host access has the macro first, and the lookup waits a cycle.
  boundary_map_ram u_boundary_map (
    .clock        (core_clk),
    .enable       (map_request | lookup_enable),
    .write_enable (map_request & map_write),
    .address      (map_request ? map_address : lookup_address),
    .write_data   (map_write_data),
    .read_data    (map_read_data)
  );

  // TRANSMIT PATH
  wire [15:0] tx_message = {1'b1, tx_value, 1'b0, die_number, tx_row};

  tx_packer u_packer (
    .clock                (core_clk),
    .reset_n              (core_reset_n),
    .fifo_run             (core_fifo_run),
    .push                 (tx_push),
    .push_message         (tx_message),
    .room                 (tx_room),
    .room_two             (tx_room_two),
    .read_pointer_gray_in (tx_read_pointer_gray),
    .write_pointer_gray   (tx_write_pointer_gray),
    .write_enable         (tx_write_enable),
    .write_address        (tx_write_address),
    .write_data           (tx_write_data)
  );

  link_fifo_ram u_tx_fifo (
    .write_clock   (core_clk),
    .write_enable  (tx_write_enable),
    .write_address (tx_write_address),
    .write_data    (tx_write_data),
    .read_clock    (link_clk),
    .read_enable   (tx_read_enable),
    .read_address  (tx_read_address),
    .read_data     (tx_read_data)
  );

  link_transmitter u_transmitter (
    .clock                 (link_clk),
    .reset_n               (link_reset_n),
    .fifo_run              (link_fifo_run),
    .tx_valid              (link_tx_valid),
    .tx_data               (link_tx_data),
    .tx_credit             (link_tx_credit),
    .write_pointer_gray_in (tx_write_pointer_gray),
    .read_pointer_gray     (tx_read_pointer_gray),
    .read_enable           (tx_read_enable),
    .read_address          (tx_read_address),
    .read_data             (tx_read_data)
  );

endmodule
