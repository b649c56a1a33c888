source flow/setup.tcl
read_db $build/scan_stitch.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

# timing-driven placement, then repair on placed wires with ideal clocks; pins are not swapped and no
# logic is rebuilt, so that the equivalence check stays within the time of CI
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
detailed_placement
improve_placement
check_placement -verbose

# checks that stop the flow
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# timing at the slow corner
estimate_parasitics -placement
report_tns
report_wns
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
