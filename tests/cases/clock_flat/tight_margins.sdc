# Margins no layout meets, so that the flat check's slack figures fail: pclk setup and hold, and the PLL's CFG/EN against REFCLK
set_clock_uncertainty -setup 800 [get_clocks pclk]
set_clock_uncertainty -hold 500 [get_clocks pclk]
set_clock_uncertainty -setup 9900 [get_clocks refclk]
set_clock_uncertainty -hold 500 [get_clocks refclk]
