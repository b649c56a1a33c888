# floorplan: the first synthesis gave 3,119 um2 (16,736 cells, 6,558 flops); scan flops add 0.073 um2
# each, 3,594 um2 in all, which fills a core of 49.842 x 124.47 um (923 sites, 461 rows) to 58%
set die_width 52.002
set die_height 126.63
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
set scan_chains 6
set scan_chain_limit 1500
set scan_band_height 5.4
set scan_end_tree clk_core
set scan_enable_fanout 32

# placement
set place_density 0.66
set setup_margin 0
