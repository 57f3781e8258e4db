// Small block with half of its cells SLVT and one SLVT flop
module slvt_heavy (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1, n2, n3, q;

  NAND2xp5_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  NOR2xp33_ASAP7_75t_R u3 (.A(n2), .B(a), .Y(n3));
  DFFHQNx1_ASAP7_75t_SL \state_reg (.CLK(clk), .D(n3), .QN(q));
  BUFx2_ASAP7_75t_R u4 (.A(q), .Y(y));
  TAPCELL_ASAP7_75t_R tap_1 ();
endmodule
