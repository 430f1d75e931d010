// generated-by: hand, a small base for tests/test_eco_patch.py: registers a, b, d (d takes a) and a spare group
module t (clk, x, y, q_out);
  input clk;
  input x;
  input y;
  output q_out;
  wire na, nb, nd, a_q, lo;
  DFFHQNx1_ASAP7_75t_R a_reg (.CLK(clk), .D(x), .QN(na));
  DFFHQNx1_ASAP7_75t_R b_reg (.CLK(clk), .D(y), .QN(nb));
  INVx1_ASAP7_75t_R u1 (.A(na), .Y(a_q));
  DFFHQNx1_ASAP7_75t_R d_reg (.CLK(clk), .D(a_q), .QN(nd));
  INVx1_ASAP7_75t_R u2 (.A(nd), .Y(q_out));
  TIELOx1_ASAP7_75t_R spare_g_tielo_0 (.L(lo));
  SDFHx1_ASAP7_75t_R spare_g_dff_0 (.CLK(clk), .D(lo), .SE(lo), .SI(lo));
  AND2x2_ASAP7_75t_R spare_g_and2_0 (.A(lo), .B(lo));
  INVx1_ASAP7_75t_R spare_g_inv_0 (.A(lo));
  NAND2xp5_ASAP7_75t_R spare_g_nand2_0 (.A(lo), .B(lo));
  NOR2xp33_ASAP7_75t_R spare_g_nor2_0 (.A(lo), .B(lo));
  INVx1_ASAP7_75t_R spare_h_inv_0 (.A(lo));
endmodule
