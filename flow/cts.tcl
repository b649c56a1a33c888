source flow/setup.tcl
read_db $build/placed.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

# clock wires are estimated on M5 (19 ohm/um), where the platform's estimate takes 51
set_wire_rc -clock -layer M5
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# clock trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_slew -sink_clustering_size $clock_cluster_size
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the trees end at one latency: in scan shift one clock drives all three pins, and sign-off counts the
# port budgets there from the mean arrival over every register, so an early tree would leave its output
# ports' hold short by the difference. Delay cells at the root of each early tree make up for it.
set ::clock_tree_built 1
set latencies {}
foreach clock $functional_clocks {
  dict set latencies $clock [mean_clock_arrival $clock SS]
}
set latest [tcl::mathfunc::max {*}[dict values $latencies]]
foreach clock $functional_clocks {
  set root [get_full_name [get_nets -of_objects [get_ports $clock]]]
  while {$latest - [mean_clock_arrival $clock SS] > $clock_latency_tolerance} {
    set before [mean_clock_arrival $clock SS]
    set delay [get_full_name [insert_buffer -net $root -buffer_cell $clock_delay_cell -buffer_name clock_delay \
      -net_name clock_delay_net]]
    estimate_parasitics -placement

    # the cell is sized to come nearest the latest tree, and taken out where no size comes nearer than none
    set best [list [expr {abs($latest - $before)}] ""]
    foreach cell $clock_delay_sizes {
      replace_cell [get_cells $delay] $cell
      set miss [expr {abs($latest - [mean_clock_arrival $clock SS])}]
      if {$miss < [lindex $best 0]} {
        set best [list $miss $cell]
      }
    }
    if {[lindex $best 1] eq ""} {
      remove_buffers [get_cells $delay]
      estimate_parasitics -placement
      break
    }
    replace_cell [get_cells $delay] [lindex $best 1]
    set_dont_touch [get_cells $delay]
    estimate_parasitics -placement
  }
  puts [format "clock %s mean latency at SS %.1f ps, latest tree %.1f ps" $clock [mean_clock_arrival $clock SS] $latest]
}
report_clock_skew
report_clock_skew -hold

# port budgets follow the tree, so the constraints are read again with its latencies; the clocks go first,
# since a clock made again on a pin that another clock shares would take the pin from it
delete_clock -all
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup repair on the tree, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
with_hold_margin {repair_timing -hold -hold_margin 0 -hold_missed_only -max_buffer_percent $hold_buffer_percent}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_design_area

write_db $build/cts.odb
write_def $build/cts.def
