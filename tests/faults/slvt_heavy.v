// ----------------------------------------------------------------------------
// slvt_heavy.v  Deliberately bad input: three of five cells are SLVT
// ----------------------------------------------------------------------------

module bgc (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;

  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u_second (.A(n1), .B(b), .Y(n2));
  INVx1_ASAP7_75t_SL u_third (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R u_fourth (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_L u_fifth (.A(n4), .Y(y));
endmodule
