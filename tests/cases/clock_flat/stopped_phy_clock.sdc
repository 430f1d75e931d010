# The forwarded clock of slice 0 held constant inside the slice, so that pclk no longer reaches phy_n0_clk
set_case_analysis 0 [get_pins gen_slice_0_u_slice/u_phy_clk.u_buf/Y]
