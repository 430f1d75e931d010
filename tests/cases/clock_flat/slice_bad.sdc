# Slice constraints that flat timing can't carry onto the copies: a clock period the top doesn't give, a margin unlike
# the top's, an exception from an input through to an output, and a command the check doesn't know
create_clock -name pclk -period 800 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_false_path -from [get_ports ctl_phy_idle] -to [get_ports phy_*]
set_disable_timing [get_cells u_cmp*]
