foreach name {LIBERTY NETLISTS TOP PARTITION_COPIES PARASITICS SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach path [concat $::env(LIBERTY) $::env(NETLISTS) $::env(SDC)] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

foreach path $::env(LIBERTY) {
  read_liberty $path
}
foreach path $::env(NETLISTS) {
  read_verilog $path
}
link_design $::env(TOP)

# partition copies
set partitions {}
foreach cell [get_cells *] {
  if {![catch {get_property $cell is_hierarchical} hierarchical] && $hierarchical} {
    lappend partitions [get_full_name $cell]
  }
}
if {[llength $partitions] != $::env(PARTITION_COPIES)} {
  error "[llength $partitions] partition copies linked, $::env(PARTITION_COPIES) expected"
}

# a cell that is neither a library cell nor a linked module would be timed as an empty box
set library_cells {}
foreach cell [get_lib_cells */*] {
  dict set library_cells [get_name $cell] 1
}
set masters {}
foreach cell [get_cells -hierarchical *] {
  dict set masters [get_property $cell ref_name] [get_full_name $cell]
}
dict for {master example} $masters {
  if {![dict exists $library_cells $master] && ![get_property [get_cells $example] is_hierarchical] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    error "$example is a $master, which is neither a library cell nor a module read"
  }
}

# parasitics: one file for the top (.) and one for every partition copy
set annotated {}
foreach entry $::env(PARASITICS) {
  lassign [split $entry =] instance path
  if {![file readable $path]} {
    error "cannot read parasitics $path"
  }
  if {$instance eq "."} {
    read_spef $path
  } else {
    if {$instance ni $partitions} {
      error "parasitics for $instance, which is no partition of $::env(TOP)"
    }
    read_spef -path $instance $path
  }
  lappend annotated $instance
}
foreach instance [concat . $partitions] {
  if {$instance ni $annotated} {
    error "no parasitics for [expr {$instance eq "." ? "the top" : $instance}]"
  }
}

# every driver with a load must be annotated; tie cells carry no timing, and only the hand-written cases without
# wires are let through
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [lrange [split [sta::redirect_string_end] \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] && !([info exists ::env(UNANNOTATED_ALLOWED)] && $::env(UNANNOTATED_ALLOWED))} {
  error "[llength $unannotated] loaded nets without parasitics, driven by [join [lrange $unannotated 0 4] {, }]"
}

puts "levels linked: $::env(TOP) with [llength $partitions] partition copies ([join $partitions {, }]), [llength $annotated] parasitics files"

# the sign-off constraints propagate every clock once the tree is built
set ::clock_tree_built 1
foreach path $::env(SDC) {
  read_sdc $path
}
set_propagated_clock [all_clocks]
