source flow/setup.tcl
read_db $build/global_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
detailed_route -output_drc $build/detailed_route.drc

# repair on extracted wires, each round routed and extracted again; the last route restores the router's
# patches, which extraction drops
with_hold_margin {
  repair_routed_timing -extract_args [list -ext_model_file $platform/rcx_patterns.rules] -repair_args -skip_pin_swap \
    -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin -hold_args [list -hold_missed_only -max_buffer_percent $hold_buffer_percent]
}
detailed_route -output_drc $build/detailed_route.drc

write_db $build/detailed_route.odb
write_def $build/detailed_route.def
