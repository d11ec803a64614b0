// Boundary map store, 2048 words of four 9-bit entries.
module boundary_map_ram (
  input  wire        clock,
  input  wire        enable,
  input  wire        write_enable,
  input  wire [10:0] address,
  input  wire [38:0] write_data,
  output wire [38:0] read_data
);

  fakeram7_2048x39 u_macro (
    .clk     (clock),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
