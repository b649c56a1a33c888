source flow/setup.tcl
read_db $build/final.odb
set ::env(TIMING_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# one corner a session, so that each view keeps its own clock-to-output
set corner $::env(CORNER)
write_timing_model -library_name tl_lane_$corner $build/views/tl_lane_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/tl_lane.lef
}
