// generated-by: hand, tests/test_eco_patch.py: d now takes a, inverted when the twelve-input decode hits
module r (clk, a, x, q, hit_out);
  input clk;
  input a;
  input [11:0] x;
  output q;
  output hit_out;
  wire na, a_q, nd, p1, p2, p3, p4, hit, dd;
  DFFHQNx1_ASAP7_75t_R a_reg (.CLK(clk), .D(a), .QN(na));
  INVx1_ASAP7_75t_R u1 (.A(na), .Y(a_q));
  AND3x1_ASAP7_75t_R g1 (.A(x[0]), .B(x[1]), .C(x[2]), .Y(p1));
  AND3x1_ASAP7_75t_R g2 (.A(x[3]), .B(x[4]), .C(x[5]), .Y(p2));
  NOR3xp33_ASAP7_75t_R g3 (.A(x[6]), .B(x[7]), .C(x[8]), .Y(p3));
  NOR3xp33_ASAP7_75t_R g4 (.A(x[9]), .B(x[10]), .C(x[11]), .Y(p4));
  AND4x1_ASAP7_75t_R g5 (.A(p1), .B(p2), .C(p3), .D(p4), .Y(hit));
  BUFx2_ASAP7_75t_R g6 (.A(hit), .Y(hit_out));
  XOR2xp5_ASAP7_75t_R g7 (.A(a_q), .B(hit), .Y(dd));
  DFFHQNx1_ASAP7_75t_R d_reg (.CLK(clk), .D(dd), .QN(nd));
  INVx1_ASAP7_75t_R u2 (.A(nd), .Y(q));
endmodule
