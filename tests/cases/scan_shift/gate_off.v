module scan_case (core_clk,
    scan_en,
    enable,
    data,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input enable;
 input data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clock;
 wire tied_low;
 wire shift_in;
 wire first;
 wire second;
 wire second_bar;
 wire third;
 wire fourth;
 wire fifth;

 TIELOx1_ASAP7_75t_R tie (.L(tied_low));
 ICGx2_ASAP7_75t_R gate (.CLK(core_clk),
    .ENA(enable),
    .SE(tied_low),
    .GCLK(gated_clock));
 BUFx2_ASAP7_75t_R input_buffer (.A(scan_in[0]),
    .Y(shift_in));
 SDFHx1_ASAP7_75t_R first_flop (.CLK(core_clk),
    .D(data),
    .SE(scan_en),
    .SI(shift_in),
    .QN(first));
 SDFHx1_ASAP7_75t_R second_flop (.CLK(gated_clock),
    .D(first),
    .SE(scan_en),
    .SI(first),
    .QN(second));
 INVx1_ASAP7_75t_R chain_inverter (.A(second),
    .Y(second_bar));
 SDFHx2_ASAP7_75t_R third_flop (.CLK(core_clk),
    .D(second),
    .SE(scan_en),
    .SI(second_bar),
    .QN(third));
 SDFHx1_ASAP7_75t_R fourth_flop (.CLK(core_clk),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(fourth));
 SDFHx1_ASAP7_75t_R fifth_flop (.CLK(gated_clock),
    .D(fourth),
    .SE(scan_en),
    .SI(fourth),
    .QN(fifth));
 TAPCELL_ASAP7_75t_R tap ();
 assign scan_out[0] = third;
 assign scan_out[1] = fifth;
endmodule
