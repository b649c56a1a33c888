set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

read_liberty $::env(SYNTH_LIBERTY)

# flops with a scan twin only, clock gates as instantiated
set_dont_use $::env(SYNTH_DONT_USE)

# registers pair by name with the rtl for the equivalence check
set_register_policy keep
set_keep_registers
set rules {-same_polarity}
if {$::env(SYNTH_REBUILD) ne ""} {
  lappend rules -rebuild $::env(SYNTH_REBUILD)
}
set_design_rules {*}$rules

# synchronizer wrappers stay whole so that their flops can be listed and kept off the scan chains
set_keep_hierarchy $::env(SYNTH_KEEP)

set boxes {}
foreach box $::env(SYNTH_BLACKBOX) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes $::env(SYNTH_FILES)
link_design $top

set listing [open $out/synchronizers.txt w]
foreach cell [get_cells -hierarchical -filter "is_hierarchical == true"] {
  # parameter sets give variants named module$1 or module__hash
  regsub {(\$\d+|__\w+)$} [get_property $cell ref_name] {} module
  if {$module in $::env(SYNTH_KEEP)} {
    puts $listing "[get_full_name $cell] $module"
  }
}
close $listing

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# the effort and the draw of the build, where the level names them (tools/tools.mk)
set build_options {}
if {$::env(SYNTH_EFFORT) ne ""} {
  lappend build_options -effort $::env(SYNTH_EFFORT)
}
if {$::env(SYNTH_SEED) ne ""} {
  lappend build_options -seed $::env(SYNTH_SEED)
}
synthesize {*}$build_options -stages $out/stages
write_netlist -flat $out/synth.v

report_results
set counts [dict create L 0 R 0 SL 0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> vt]} {
    dict incr counts $vt
  }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
dict for {vt count} $counts {
  puts [format "threshold %-2s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
report_cell_usage
report_checks -path_count 20 -group_path_count 5 -format end
report_checks -path_count 3
