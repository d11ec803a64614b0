module coupling_bank (
  input  wire         clock,
  input  wire [7:0]   address,
  output wire [127:0] read_data
);
  fakeram_256x128 u_macro (.clk(clock), .addr_in(address), .ce_in(1'b1), .we_in(1'b0), .wd_in(128'd0), .rd_out(read_data));
endmodule
