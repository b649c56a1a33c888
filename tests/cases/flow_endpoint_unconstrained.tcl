# expect: unconstrained endpoints
source flow/setup.tcl
read_db $build/placed.odb
read_sdc $::env(SDC)
unset_output_delay -clock tx_clk [get_ports {phy_tx_data[5]}]
unset_output_delay -clock scan_clk_tx [get_ports {phy_tx_data[5]}]
require_timed_endpoints
