source /opt/signoff/sdc.tcl

# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# every clock mux passes scan_clk, and scan_en opens every clock gate
set_case_analysis 1 [get_ports {test_mode scan_en}]

# the tester holds the functional clocks low in shift
set_case_analysis 0 [get_ports {clk_core cfg_clk rx_clk_* tx_clk_*}]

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

# the tester changes inputs 2 to 4 ns after the scan_clk edge and strobes outputs 2 ns before the next one
set outside [at_mean_arrival scan_clk]
set tester_inputs [get_ports {phy_rx_data_* ad_in_valid_* ad_in_data_* ad_in_src_ready_* ad_out_credit_* ad_out_dst_ready_* reg_req reg_write reg_addr* reg_wdata* scan_in*}]
set_input_delay {*}$outside -max 4000 $tester_inputs
set_input_delay {*}$outside -min 2000 $tester_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# resets
set_input_delay {*}$outside 0 [get_ports {core_rst_n cfg_rst_n rx_rst_n_* tx_rst_n_*}]
# every reset is asynchronous to scan_clk and reaches only reset synchronizers, here or in the partitions, so it is bounded like a crossing
set_max_delay 900 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n rx_rst_n_* tx_rst_n_*}]
# removal at the reset synchronizers is harmless, since their second stage waits a cycle
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n rx_rst_n_* tx_rst_n_*}]
# the partitions' reset pins take the same bound, which also holds where no view of the partition is loaded
set_max_delay 900 -ignore_clock_latency -to [get_pins {u_lane_*/core_rst_n u_lane_*/rx_rst_n u_lane_*/tx_rst_n}]
# as above, removal is resolved by the partitions' reset synchronizers
set_false_path -hold -to [get_pins {u_lane_*/core_rst_n u_lane_*/rx_rst_n u_lane_*/tx_rst_n}]

# synchronizers
# no chain passes the synchronizer first stages, and hold padding there has no use in func, so their hold is not checked in shift
set_false_path -hold -to [get_pins *u_sync_*.meta*/D]
