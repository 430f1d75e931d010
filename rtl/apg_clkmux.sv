// Test-clock mux: clk_out = sel ? clk1 : clk0, built from kit cells so that synthesis keeps its form
module apg_clkmux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  // sel is static in each mode and rst_n is held across its changes, so the
  // mux needs no glitch protection. The clock passes one AO22 only.
  logic sel_n;

  (* dont_touch = "true" *)
  INVx1_ASAP7_75t_R u_sel_inv (
    .A (sel),
    .Y (sel_n)
  );

  (* dont_touch = "true" *)
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (sel_n),
    .B1 (clk1),
    .B2 (sel),
    .Y  (clk_out)
  );

endmodule
