source flow/setup.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
global_route -verbose -congestion_report_file $build/congestion.rpt

# timing on the routes before repair
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# repair on the routes; the changed nets are routed again at the end
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
with_hold_margin {repair_timing -hold -hold_margin 0 -hold_missed_only -max_buffer_percent $hold_buffer_percent}
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repaired.rpt

# no antenna repair: the kit's technology LEF has no antenna rules and the library no diode cell

check_placement -verbose
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_design_area

write_db $build/global_route.odb
write_def $build/global_route.def
