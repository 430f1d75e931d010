# A PHY row of slice 0 that wants 700 ps of the period for its outputs' setup, against the 290 ps budget: its
# outputs' setup slack goes negative, so that row's window is empty, and the other rows' windows are untouched
set_output_delay {*}[at_mean_arrival pclk] -max 700 [get_ports phy_n0_dq_out*]
