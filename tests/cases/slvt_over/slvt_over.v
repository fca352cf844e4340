// SLVT share above the limit

module slvt_over (
  input  clk,
  input  a,
  input  b,
  output y
);

  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv_0 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u_inv_1 (.A(n2), .Y(n3));
  NOR2xp33_ASAP7_75t_SL u_nor (.A(n3), .B(a), .Y(n4));
  BUFx2_ASAP7_75t_L u_buf_0 (.A(n4), .Y(n5));
  XOR2xp5_ASAP7_75t_SL u_xor (.A(n5), .B(b), .Y(n6));
  BUFx2_ASAP7_75t_L u_buf_1 (.A(n6), .Y(n7));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n7), .QN(y));
  TIELOx1_ASAP7_75t_R u_tie ();
  TAPCELL_ASAP7_75t_L u_tap_0 ();
  TAPCELL_ASAP7_75t_L u_tap_1 ();
  FILLER_ASAP7_75t_L u_fill_0 ();
  DECAPx2_ASAP7_75t_L u_decap_0 ();
  fakeram7_256x32 u_macro ();

endmodule
