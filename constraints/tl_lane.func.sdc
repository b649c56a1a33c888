source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 941.176 [get_ports clk_core]
create_clock -name rx_clk -period 3300 [get_ports rx_clk]
create_clock -name tx_clk -period 3300 [get_ports tx_clk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 99 [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core rx_clk tx_clk}]

# scan_en is low outside scan shift
set_case_analysis 0 [get_ports scan_en]

# the top holds scan_in low outside scan shift, so the chains' scan inputs carry nothing
set_case_analysis 0 [get_ports scan_in*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# phy receive, from the rx_clk pin's edge so that hold padding stays inside the partition
set_input_delay -clock rx_clk -max 1320 [get_ports phy_rx_data*]
set_input_delay -clock rx_clk -min -50 [get_ports phy_rx_data*]

# phy transmit
set outside [at_mean_arrival tx_clk]
set_output_delay {*}$outside -max 1700 [get_ports phy_tx_data*]
set_output_delay {*}$outside -min 0 [get_ports phy_tx_data*]

# core receive, core transmit, lane control and the chain ends
set core_inputs [get_ports {core_rx_read core_tx_valid core_tx_first core_tx_ctrl core_tx_data* lane_fec_enable}]
set core_outputs [get_ports {core_rx_written core_rx_valid core_rx_first core_rx_ctrl core_rx_data* core_tx_credit lane_rx_ready lane_tx_ready lane_corrected lane_uncorrectable lane_overflow scan_out*}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 565 $core_inputs
set_input_delay {*}$outside -min -30 $core_inputs
set_output_delay {*}$outside -max 565 $core_outputs
set_output_delay {*}$outside -min -50 $core_outputs

# resets, each named in its own domain
set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival rx_clk] 0 [get_ports rx_rst_n]
set_input_delay {*}[at_mean_arrival tx_clk] 0 [get_ports tx_rst_n]
# every reset is asynchronous to all clocks and reaches only its own reset synchronizer, so it is bounded like a crossing
set_max_delay 900 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n tx_rst_n}]
# removal at the reset synchronizers is harmless, since their second stage waits a cycle
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n tx_rst_n}]

# crossings, rx_clk to clk_core
# write pointer, lane state and status toggles into their synchronizers, and deskew entries read only after the write pointer has crossed
set_max_delay 900 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk_core]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk_core]

# crossings, clk_core to rx_clk
# read pointer, core state and the fec enable into their synchronizers
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx_clk]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk]

# crossings, clk_core to tx_clk
# write pointer and core state into their synchronizers, and transmit entries read only after the write pointer has crossed
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tx_clk]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tx_clk]

# crossings, tx_clk to clk_core
# read pointer and lane state into their synchronizers
set_max_delay 900 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks clk_core]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks clk_core]

# gray pointers
# the bits of each pointer are bounded together, so that their spread at the first synchronizer stage stays within 300 ps
set_max_delay 200 -ignore_clock_latency -to [get_pins {u_deskew_fifo.u_sync_*_pointer.meta*/D u_tx_fifo.u_sync_*_pointer.meta*/D}]
