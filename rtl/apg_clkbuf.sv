// Clock buffer: clk_out = clk_in through one kit cell, so that synthesis keeps its form
module apg_clkbuf (
  input  logic clk_in,
  output logic clk_out
);

  // The layout hangs this cell on the clock tree as a leaf driver, so the
  // forwarded clock leaves at about the registers' mean arrival.
  (* dont_touch = "true" *)
  BUFx4_ASAP7_75t_R u_buf (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
