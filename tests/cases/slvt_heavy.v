module slvt_heavy (input wire a, input wire b, output wire y);
  wire n1, n2;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_invert (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buffer (.A(n2), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
