source flow/setup.tcl
read_db $build/final.odb
set corner $::env(CORNER)

# the views are written without the inputs' driving cell, which write_timing_model would count into every arc
set ::env(TIMING_VIEWS) 1
set file [open $::env(SDC)]
regsub -all -line {^\s*set_driving_cell\s.*$} [read $file] {} constraints
close $file
set sdc $build/views/constraints_$corner.sdc
set file [open $sdc w]
puts -nonewline $file $constraints
close $file

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# one corner a session, so that each view keeps its own clock-to-output
write_timing_model -library_name tl_lane_$corner $build/views/tl_lane_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/tl_lane.lef
}
