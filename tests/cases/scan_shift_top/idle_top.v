// Bad case: phy_n0_ce_n[0] follows the scan register once rst_n is released (no test_mode in its clamp).
// A top over blk: chains 0 and 1 pass through the block (chain 1 in through a buffer, out through an
// inverter), chain 2 is the top's own; test_mode clamps the PHY pins to their idle levels.
module tiny_top (tclk, test_mode, scan_en, rst_n, d, scan_in, scan_out, phy_n0_ce_n, phy_n0_dq_oe);
 input tclk;
 input test_mode;
 input scan_en;
 input rst_n;
 input d;
 input [2:0] scan_in;
 output [2:0] scan_out;
 output [1:0] phy_n0_ce_n;
 output phy_n0_dq_oe;
 wire in_1;
 wire out_1;
 wire s0;
 wire one;
 wire idle;
 wire idle_n;
 wire test_n;
 BUFx2_ASAP7_75t_R in_1_buf (.A(scan_in[1]),
    .Y(in_1));
 blk u_blk (.clk(tclk),
    .scan_en(scan_en),
    .d(d),
    .scan_in({in_1,
    scan_in[0]}),
    .scan_out({out_1,
    scan_out[0]}));
 INVx1_ASAP7_75t_R out_1_inv (.A(out_1),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R s0_reg (.CLK(tclk),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(s0));
 BUFx2_ASAP7_75t_R out_2 (.A(s0),
    .Y(scan_out[2]));
 TIEHIx1_ASAP7_75t_R tie (.H(one));
 DFFASRHQNx1_ASAP7_75t_R idle_sync (.CLK(tclk),
    .D(one),
    .RESETN(rst_n),
    .SETN(one),
    .QN(idle));
 INVx1_ASAP7_75t_R idle_inv (.A(idle),
    .Y(idle_n));
 INVx1_ASAP7_75t_R test_inv (.A(test_mode),
    .Y(test_n));
 OR2x2_ASAP7_75t_R ce_0 (.A(s0),
    .B(idle),
    .Y(phy_n0_ce_n[0]));
 OR2x2_ASAP7_75t_R ce_1 (.A(s0),
    .B(test_mode),
    .Y(phy_n0_ce_n[1]));
 AND3x1_ASAP7_75t_R oe (.A(s0),
    .B(idle_n),
    .C(test_n),
    .Y(phy_n0_dq_oe));
endmodule
