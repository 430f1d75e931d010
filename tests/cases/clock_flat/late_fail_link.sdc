# A fail-memory block that wants 700 ps of the period for the fail link's setup, against the 415 ps budget: the
# outputs' setup slack goes negative, so the block's window behind pclk_out is empty, and the PHY rows are untouched
set_output_delay {*}[at_mean_arrival pclk] -max 700 [get_ports {fail_valid fail_data*}]
