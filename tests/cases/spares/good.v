// tiny design for the spare check's tests
module tiny (pclk, q);
  input pclk;
  output q;
  wire pclk, q, lo, gclk, en, d, d2, spare_core_lo, spare_core_hi, qn, qn2;
  SDFHx1_ASAP7_75t_R \u_core.r_q_reg  (.CLK(pclk), .D(d), .SE(lo), .SI(lo), .QN(qn));
  ICGx1_ASAP7_75t_L \u_core.g  (.CLK(pclk), .ENA(en), .SE(lo), .GCLK(gclk));
  SDFHx1_ASAP7_75t_R \u_core.r2_q_reg  (.CLK(gclk), .D(d2), .SE(lo), .SI(lo), .QN(qn2));
  TIELOx1_ASAP7_75t_L u_tie (.L(lo));
  INVx1_ASAP7_75t_L u_out (.A(qn), .Y(q));
  TIELOx1_ASAP7_75t_L spare_core_tielo_0 (.L(spare_core_lo));
  TIELOx1_ASAP7_75t_L spare_core_tielo_1 ();
  TIEHIx1_ASAP7_75t_L spare_core_tiehi_0 (.H(spare_core_hi));
  TIEHIx1_ASAP7_75t_L spare_core_tiehi_1 ();
  INVx1_ASAP7_75t_L spare_core_inv_0 (.A(spare_core_hi));
  NAND2x1_ASAP7_75t_L spare_core_nand2_0 (.A(spare_core_hi), .B(spare_core_hi));
  SDFHx1_ASAP7_75t_R spare_core_dff_0 (.CLK(pclk), .D(spare_core_lo), .SE(spare_core_lo), .SI(spare_core_lo));
endmodule
