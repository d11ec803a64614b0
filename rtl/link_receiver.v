// Link side of the receive FIFO: beat writes and credit return.
module link_receiver (
  input  wire        clock,
  input  wire        reset_n,
  input  wire        link_up,
  input  wire        fifo_run,

  // LINK RX
  input  wire        rx_valid,
  input  wire [31:0] rx_data,
  output reg         rx_credit,

  // RECEIVE FIFO
  input  wire [6:0]  read_pointer_gray_in,
  output reg  [6:0]  write_pointer_gray,
  output wire        write_enable,
  output wire [5:0]  write_address,
  output wire [31:0] write_data,

  // FAULT
  output reg         overflow_toggle
);

  localparam [6:0] FIFO_DEPTH = 7'd64;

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
  reg        rx_valid_held;
  reg  [31:0] rx_data_held;
  reg  [6:0] write_pointer;
  reg  [6:0] read_pointer_seen;
  reg  [6:0] credits_owed;
  reg        run_before;

  bit_synchronizer #(.WIDTH(7)) u_read_pointer_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (read_pointer_gray_in),
    .data_out (read_pointer_sync)
  );

  // INPUT REGISTERS
  always @(posedge clock) begin
    if (!reset_n) begin
      rx_valid_held <= 1'b0;
      rx_data_held  <= 32'd0;
    end else begin
      rx_valid_held <= rx_valid;
      if (rx_valid) begin
        rx_data_held <= rx_data;
      end
    end
  end

  // BEAT WRITE
  // While the core side is held, arriving beats are dropped and credited back.
  wire [6:0] occupancy = write_pointer - read_pointer_seen;
  wire fifo_full = occupancy == FIFO_DEPTH;
  wire beat_arrives = rx_valid_held & link_up;
  wire beat_write = beat_arrives & fifo_run & ~fifo_full;
  wire beat_overflow = beat_arrives & fifo_run & fifo_full;
  wire beat_dropped = beat_arrives & ~fifo_run;
  wire [6:0] write_pointer_next = fifo_run ? write_pointer + {6'd0, beat_write} : 7'd0;

  assign write_enable = beat_write;
  assign write_address = write_pointer[5:0];
  assign write_data = rx_data_held;

  always @(posedge clock) begin
    if (!reset_n) begin
      read_pointer_binary <= 7'd0;
      write_pointer       <= 7'd0;
      write_pointer_gray  <= 7'd0;
      overflow_toggle     <= 1'b0;
    end else begin
      read_pointer_binary <= gray_to_binary(read_pointer_sync);
      write_pointer       <= write_pointer_next;
      write_pointer_gray  <= write_pointer_next ^ (write_pointer_next >> 1);
      overflow_toggle     <= overflow_toggle ^ beat_overflow;
    end
  end

  // FREED BEATS
  // An advance larger than the occupancy can only come from a pointer caught
  // while the core side resets, so it is clipped and the total stays exact.
  wire [6:0] advance = read_pointer_binary - read_pointer_seen;
  wire [6:0] freed = (advance <= occupancy) ? advance : occupancy;
  wire       flush = run_before & ~fifo_run;
  wire [6:0] returned = fifo_run ? freed : (flush ? occupancy : 7'd0);

  always @(posedge clock) begin
    if (!reset_n) begin
      read_pointer_seen <= 7'd0;
      run_before        <= 1'b0;
    end else begin
      read_pointer_seen <= fifo_run ? read_pointer_seen + freed : 7'd0;
      run_before        <= fifo_run;
    end
  end

  // CREDIT RETURN
  // Credits go out only while both sides are out of reset. Those of flushed
  // and dropped beats are counted while the core side is held and sent after.
  wire credit_enable = link_up & fifo_run;
  wire credit_send = credit_enable & (credits_owed != 7'd0);

  always @(posedge clock) begin
    if (!reset_n) begin
      credits_owed    <= FIFO_DEPTH;
      rx_credit       <= 1'b0;
    end else begin
      credits_owed    <= credits_owed + returned + {6'd0, beat_dropped} - {6'd0, credit_send};
      rx_credit       <= credit_send;
    end
  end

endmodule
