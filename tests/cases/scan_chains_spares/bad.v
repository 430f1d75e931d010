// One chain of two registers and three spare registers
module tiny (pclk, scan_en, scan_in, scan_out, y);
 input pclk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 output y;
 wire q0, q1, spare_g_lo, spare_g_hi, s1;
 SDFHx1_ASAP7_75t_R r_0 (.CLK(pclk), .D(q1), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 SDFHx1_ASAP7_75t_R r_1 (.CLK(pclk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
 wire q2;
 BUFx2_ASAP7_75t_R out_0 (.A(q2), .Y(scan_out[0]));
 TIELOx1_ASAP7_75t_L spare_g_tielo_0 (.L(spare_g_lo));
 TIELOx1_ASAP7_75t_L spare_g_tielo_1 ();
 TIEHIx1_ASAP7_75t_L spare_g_tiehi_0 (.H(spare_g_hi));
 TIEHIx1_ASAP7_75t_L spare_g_tiehi_1 ();
 SDFHx1_ASAP7_75t_R spare_g_dff_0 (.CLK(pclk), .D(spare_g_lo), .SE(scan_en), .SI(spare_g_lo));
 SDFHx1_ASAP7_75t_R spare_g_dff_1 (.CLK(pclk), .D(q0), .SE(spare_g_lo), .SI(spare_g_lo), .QN(s1));
 BUFx2_ASAP7_75t_R used_load (.A(s1), .Y(y));
 SDFHx1_ASAP7_75t_R spare_g_dff_2 (.CLK(pclk), .D(spare_g_lo), .SE(spare_g_lo), .SI(q1), .QN(q2));
endmodule
