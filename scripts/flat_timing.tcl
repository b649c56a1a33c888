source [file join [file dirname [info script]] timing_read.tcl]

set label "$::env(TOP)_$::env(MODE)_$::env(CORNER)"
set failures 0

# setup and hold over every path, through the partitions
foreach {check delay} {setup max hold min} {
  set worst [sta::worst_slack -$delay]
  set total [sta::total_negative_slack -$delay]
  if {![string is double -strict $worst] || $worst > 1e20} {
    error "no $check slack: nothing is constrained"
  }
  puts [format "FIGURE flat_%s_wns_ps_%s %.1f" $check $label $worst]
  puts [format "FIGURE flat_%s_tns_ps_%s %.1f" $check $label $total]
  set ok [expr {$worst >= 0}]
  if {!$ok} {
    incr failures
  }
  puts [format "%s  %s worst slack %.1f ps, total negative %.1f ps" [expr {$ok ? "PASS" : "FAIL"}] $check $worst $total]
  report_checks -path_delay $delay -group_path_count 3 -format end
  report_checks -path_delay $delay -fields {slew cap fanout} -digits 1
}

# hold of the phy receive inputs into the partitions, which the levels' own runs time against different edges
set inputs [get_ports -quiet phy_rx_data*]
if {![llength $inputs]} {
  error "no phy receive input"
}
set paths [find_timing_paths -from $inputs -path_delay min -group_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  error "no hold path from the phy receive inputs"
}
set worst [get_property [lindex $paths 0] slack]
puts [format "FIGURE flat_phy_rx_hold_ps_%s %.1f" $label $worst]
set ok [expr {$worst >= 0}]
if {!$ok} {
  incr failures
}
puts [format "%s  phy receive input hold %.1f ps over %d inputs" [expr {$ok ? "PASS" : "FAIL"}] $worst [llength $inputs]]
report_checks -path_delay min -from $inputs -fields {slew cap} -digits 1

puts "flat_timing $label: [expr {$failures ? "FAIL" : "PASS"}] ($failures failed)"
exit [expr {$failures ? 1 : 0}]
