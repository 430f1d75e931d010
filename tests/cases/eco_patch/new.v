// generated-by: hand, the changed design for tests/test_eco_patch.py: a new register c = a & b, and d takes c
module t (clk, x, y, q_out);
  input clk;
  input x;
  input y;
  output q_out;
  wire na, nb, nc, nd, cd, c_q;
  DFFHQNx1_ASAP7_75t_R a_reg (.CLK(clk), .D(x), .QN(na));
  DFFHQNx1_ASAP7_75t_R b_reg (.CLK(clk), .D(y), .QN(nb));
  NOR2xp33_ASAP7_75t_R g1 (.A(na), .B(nb), .Y(cd));
  DFFHQNx1_ASAP7_75t_R c_reg (.CLK(clk), .D(cd), .QN(nc));
  INVx1_ASAP7_75t_R g2 (.A(nc), .Y(c_q));
  DFFHQNx1_ASAP7_75t_R d_reg (.CLK(clk), .D(c_q), .QN(nd));
  INVx1_ASAP7_75t_R u2 (.A(nd), .Y(q_out));
endmodule
