# Budgets of the small model, with a mean clock arrival of 225 ps early and 250 ps late

create_clock -name clk -period 1111 [get_ports {clk}]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
set_input_delay -clock clk -max 650 [get_ports {hdl_valid}]
set_input_delay -clock clk -min 225 [get_ports {hdl_valid}]
set_output_delay -clock clk -max 225 [get_ports {dsp_valid}]
set_output_delay -clock clk -min -250 [get_ports {dsp_valid}]
set_load 10 [all_outputs]
