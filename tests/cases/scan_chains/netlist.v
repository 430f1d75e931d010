// Two chains; chain 1 mixes the pclk and aclk domains and ends on a synchronizer's first stage
module tiny (pclk, aclk, scan_en, scan_in, scan_out);
 input pclk;
 input aclk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire p_buf;
 wire gated;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 BUFx2_ASAP7_75t_R clock_buffer (.A(pclk),
    .Y(p_buf));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(p_buf),
    .ENA(q0),
    .SE(scan_en),
    .GCLK(gated));
 SDFHx1_ASAP7_75t_R \a_q[0]  (.CLK(p_buf),
    .D(q1),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(q0));
 SDFHx1_ASAP7_75t_R \a_q[1]  (.CLK(gated),
    .D(q0),
    .SE(scan_en),
    .SI(q0),
    .QN(q1));
 BUFx2_ASAP7_75t_R out_0 (.A(q1),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R b_q (.CLK(pclk),
    .D(q3),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(q2));
 SDFHx1_ASAP7_75t_R \u_sync.meta_q[0]$_DFF_P_  (.CLK(aclk),
    .D(q2),
    .SE(scan_en),
    .SI(q2),
    .QN(q3));
 BUFx2_ASAP7_75t_R out_1 (.A(q3),
    .Y(scan_out[1]));
endmodule
