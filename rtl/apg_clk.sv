// Clock roots of the spine: the pclk and aclk test-clock muxes and the forwarded pclk
module apg_clk (
  input  logic pll_clk,
  input  logic aclk_in,
  input  logic tclk,
  input  logic test_mode,
  output logic pclk,
  output logic aclk,
  output logic pclk_out
);

  // pclk root
  // Placed at the PLL's CLKOUT pin, which may drive only this one cell.
  apg_clkmux u_pclk_mux (
    .clk0    (pll_clk),
    .clk1    (tclk),
    .sel     (test_mode),
    .clk_out (pclk)
  );

  // aclk root, at the west end
  apg_clkmux u_aclk_mux (
    .clk0    (aclk_in),
    .clk1    (tclk),
    .sel     (test_mode),
    .clk_out (aclk)
  );

  assign pclk_out = pclk;

endmodule
