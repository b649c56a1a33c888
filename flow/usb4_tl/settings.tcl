# floorplan: eight partitions of 53.298 x 130.14 um at a pitch of 63.342 (channels of 10.044), a south
# strip of 8.1, a bus strip of 34.83 and a west leg of 110.16 over lanes 0 to 3; margins of 1.08.
# The notch starts in the middle of the channel between lanes 3 and 4, and notch_area is its part of the core.
set die_width 498.852
set die_height 285.39
set core_margin 1.08
set site_width 0.054
set row_height 0.27
set partition_pitch 63.342
set partition_y 9.18
set bus_strip_top 174.15
set notch_x 249.426
set notch_area 27357.79
set notch_row_gap 0.216
set notch_rail_gap 0.54
set utilization_range {0.35 0.75}
set routing_layers M2-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set clock_port_span 12
set adapter_pin_depth 0.384
set adapter_pin_gap 0.096
set tap_distance 25
set channel_limit 12
set east_keepout_x 312.768
set east_band_height 6.48

# macros: ingress buffers along the west leg's north edge, mirrored so that their pins face east
set ingress_pitch 36.72
set macro_halo 2.16
set macro_patterns {u_lane_\d u_ingress_ram_\d.* u_path_table_\d.* u_credit_ram_\d.*}
set macro_orientations {N FN FN FN}

# pins: ports, edge and the stretch of that edge as fractions of its length
set pin_sides {
  {{phy_rx_data_* rx_clk_* rx_rst_n_* phy_tx_data_* tx_clk_* tx_rst_n_*} bottom 0 1}
  {{ad_in_*_0 ad_out_*_0 ad_in_*_1 ad_out_*_1} notch_west 0 1}
  {{ad_in_*_2 ad_out_*_2 ad_in_*_3 ad_out_*_3} notch_south 0 1}
  {{reg_* clk_core core_rst_n cfg_clk cfg_rst_n scan_* test_mode} top 0 0.5}
}
set ordered_buses {}

# power grid: straps every 5.4 um on M5 to M7 and M5 every 1.08 um over the SRAMs. With half as many,
# the supply current of each small SRAM crowded into the one M6 strap that crosses it, and the large clock
# buffers beside the SRAMs and along the north edge drew theirs over several um of rail.
set strap_pitch 5.4
set top_strap_pitch 5.4
set memory_strap_pitch 1.08

# scan
# the partitions' 48 chains come first on the scan ports
set scan_first_port 48
set scan_chains 12
set scan_chain_limit 1500
set scan_band_height 10.8
set scan_end_tree clk_core
# every chain ends on the input of an AND gate with scan_en, ahead of its port
set scan_gated 1
set scan_enable_fanout 32

# placement. scan_clk meets the two test muxes straight from its port, since no tree is built from it, so
# it gets a port buffer too, a clock buffer, since its delay adds to the scan_clk arrival that the
# resets' shift budgets count from.
set port_buffer BUFx2_ASAP7_75t_R
set clock_port_buffers {scan_clk BUFx12f_ASAP7_75t_SL}
set slvt_limit 0.32
set place_density 0.6
set setup_margin 0

# clock tree: a trunk of placed buffers from the core mux to the inner corner of the L, then west and east
# along the middle of the bus strip with a tap 2 um above each partition's clk_core pin, on the fast
# threshold and the wide layers. The tree builder makes only the top's own trees, bounded as in the
# partition but on the fast threshold, or they come out later than the partitions' registers. Clock
# gates go in bands of 10 ps of branch delay, and pads are sized to come within a few ps of their aim.
set clock_routing_layers M4-M7
set clock_trunk_buffer BUFx12f_ASAP7_75t_SL
set clock_trunk_layers M6-M7
set clock_trunk_spacing 55
set clock_strip_y 156.735
set clock_tap_height 2
set clock_pad_buffer BUFx4_ASAP7_75t_R
# thresholds that the register port's root may take its pads on
set clock_pad_thresholds {R L SL}
set clock_pad_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R
  BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_skew 30
set clock_target_slew 45
set clock_max_slew 55
set clock_cluster_size 24
set clock_gate_band 10
# in shift the partitions' lane clock pins lead their clk_core pin at SS, the later one by the lead and the
# earlier one by the window at most, inside the 20 ps of the partition's shift constraints
set clock_scan_lead 6
set clock_scan_window 16
# shares of the partition's registers by the clock pin that they hang on, from its netlist (823, 4174 and 2129
# of 7126), for the balance of the top against them in shift
set partition_register_shares {clk_core 0.1155 rx_clk 0.5857 tx_clk 0.2988}
# the partitions' pins read 9 to 12 ps later at FF once the trunk is globally routed than on the estimate
# that the tree is built on, while the top's registers move by 2 ps, so the top's aim takes 10 ps more
set clock_trunk_allowance 10
# the SRAMs need 50 ps of hold at every corner, and their lead is set at FF. It reads 7 to 8 ps shorter at FF
# once globally routed than on the estimate that the tree is built on, so the aim is 45 ps and 8 more. Each
# SRAM's own pad is left at least the room of one pad.
set sram_clock_lead 53
set sram_pad_room 15

# hold: the constraints' 8 ps on the functional clocks and 10 ps more in the repair, as in the partition;
# the cap counts cells and only stops a runaway repair, and the own check judges the 9% of cell area
set functional_clocks {clk_core cfg_clk rx_clk_* tx_clk_*}
set functional_hold_uncertainty 8
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_buffer_percent 20
set routed_hold_margin 2
# sign-off's extraction read the routed top's worst port path 4.5 ps later than the flow's (run 043), so the
# routed repair aims 8 ps above zero
set routed_setup_margin 8

# routing: capacity on every layer cut by a quarter, as the kit's stock flow does
set routing_adjustment 0.25

# pictures
set picture_width 800
