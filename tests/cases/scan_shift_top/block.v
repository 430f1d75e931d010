// A hardened block with two chains: chain 0 of two stages, chain 1 of three
module blk (clk, scan_en, d, scan_in, scan_out);
 input clk;
 input scan_en;
 input d;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire p0;
 wire p1;
 wire r0;
 wire r1;
 wire r2;
 SDFHx1_ASAP7_75t_R p0_reg (.CLK(clk),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(p0));
 SDFHx1_ASAP7_75t_R p1_reg (.CLK(clk),
    .D(p0),
    .SE(scan_en),
    .SI(p0),
    .QN(p1));
 BUFx2_ASAP7_75t_R out_0 (.A(p1),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R r0_reg (.CLK(clk),
    .D(p1),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(r0));
 SDFHx1_ASAP7_75t_R r1_reg (.CLK(clk),
    .D(r0),
    .SE(scan_en),
    .SI(r0),
    .QN(r1));
 SDFHx1_ASAP7_75t_R r2_reg (.CLK(clk),
    .D(r1),
    .SE(scan_en),
    .SI(r1),
    .QN(r2));
 BUFx2_ASAP7_75t_R out_1 (.A(r2),
    .Y(scan_out[1]));
 FILLER_ASAP7_75t_R fill_0 ();
endmodule
