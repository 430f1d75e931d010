// Test-mode reset mux: out_n = test_mode ? test_n : func_n, built from kit cells so that synthesis keeps its form
module apg_rstmux (
  input  logic func_n,
  input  logic test_n,
  input  logic test_mode,
  output logic out_n
);

  // Synthesis makes a mux of an untimed input hazard-free with a third term,
  // func_n & test_n, which would leave rst_n wired past the synchronizers in
  // functional mode. Kit cells keep test_n behind the test_mode leg alone.
  // rst_n is asserted across every change of test_mode, so the mux needs no
  // glitch protection.
  logic test_mode_n;

  (* dont_touch = "true" *)
  INVx1_ASAP7_75t_R u_sel_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  (* dont_touch = "true" *)
  AO22x1_ASAP7_75t_R u_mux (
    .A1 (func_n),
    .A2 (test_mode_n),
    .B1 (test_n),
    .B2 (test_mode),
    .Y  (out_n)
  );

endmodule
