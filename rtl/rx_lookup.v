// Core side of the receive FIFO: beat reads, boundary-map lookups and queue reservation.
module rx_lookup (
  input  wire        clock,
  input  wire        reset_n,
  input  wire        fifo_run,

  // RECEIVE FIFO
  input  wire [6:0]  write_pointer_gray_in,
  output reg  [6:0]  read_pointer_gray,
  output wire        read_enable,
  output wire [5:0]  read_address,
  input  wire [31:0] read_data,

  // BOUNDARY MAP
  input  wire        map_busy,
  output wire        lookup_enable,
  output wire [10:0] lookup_address,
  input  wire [38:0] map_read_data,

  // CORRECTION QUEUE
  output wire        push,
  output wire [7:0]  push_slot,
  output wire        push_value,
  input  wire        queue_pop
);

  function [6:0] gray_to_binary;
    input [6:0] gray;
    integer bit_index;
    begin
      gray_to_binary[6] = gray[6];
      for (bit_index = 5; bit_index >= 0; bit_index = bit_index - 1) begin
        gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ gray[bit_index];
      end
    end
  endfunction

  wire [6:0] write_pointer_sync;
  reg  [6:0] write_pointer_binary;
  reg  [6:0] read_pointer;
  reg        read_pending;
  reg  [13:0] message [0:3];
  reg  [1:0] message_write_pointer;
  reg  [1:0] message_read_pointer;
  reg  [2:0] message_count;
  reg  [3:0] reserved;
  reg        queue_pop_held;
  reg        lookup_valid;
  reg  [1:0] lookup_entry;
  reg        lookup_value;

  bit_synchronizer #(.WIDTH(7)) u_write_pointer_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (write_pointer_gray_in),
    .data_out (write_pointer_sync)
  );

  // BEAT READ
  // A beat reserves two queue entries, and a read waits until the message
  // buffer can take both of its messages.
  wire fifo_empty = read_pointer == write_pointer_binary;
  wire buffer_room = ({1'b0, message_count} + {2'd0, read_pending, 1'b0}) <= 4'd2;
  wire read_issue = fifo_run & ~fifo_empty & (reserved <= 4'd6) & buffer_room;
  wire [6:0] read_pointer_next = fifo_run ? read_pointer + {6'd0, read_issue} : 7'd0;

  assign read_enable = read_issue;
  assign read_address = read_pointer[5:0];

  always @(posedge clock) begin
    if (!reset_n) begin
      write_pointer_binary <= 7'd0;
      read_pointer         <= 7'd0;
      read_pointer_gray    <= 7'd0;
      read_pending         <= 1'b0;
    end else begin
      write_pointer_binary <= gray_to_binary(write_pointer_sync);
      read_pointer         <= read_pointer_next;
      read_pointer_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
      read_pending         <= read_issue;
    end
  end

  // MESSAGE BUFFER
  wire       message0_valid = read_pending & read_data[15];
  wire       message1_valid = read_pending & read_data[31];
  wire [1:0] message1_pointer = message_write_pointer + {1'b0, message0_valid};
  wire       lookup_issue = (message_count != 3'd0) & ~map_busy;
  wire [13:0] head_message = message[message_read_pointer];

  always @(posedge clock) begin
    if (!reset_n) begin
      message_write_pointer <= 2'd0;
      message_read_pointer  <= 2'd0;
      message_count         <= 3'd0;
    end else begin
      message_write_pointer <= message1_pointer + {1'b0, message1_valid};
      message_read_pointer  <= message_read_pointer + {1'b0, lookup_issue};
      message_count         <= message_count + {2'd0, message0_valid} + {2'd0, message1_valid} - {2'd0, lookup_issue};
    end
  end

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : g_message
      always @(posedge clock) begin
        if (!reset_n) begin
          message[index] <= 14'd0;
        end else if (message0_valid & (message_write_pointer == index)) begin
          message[index] <= {read_data[14], read_data[12:0]};
        end else if (message1_valid & (message1_pointer == index)) begin
          message[index] <= {read_data[30], read_data[28:16]};
        end
      end
    end
  endgenerate

  // MAP LOOKUP
  assign lookup_enable = lookup_issue;
  assign lookup_address = head_message[12:2];

  always @(posedge clock) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
      lookup_entry <= 2'd0;
      lookup_value <= 1'b0;
    end else begin
      lookup_valid <= lookup_issue;
      if (lookup_issue) begin
        lookup_entry <= head_message[1:0];
        lookup_value <= head_message[13];
      end
    end
  end

  wire [8:0] entry = map_read_data[9 * lookup_entry +: 9];
  wire       lookup_hit = lookup_valid & entry[8];
  wire       lookup_miss = lookup_valid & ~entry[8];

  assign push = lookup_hit;
  assign push_slot = entry[7:0];
  assign push_value = lookup_value;

  // QUEUE RESERVATION
  // Entries held by the queue plus messages read and not yet looked up. A
  // drained entry is released a cycle late, which keeps the drain decision off
  // this path and can only hold a read back by one cycle.
  wire [1:0] invalid_messages = read_pending ? (2'd2 - {1'b0, message0_valid} - {1'b0, message1_valid}) : 2'd0;

  always @(posedge clock) begin
    if (!reset_n) begin
      reserved       <= 4'd0;
      queue_pop_held <= 1'b0;
    end else begin
      queue_pop_held <= queue_pop;
      reserved       <= reserved + {2'd0, read_issue, 1'b0} - {2'd0, invalid_messages} - {3'd0, lookup_miss} - {3'd0, queue_pop_held};
    end
  end

endmodule
