// Logic fragment in which four of ten cells are SLVT.
module vt_fragment (a, b, c, clk, y);
  input a;
  input b;
  input c;
  input clk;
  output y;
  wire n1, n2, n3, n4, n5, n6, n7, n8;
  NAND2x1_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
  NOR2x1_ASAP7_75t_SL u2 (.A(n1), .B(c), .Y(n2));
  INVx1_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  AO21x1_ASAP7_75t_SL u4 (.A1(n3), .A2(a), .B(b), .Y(n4));
  INVx1_ASAP7_75t_L u5 (.A(n4), .Y(n5));
  AND2x2_ASAP7_75t_L u6 (.A(n5), .B(c), .Y(n6));
  OR2x2_ASAP7_75t_L u7 (.A(n6), .B(a), .Y(n7));
  BUFx2_ASAP7_75t_L u8 (.A(n7), .Y(n8));
  DFFHQNx1_ASAP7_75t_L u9 (.CLK(clk), .D(n8), .QN(y));
  TAPCELL_ASAP7_75t_L u10 ();
  TIELOx1_ASAP7_75t_L u11 (.L());
endmodule
