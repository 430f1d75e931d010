# A bound that no layout meets, so that the ECO round can't repair it and the stage fails: 5 ps from the fail
# link's ready input to one output register, against the 415 ps that the port budget already takes
set_max_delay 5 -from [get_ports fail_ready] -to [get_pins {u_fmerge.u_out.main_data_q[0]$_SDFFE_PP0P_/D}]
