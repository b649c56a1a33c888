source flow/setup.tcl
read_db $build/scan_stitch.odb
read_sdc $::env(SDC)
require_timed_endpoints
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

# a buffer on every input that meets logic directly, as on the stitched scan inputs and the resets that
# synthesis leaves bare, so that each port has a cell of its own; repair would take them out again as
# buffers without a purpose, so they are kept by dont_touch
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
if {![info exists clock_port_buffers]} {
  set clock_port_buffers {}
}
set clock_ports [lmap name $clock_ports {expr {[dict exists $clock_port_buffers $name] ? [continue] : $name}}]
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || [$port getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set cell [expr {[dict exists $clock_port_buffers [$port getName]] ? [dict get $clock_port_buffers [$port getName]] : $port_buffer}]
  foreach load [$net getITerms] {
    if {![regexp {^(BUF|INV|HB)} [[[$load getInst] getMaster] getName]]} {
      set_dont_touch [insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name port_buffer -net_name port_net]
      break
    }
  }
}

# timing-driven placement, then repair on placed wires with ideal clocks; pins are not swapped and no
# logic is rebuilt, so that the equivalence check stays within the time of CI
global_placement -timing_driven -density $place_density

# an output port's own buffer is moved to its port. Repair leaves the net out of a dont_touch buffer alone,
# so the long wire must lie ahead of the buffer, where repair can buffer it.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  foreach driver [$net getITerms] {
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![$inst isDoNotTouch]} {
      continue
    }
    set box [$port getBBox]
    set master [$inst getMaster]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
  }
}

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
detailed_placement
improve_placement

# checks that stop the flow
check_placement -verbose
require_legal_macros
require_connected_supplies

# timing at the slow corner, hold before any hold repair
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# cells by threshold voltage, taps left out
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TAPCELL* $master] && [regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    dict incr counts $vt
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
dict for {vt count} $counts {
  puts [format "threshold %-2s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
puts "cells $cells"

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
