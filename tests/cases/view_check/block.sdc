# block's constraints for the view check's bad cases (ps)
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk -max 300 [get_ports {rst_n data_in*}]
set_output_delay -clock clk -max 300 [get_ports data_out]
