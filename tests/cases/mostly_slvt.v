// Bad Vt mix: six of ten logic cells are SLVT, beside taps and a fill cell that do not count
module kasese_tsc (a, b, y);
  input a;
  input b;
  output y;
  wire n1, n2, n3, n4, n5, n6, n7, n8, n9;
  TAPCELL_ASAP7_75t_R tap_0 ();
  TAPCELL_ASAP7_75t_R tap_1 ();
  FILLER_ASAP7_75t_R fill_0 ();
  NAND2xp5_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_SL u4 (.A(n3), .Y(n4));
  NOR2xp33_ASAP7_75t_SL u5 (.A(n4), .B(a), .Y(n5));
  INVx2_ASAP7_75t_SL u6 (.A(n5), .Y(n6));
  INVx1_ASAP7_75t_L u7 (.A(n6), .Y(n7));
  BUFx2_ASAP7_75t_L u8 (.A(n7), .Y(n8));
  INVx1_ASAP7_75t_R u9 (.A(n8), .Y(n9));
  BUFx2_ASAP7_75t_R u10 (.A(n9), .Y(y));
endmodule
