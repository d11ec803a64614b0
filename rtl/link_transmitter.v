// Link side of the transmit FIFO: credit count and beat output.
module link_transmitter (
  input  wire        clock,
  input  wire        reset_n,
  input  wire        fifo_run,

  // LINK TX
  output reg         tx_valid,
  output reg  [31:0] tx_data,
  input  wire        tx_credit,

  // TRANSMIT FIFO
  input  wire [6:0]  write_pointer_gray_in,
  output reg  [6:0]  read_pointer_gray,
  output wire        read_enable,
  output wire [5:0]  read_address,
  input  wire [31:0] read_data
);

  localparam [6:0] CREDIT_LIMIT = 7'd64;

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
  reg        tx_credit_held;
  reg  [6:0] credit_count;

  bit_synchronizer #(.WIDTH(7)) u_write_pointer_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (write_pointer_gray_in),
    .data_out (write_pointer_sync)
  );

  // BEAT READ
  wire fifo_empty = read_pointer == write_pointer_binary;
  wire read_issue = fifo_run & ~fifo_empty & (credit_count != 7'd0);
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

  // CREDITS
  // The count survives a core reset and clears only with the link reset.
  wire credit_gain = tx_credit_held & ((credit_count != CREDIT_LIMIT) | read_issue);

  always @(posedge clock) begin
    if (!reset_n) begin
      tx_credit_held <= 1'b0;
      credit_count   <= 7'd0;
    end else begin
      tx_credit_held <= tx_credit;
      credit_count   <= credit_count + {6'd0, credit_gain} - {6'd0, read_issue};
    end
  end

  // OUTPUT REGISTERS
  always @(posedge clock) begin
    if (!reset_n) begin
      tx_valid <= 1'b0;
      tx_data  <= 32'd0;
    end else begin
      tx_valid <= read_pending;
      if (read_pending) begin
        tx_data <= read_data;
      end
    end
  end

endmodule
