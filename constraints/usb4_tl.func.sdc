source /opt/signoff/sdc.tcl

set lanes {0 1 2 3 4 5 6 7}

# clocks
create_clock -name clk_core -period 941.176 [get_ports clk_core]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
foreach lane $lanes {
  create_clock -name rx_clk_$lane -period 3300 [get_ports rx_clk_$lane]
  create_clock -name tx_clk_$lane -period 3300 [get_ports tx_clk_$lane]
}
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -setup 99 [get_clocks {rx_clk_* tx_clk_*}]
set_clock_uncertainty -hold 8 [all_clocks]

# every clock mux passes its functional clock, and scan shift is off
set_case_analysis 0 [get_ports {test_mode scan_en}]

# the tester holds scan_clk and scan_in low outside scan shift
set_case_analysis 0 [get_ports {scan_clk scan_in*}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the SRAMs have a typical view only
set srams [get_lib_cells {*/fakeram_256x128 */fakeram_32x46 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay -cell_check 1.10 $srams

# phy receive and transmit, one clock per lane
foreach lane $lanes {
  set outside [at_mean_arrival rx_clk_$lane]
  set_input_delay {*}$outside -max 1300 [get_ports phy_rx_data_${lane}*]
  set_input_delay {*}$outside -min 0 [get_ports phy_rx_data_${lane}*]
  set outside [at_mean_arrival tx_clk_$lane]
  set_output_delay {*}$outside -max 1300 [get_ports phy_tx_data_${lane}*]
  set_output_delay {*}$outside -min 0 [get_ports phy_tx_data_${lane}*]
}

# adapter streams
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 470 [get_ports -filter "direction == input" ad_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" ad_*]
set_output_delay {*}$outside -max 470 [get_ports -filter "direction == output" ad_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" ad_*]

# scan outputs, which scan_en holds low in func
set_output_delay {*}$outside -max 470 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# register port
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 2200 [get_ports -filter "direction == input" reg_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" reg_*]
set_output_delay {*}$outside -max 2200 [get_ports -filter "direction == output" reg_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" reg_*]

# resets, each named in its own domain
set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival cfg_clk] 0 [get_ports cfg_rst_n]
foreach lane $lanes {
  set_input_delay {*}[at_mean_arrival rx_clk_$lane] 0 [get_ports rx_rst_n_$lane]
  set_input_delay {*}[at_mean_arrival tx_clk_$lane] 0 [get_ports tx_rst_n_$lane]
}
# every reset is asynchronous to all clocks and reaches only reset synchronizers, here or in the partitions, so it is bounded like a crossing
set_max_delay 900 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n rx_rst_n_* tx_rst_n_*}]
# removal at the reset synchronizers is harmless, since their second stage waits a cycle
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n rx_rst_n_* tx_rst_n_*}]
# the partitions' reset pins take the same bound, which also holds where no view of the partition is loaded
set_max_delay 900 -ignore_clock_latency -to [get_pins {u_lane_*/core_rst_n u_lane_*/rx_rst_n u_lane_*/tx_rst_n}]
# as above, removal is resolved by the partitions' reset synchronizers
set_false_path -hold -to [get_pins {u_lane_*/core_rst_n u_lane_*/rx_rst_n u_lane_*/tx_rst_n}]

# crossings, cfg_clk to clk_core
# the request flag into its synchronizer, and the request payload, which is held until the request is acknowledged
set_max_delay 900 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk_core]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk_core]

# crossings, clk_core to cfg_clk
# the acknowledge flag into its synchronizer, and the read data, which is held while acknowledged
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks cfg_clk]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks cfg_clk]
