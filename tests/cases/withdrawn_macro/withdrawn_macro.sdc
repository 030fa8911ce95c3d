# Withdrawn macro case

create_clock -name clk -period 1111 [get_ports clk]
set_input_delay -clock clk 400 [all_inputs -no_clocks]
set_output_delay -clock clk 400 [all_outputs]
