create_clock -name clk -period 1250 [get_ports clk]
set_input_delay 100 -clock clk [get_ports d_in]
set_output_delay 100 -clock clk [get_ports q_out]
