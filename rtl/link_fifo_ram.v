// Two-clock 64-word FIFO store, one 32-bit beat per word.
module link_fifo_ram (
  input  wire        write_clock,
  input  wire        write_enable,
  input  wire [5:0]  write_address,
  input  wire [31:0] write_data,
  input  wire        read_clock,
  input  wire        read_enable,
  input  wire [5:0]  read_address,
  output wire [31:0] read_data
);

  wire [63:0] read_word;

  // The upper half of each word is written with zeros and never read.
  fakeregfile_64x64 u_macro (
    .wclk      (write_clock),
    .waddr_in  (write_address),
    .wdata_in  ({32'd0, write_data}),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_enable),
    .rclk      (read_clock),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rdata_out (read_word)
  );

  assign read_data = read_word[31:0];

endmodule
