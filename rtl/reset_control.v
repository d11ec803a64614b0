// Reset synchronizers of the three clock domains and the tile reset register.
module reset_control (
  input  wire core_clk,
  input  wire axi_clk,
  input  wire link_clk,
  input  wire core_rst_n,
  input  wire axi_rst_n,
  input  wire link_rst_n,
  input  wire test_mode,
  output wire core_reset_n,
  output wire axi_reset_n,
  output wire link_reset_n,
  output reg  tile_reset_n
);

  reset_synchronizer u_core_reset (
    .clock                (core_clk),
    .reset_n              (core_rst_n),
    .test_mode            (test_mode),
    .synchronized_reset_n (core_reset_n)
  );

  reset_synchronizer u_axi_reset (
    .clock                (axi_clk),
    .reset_n              (axi_rst_n),
    .test_mode            (test_mode),
    .synchronized_reset_n (axi_reset_n)
  );

  reset_synchronizer u_link_reset (
    .clock                (link_clk),
    .reset_n              (link_rst_n),
    .test_mode            (test_mode),
    .synchronized_reset_n (link_reset_n)
  );

  // TILE RESET
  // Two stages, so that the second can sit at the channel crossing beside the
  // tiles' reset pins, which need most of a cycle for the tiles' own trees.
  reg tile_reset_stage_n;

  always @(posedge core_clk) begin
    tile_reset_stage_n <= core_reset_n;
    tile_reset_n       <= tile_reset_stage_n;
  end

endmodule
