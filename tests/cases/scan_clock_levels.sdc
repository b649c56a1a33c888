create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_input_delay -clock scan_clk 2000 [get_ports d]
set_output_delay -clock scan_clk 2000 [get_ports q_*]
