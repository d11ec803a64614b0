// Reset synchronizer with asynchronous assertion and two-flop release.
module reset_synchronizer (
  input  wire clock,
  input  wire reset_n,
  input  wire test_mode,
  output wire synchronized_reset_n
);

  reg first_stage;
  reg second_stage;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Test mode drives the reset straight from the pin.
  assign synchronized_reset_n = test_mode ? reset_n : second_stage;

endmodule
