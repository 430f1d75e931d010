// Two chains through a clock gate and a buffer, as netlist.v, with an output pin clamped high by idle after stage a2
module tiny (pclk, test_mode, scan_en, d, idle, scan_in, scan_out, pin);
 input pclk;
 input test_mode;
 input scan_en;
 input d;
 input idle;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output pin;
 wire gated;
 wire q0;
 wire q1;
 wire q1_buf;
 wire q2;
 wire q3;
 wire q4;
 wire enable;
 AND2x2_ASAP7_75t_R enable_gate (.A(d),
    .B(q4),
    .Y(enable));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(pclk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated));
 SDFHx1_ASAP7_75t_R a0 (.CLK(pclk),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(q0));
 SDFHx1_ASAP7_75t_R a1 (.CLK(gated),
    .D(q0),
    .SE(scan_en),
    .SI(q0),
    .QN(q1));
 BUFx2_ASAP7_75t_R hold_buffer (.A(q1),
    .Y(q1_buf));
 SDFHx1_ASAP7_75t_L a2 (.CLK(gated),
    .D(q1),
    .SE(scan_en),
    .SI(q1_buf),
    .QN(q2));
 BUFx2_ASAP7_75t_R out_0 (.A(q2),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_SL b0 (.CLK(pclk),
    .D(q2),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(q3));
 SDFHx1_ASAP7_75t_R b1 (.CLK(pclk),
    .D(q3),
    .SE(scan_en),
    .SI(q3),
    .QN(q4));
 BUFx2_ASAP7_75t_R out_1 (.A(q4),
    .Y(scan_out[1]));
 OR2x2_ASAP7_75t_R clamp (.A(q2),
    .B(idle),
    .Y(pin));
 FILLER_ASAP7_75t_R fill_0 ();
endmodule
