/^set_false_path -hold -from \[get_clocks {rx_clk}\] -to \[get_clocks {clk_core}\]$/d
