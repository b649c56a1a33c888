# Read after the functional constraints by sessions that time the partitions' logic flat with the top's. Each
# copy of tl_lane takes its own crossing exceptions, under the top's names for its clocks.
set lanes {0 1 2 3 4 5 6 7}

foreach lane $lanes {
  # crossings between the core and the copy's receive and transmit clocks
  foreach {from to} [list rx_clk_$lane clk_core clk_core rx_clk_$lane clk_core tx_clk_$lane tx_clk_$lane clk_core] {
    set_max_delay 900 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }

  # gray pointers
  set_max_delay 200 -ignore_clock_latency \
    -to [get_pins "u_lane_$lane/u_deskew_fifo.u_sync_*_pointer.meta*/D u_lane_$lane/u_tx_fifo.u_sync_*_pointer.meta*/D"]
}
