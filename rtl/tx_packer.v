// Core side of the transmit FIFO: flips staged in pairs and written as beats.
module tx_packer (
  input  wire        clock,
  input  wire        reset_n,
  input  wire        fifo_run,

  // FLIPS
  input  wire        push,
  input  wire [15:0] push_message,
  output reg         room,
  output reg         room_two,

  // TRANSMIT FIFO
  input  wire [6:0]  read_pointer_gray_in,
  output reg  [6:0]  write_pointer_gray,
  output wire        write_enable,
  output wire [5:0]  write_address,
  output wire [31:0] write_data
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

  wire [6:0] read_pointer_sync;
  reg  [6:0] read_pointer_binary;
  reg  [6:0] write_pointer;
  reg  [1:0] staged_count;
  reg  [15:0] staged_first;
  reg  [15:0] staged_second;

  bit_synchronizer #(.WIDTH(7)) u_read_pointer_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (read_pointer_gray_in),
    .data_out (read_pointer_sync)
  );

  // BEAT WRITE
  // A lone flip waits while earlier beats are still queued, so that it can
  // leave in one beat with the next flip.
  wire [6:0] used = write_pointer - read_pointer_binary;
  wire fifo_full = used == 7'd64;
  wire fifo_empty = used == 7'd0;
  wire beat_ready = (staged_count == 2'd2) | ((staged_count == 2'd1) & fifo_empty);
  wire beat_write = fifo_run & ~fifo_full & beat_ready;
  wire [6:0] write_pointer_next = fifo_run ? write_pointer + {6'd0, beat_write} : 7'd0;

  assign write_enable = beat_write;
  assign write_address = write_pointer[5:0];
  assign write_data = {(staged_count == 2'd2) ? staged_second : 16'd0, staged_first};

  always @(posedge clock) begin
    if (!reset_n) begin
      read_pointer_binary <= 7'd0;
      write_pointer       <= 7'd0;
      write_pointer_gray  <= 7'd0;
    end else begin
      read_pointer_binary <= gray_to_binary(read_pointer_sync);
      write_pointer       <= write_pointer_next;
      write_pointer_gray  <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // STAGING
  // Room for two flips: an empty stage, or one flip that the next push
  // completes into a beat the FIFO can take. Only this side fills the FIFO.
  wire full_next = (write_pointer_next - read_pointer_binary) == 7'd64;
  wire [1:0] count_after_write = beat_write ? 2'd0 : staged_count;
  wire [1:0] count_next = fifo_run ? count_after_write + {1'b0, push} : 2'd0;

  always @(posedge clock) begin
    if (!reset_n) begin
      staged_count  <= 2'd0;
      staged_first  <= 16'd0;
      staged_second <= 16'd0;
      room          <= 1'b0;
      room_two      <= 1'b0;
    end else begin
      staged_count <= count_next;
      if (push & (count_after_write == 2'd0)) begin
        staged_first <= push_message;
      end
      if (push & (count_after_write == 2'd1)) begin
        staged_second <= push_message;
      end
      room <= fifo_run & (count_next != 2'd2);
      room_two <= fifo_run & ((count_next == 2'd0) | ((count_next == 2'd1) & ~full_next));
    end
  end

endmodule
