# floorplan: synthesis at DESKEW_DEPTH 12 gives 3,276 um2 (17,262 cells, 7,099 flops); the 7,041 scan
# flops add 0.073 um2 each, 3,790 um2 in all, which fills a core of 51.138 x 127.98 um (947 sites,
# 474 rows, 1:2.50) to 58%
set die_width 53.298
set die_height 130.14
set core_margin 1.08
set utilization_range {0.55 0.66}
set routing_layers M2-M6
set pin_layer_horizontal M4
set pin_layer_vertical M5
set tap_distance 25

# pins: ports, edge and the stretch of that edge as fractions of its length
set pin_sides {
  {phy_rx_data* bottom 0.02 0.48}
  {{rx_clk rx_rst_n} bottom 0.02 0.48}
  {phy_tx_data* bottom 0.52 0.98}
  {{tx_clk tx_rst_n} bottom 0.52 0.98}
  {core_rx_* top 0.02 0.46}
  {core_tx_* top 0.54 0.98}
  {{lane_* scan_* clk_core core_rst_n} top 0.3 0.7}
}
set ordered_buses {phy_rx_data phy_tx_data}

# power grid
set strap_pitch 10.8

# scan
set scan_first_port 0
set scan_chains 6
set scan_chain_limit 1500
set scan_band_height 5.4
set scan_end_tree clk_core
set scan_enable_fanout 32

# placement
set port_buffer BUFx2_ASAP7_75t_R
set slvt_limit 0.32
set place_density 0.66
set setup_margin 0

# clock tree: skew is bounded, since the builder otherwise spends it on timing; 55 ps at SS keeps the
# register clock pins under the 60 ps slew limit at TT. The trees are built on the fast threshold, which
# takes rx_clk from about 300 to 190 ps at SS and leaves the top room for its trunk within 600 ps.
set functional_clocks {clk_core rx_clk tx_clk}
set clock_routing_layers M4-M6
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_skew 30
set clock_max_slew 55
set clock_cluster_size 24
set clock_delay_cell BUFx4_ASAP7_75t_R
set clock_delay_sizes {}
foreach vt {R SL} {
  foreach size {2 3 4 4f 5 6f} {
    lappend clock_delay_sizes BUFx${size}_ASAP7_75t_$vt
  }
}
set clock_latency_tolerance 8

# hold: the constraints' 8 ps on the functional clocks, 10 ps more in the repair. The cap is left wide,
# because a repair that reaches it ends the stage with an error, and the own check judges the area.
set functional_hold_uncertainty 8
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_buffer_percent 40
# sign-off's extraction reads a few scan hops up to a picosecond shorter than the flow's
set routed_setup_margin 0
set routed_hold_margin 2

# routing: capacity on every layer cut by a quarter, as the kit's stock flow does
set routing_adjustment 0.25

# pictures
set picture_width 300
