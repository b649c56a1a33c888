source /opt/signoff/sdc.tcl

# clocks
create_clock -name scan_clk -period 10000 [get_ports {clk_core rx_clk tx_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# the top delivers scan_clk to the three clock pins within 20 ps of each other. A source latency window of 0 to
# 20 ps times a path from one pin's tree to another's with the 20 ps, and path pessimism removal takes the
# window off a path whose launch and capture clocks pass the same pin.
set_clock_latency -source -early 0 [get_clocks scan_clk]
set_clock_latency -source -late 20 [get_clocks scan_clk]

# scan_en is high in shift and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# phy receive, from the rx_clk pin's edge as in func
set_input_delay -clock scan_clk -max 4350 [get_ports phy_rx_data*]
set_input_delay -clock scan_clk -min 2000 [get_ports phy_rx_data*]

# phy transmit
set outside [at_mean_arrival scan_clk]
set_output_delay {*}$outside -max 2100 [get_ports phy_tx_data*]
set_output_delay {*}$outside -min -40 [get_ports phy_tx_data*]

# core receive, core transmit and lane control, driven and sampled by the top's registers as in func
set core_inputs [get_ports {core_rx_read core_tx_valid core_tx_first core_tx_ctrl core_tx_data* lane_fec_enable}]
set core_outputs [get_ports {core_rx_written core_rx_valid core_rx_first core_rx_ctrl core_rx_data* core_tx_credit lane_rx_ready lane_tx_ready lane_corrected lane_uncorrectable lane_overflow}]
set_input_delay {*}$outside -max 565 $core_inputs
set_input_delay {*}$outside -min -30 $core_inputs
set_output_delay {*}$outside -max 565 $core_outputs
set_output_delay {*}$outside -min -50 $core_outputs

# scan chains, run from the top's test ports through the bus strip
set_input_delay {*}$outside -max 5050 [get_ports scan_in*]
set_input_delay {*}$outside -min 1950 [get_ports scan_in*]
set_output_delay {*}$outside -max 3050 [get_ports scan_out*]
set_output_delay {*}$outside -min -40 [get_ports scan_out*]

# resets
set_input_delay {*}$outside 0 [get_ports {core_rst_n rx_rst_n tx_rst_n}]
# every reset is asynchronous to scan_clk and reaches only its own reset synchronizer, so it is bounded like a crossing
set_max_delay 900 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n tx_rst_n}]
# removal at the reset synchronizers is harmless, since their second stage waits a cycle
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n tx_rst_n}]

# synchronizers
# no chain passes the synchronizer first stages, and hold padding on one gray bit would widen its bus's spread in func, so their hold is not checked in shift
set_false_path -hold -to [get_pins *u_sync_*.meta*/D]
