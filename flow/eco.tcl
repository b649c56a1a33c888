source flow/setup.tcl
read_db $build/$::env(ECO_FROM).odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# the routed design is timed with one mode's sign-off constraints at both corners, and what misses is
# mended on extracted wires, each round routed and extracted again
set extraction [list -ext_model_file $platform/rcx_patterns.rules]
extract_parasitics {*}$extraction
puts "eco $::env(ECO_MODE): before"
report_worst_slack -max
report_worst_slack -min
report_tns

unset_dont_use $hold_cells
repair_routed_timing -extract_args $extraction -repair_args -skip_pin_swap -setup_margin $eco_setup_margin \
  -hold_margin $eco_hold_margin -hold_args [list -hold_missed_only -max_buffer_percent $hold_buffer_percent]
set_dont_use $hold_cells
detailed_route -output_drc $build/$::env(STAGE).drc

extract_parasitics {*}$extraction
puts "eco $::env(ECO_MODE): after"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/$::env(STAGE).odb
write_def $build/$::env(STAGE).def
