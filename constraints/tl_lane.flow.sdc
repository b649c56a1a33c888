source /opt/signoff/sdc.tcl

# synchronizer pins by their flat names, or behind the wrapper that synthesis keeps whole
proc synchronizer_pins {patterns} {
  set pins [get_pins -quiet $patterns]
  if {![llength $pins]} {
    set pins [get_pins [string map {.meta /meta} $patterns]]
  }
  return $pins
}

# functional clocks
create_clock -name clk_core -period 941.176 [get_ports clk_core]
create_clock -name rx_clk -period 3300 [get_ports rx_clk]
create_clock -name tx_clk -period 3300 [get_ports tx_clk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 99 [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core rx_clk tx_clk}]

# scan clocks, one per pin and all in phase, so that the timing views relate every arc to its own pin
create_clock -name scan_clk -period 10000 -add [get_ports clk_core]
create_clock -name scan_clk_rx -period 10000 -add [get_ports rx_clk]
create_clock -name scan_clk_tx -period 10000 -add [get_ports tx_clk]
# the tester's 300 ps of setup uncertainty stays out of the timing views, whose pins would otherwise ask
# for a clock period that holds it (1,069 ps on clk_core); the top's shift constraints add it again
if {[info exists ::env(TIMING_VIEWS)]} {
  set scan_setup_uncertainty 0
} else {
  set scan_setup_uncertainty 300
}
set_clock_uncertainty -setup $scan_setup_uncertainty [get_clocks {scan_clk scan_clk_rx scan_clk_tx}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk scan_clk_rx scan_clk_tx}]

# the top delivers scan_clk to the three pins within 20 ps of each other, so a path between two of the scan
# clocks gets that much more hold uncertainty. A pair's own uncertainty replaces the clocks' own, so setup is given again.
set pin_spread 20
foreach launch {scan_clk scan_clk_rx scan_clk_tx} {
  foreach capture {scan_clk scan_clk_rx scan_clk_tx} {
    if {$launch ne $capture} {
      set_clock_uncertainty -setup $scan_setup_uncertainty -from [get_clocks $launch] -to [get_clocks $capture]
      set_clock_uncertainty -hold [expr {8 + $pin_spread}] -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}

# the scan clocks share the clock pins with the functional clocks and never run beside them
set_clock_groups -physically_exclusive -group [get_clocks {scan_clk scan_clk_rx scan_clk_tx}] -group [get_clocks {clk_core rx_clk tx_clk}]

# drivers and loads
# the timing views are written without drivers, which would count into every arc
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# phy receive, from the rx_clk pin's edge
set_input_delay -clock rx_clk -max 1320 [get_ports phy_rx_data*]
set_input_delay -clock rx_clk -min -50 [get_ports phy_rx_data*]
set_input_delay -clock scan_clk_rx -max 4350 -add_delay [get_ports phy_rx_data*]
set_input_delay -clock scan_clk_rx -min 2000 -add_delay [get_ports phy_rx_data*]

# phy transmit
set outside [at_mean_arrival tx_clk]
set scan [at_mean_arrival scan_clk_tx]
set_output_delay {*}$outside -max 1700 [get_ports phy_tx_data*]
set_output_delay {*}$outside -min 0 [get_ports phy_tx_data*]
set_output_delay {*}$scan -max 2100 -add_delay [get_ports phy_tx_data*]
# sign-off counts the shift budgets from the mean over all three trees, whose reference register may hang on
# another pin than the port's own register, so every shift hold budget at the ports is pin_spread tighter here
set_output_delay {*}$scan -min [expr {-40 - $pin_spread}] -add_delay [get_ports phy_tx_data*]

# core receive, core transmit and lane control
set core_inputs [get_ports {core_rx_read core_tx_valid core_tx_first core_tx_ctrl core_tx_data* lane_fec_enable}]
set core_outputs [get_ports {core_rx_written core_rx_valid core_rx_first core_rx_ctrl core_rx_data* core_tx_credit lane_rx_ready lane_tx_ready lane_corrected lane_uncorrectable lane_overflow}]
set outside [at_mean_arrival clk_core]
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 565 $core_inputs
set_input_delay {*}$outside -min -30 $core_inputs
set_input_delay {*}$scan -max 565 -add_delay $core_inputs
set_input_delay {*}$scan -min [expr {-30 - $pin_spread}] -add_delay $core_inputs
set_output_delay {*}$outside -max 565 $core_outputs
set_output_delay {*}$outside -min -50 $core_outputs
set_output_delay {*}$scan -max 565 -add_delay $core_outputs
set_output_delay {*}$scan -min [expr {-50 - $pin_spread}] -add_delay $core_outputs

# scan chains and scan_en
set_input_delay {*}$scan -max 5050 [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan -min [expr {1950 - $pin_spread}] [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max 565 [get_ports scan_out*]
set_output_delay {*}$outside -min -50 [get_ports scan_out*]
set_output_delay {*}$scan -max 3050 -add_delay [get_ports scan_out*]
set_output_delay {*}$scan -min [expr {-40 - $pin_spread}] -add_delay [get_ports scan_out*]

# resets, each named in its own domain
set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival rx_clk] 0 [get_ports rx_rst_n]
set_input_delay {*}[at_mean_arrival tx_clk] 0 [get_ports tx_rst_n]
set_input_delay {*}[at_mean_arrival scan_clk] 0 -add_delay [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival scan_clk_rx] 0 -add_delay [get_ports rx_rst_n]
set_input_delay {*}[at_mean_arrival scan_clk_tx] 0 -add_delay [get_ports tx_rst_n]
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
set_max_delay 200 -ignore_clock_latency -to [synchronizer_pins {u_deskew_fifo.u_sync_*_pointer.meta*/D u_tx_fifo.u_sync_*_pointer.meta*/D}]

# scan inputs
# a scan flop takes its scan input only while scan_en is high, which is shift, on the scan clocks, so the functional
# clocks' hold is not repaired on chain hops. The pins appear once the scan flops are swapped in.
set scan_inputs [get_pins -quiet */SI]
if {[llength $scan_inputs]} {
  set_false_path -hold -from [get_clocks {clk_core rx_clk tx_clk}] -to $scan_inputs
}

# synchronizers
# no chain passes the synchronizer first stages, and hold padding on one gray bit would widen its bus's spread in func, so their hold is not repaired for shift
set_false_path -hold -to [synchronizer_pins *u_sync_*.meta*/D]
