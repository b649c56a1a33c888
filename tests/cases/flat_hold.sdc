create_clock -name clk_core -period 941.176 [get_ports clk_core]
set_input_delay -clock clk_core -max 300 [get_ports phy_rx_data*]
set_input_delay -clock clk_core -min 0 [get_ports phy_rx_data*]
set_output_delay -clock clk_core 100 [get_ports received*]
