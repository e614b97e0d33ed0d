// Three of five cells are SLVT, over the 25% cap
module slvt_heavy (a, b, y);
  input a;
  input b;
  output y;
  wire n1, n2, n3, n4;

  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u2 (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u4 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_R u5 (.A(n4), .Y(y));
endmodule
