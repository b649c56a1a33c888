create_clock -name clk_core -period 941.176 [get_ports clk_core]
create_clock -name rx_clk -period 3300 [get_ports rx_clk]

# the select of mux_shared stays free, as a functional clock mux's would
set_case_analysis 0 [get_ports test_mode]

set_input_delay -clock clk_core 100 [get_ports d]
set_output_delay -clock clk_core 100 [get_ports {q_near q_shared q_blocked}]
