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
set slvt_limit 0.32
set place_density 0.66
set setup_margin 0

# pictures
set picture_width 300
