source flow/setup.tcl
read_db $build/detailed_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# ECO on the routed database: the cells on the worst setup paths that are of the regular or low
# threshold, and not held by dont_touch (the port buffers), take the footprint-equal cell of the super-low one. The master changes and no wire does, so
# the routing stays as it is. A swap that would bring a hold slack through the cell below the floor, or
# lower than it was, is taken back. Times in ps, as in the constraints.
set eco_setup_margin 10
set eco_hold_floor 10
set eco_path_count 2000

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set block [ord::get_db_block]
set db [ord::get_db]
puts "before the ECO:"
report_worst_slack -max
report_worst_slack -min

proc output_hold_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set paths [find_timing_paths -path_delay max -group_path_count $eco_path_count -endpoint_path_count 1 \
  -slack_max $eco_setup_margin]
set candidates [dict create]
foreach path $paths {
  foreach point [get_property $path points] {
    set pin_name [get_property [get_property $point pin] full_name]
    set cut [string last / $pin_name]
    if {$cut < 0} {
      continue
    }
    set inst [$block findInst [string range $pin_name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "no instance for $pin_name"
    }
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem] || [string match *xp* $master] || [string match ICG* $master]} {
      continue
    }
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL"} {
      error "no super-low threshold cell for $master"
    }
    dict set candidates [$inst getName] [list $inst $master $twin]
  }
}
puts "[llength $paths] paths below $eco_setup_margin ps, [dict size $candidates] cells of the regular or low threshold on them"

set swapped {}
set kept_back 0
dict for {name entry} $candidates {
  lassign $entry inst master twin
  set before [output_hold_slack $inst]
  $inst swapMaster $twin
  set after [output_hold_slack $inst]
  if {$after < $eco_hold_floor && $after < $before} {
    $inst swapMaster [$db findMaster $master]
    incr kept_back
  } else {
    lappend swapped "$name $master [$twin getName]"
  }
}
puts "swapped [llength $swapped] cells, kept $kept_back back for hold"
foreach line $swapped {
  puts "swap $line"
}
puts "after the ECO:"
report_worst_slack -max
report_worst_slack -min

check_placement -verbose
write_db $build/eco.odb
write_def $build/eco.def
