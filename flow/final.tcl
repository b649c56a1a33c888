source flow/setup.tcl
read_db $build/$::env(FINAL_FROM).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# fill every gap in the rows; plain fillers only, since decaps set in after routing can meet wires. Each
# threshold's implant needs fillers of its own beside it.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect

# checks that stop the flow
check_placement -verbose
require_connected_supplies

# written ahead of extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# timing on extracted wires at the slow and fast corners
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_clock_skew -hold
report_design_area
