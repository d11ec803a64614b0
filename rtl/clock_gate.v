// Integrated clock gate wrapper with a scan enable.
module clock_gate (
  input  wire clock,
  input  wire enable,
  input  wire scan_enable,
  output wire gated_clock
);

  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (scan_enable),
    .GCLK (gated_clock)
  );

endmodule
