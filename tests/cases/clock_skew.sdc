create_clock -name clk_core -period 941.176 [get_ports clk_core]
set_input_delay -clock clk_core 100 [get_ports d]
set_output_delay -clock clk_core 100 [get_ports {q_near q_far}]
