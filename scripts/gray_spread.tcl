source [file join [file dirname [info script]] timing_read.tcl]

set corner $::env(CORNER)
set limit $::env(SPREAD_LIMIT)
set own_expected $::env(BUSES_OWN)
set copy_expected $::env(BUSES_PER_COPY)

# first synchronizer stage of every pointer bus, grouped by synchronizer instance
set buses {}
foreach cell [get_cells -quiet -hierarchical {*u_sync_*_pointer.meta*}] {
  set name [get_full_name $cell]
  if {![regexp {^(.*u_sync_\w+_pointer)\.meta\[(\d+)\]} $name -> bus bit]} {
    error "unexpected synchronizer name $name"
  }
  set pin [get_pins -of_objects $cell -filter "direction == input && is_register_clock == 0"]
  if {[llength $pin] != 1} {
    error "$name has [llength $pin] data inputs"
  }
  dict set buses $bus $bit $pin
}

# buses of the level's own cells, and of each partition copy
set failures 0
foreach owner [concat . $partitions] {
  if {$owner eq "."} {
    set found [lsearch -all -inline -not [dict keys $buses] */*]
  } else {
    set found [lsearch -all -inline [dict keys $buses] "$owner/*"]
  }
  set expected [expr {$owner eq "." ? $own_expected : $copy_expected}]
  set ok [expr {[llength $found] == $expected}]
  if {!$ok} {
    incr failures
  }
  puts [format "%s  %s: %d pointer buses, %d expected%s" [expr {$ok ? "PASS" : "FAIL"}] \
    [expr {$owner eq "." ? "$::env(TOP) own cells" : $owner}] [llength $found] $expected \
    [expr {[llength $found] ? " ([join [lmap bus $found {lindex [split $bus /] end}] {, }])" : ""}]]
}

# spread: the latest arrival of any bit against the earliest of any other, launched from the same clock
set worst 0.0
dict for {bus bits} $buses {
  if {[dict size $bits] < 2} {
    error "$bus has [dict size $bits] bit"
  }
  set early {}
  set late {}
  dict for {bit pin} $bits {
    set times {}
    foreach property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall} {
      set time [get_property $pin $property]
      if {![string is double -strict $time]} {
        error "no arrival at [get_full_name $pin]"
      }
      lappend times $time
    }
    lappend early [tcl::mathfunc::min {*}[lrange $times 0 1]]
    lappend late [tcl::mathfunc::max {*}[lrange $times 2 3]]
  }
  set spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
  set worst [expr {max($worst, $spread)}]
  set ok [expr {$spread <= $limit}]
  if {!$ok} {
    incr failures
  }
  puts [format "%s  %s: %d bits, arrival %.1f to %.1f ps, spread %.1f ps" [expr {$ok ? "PASS" : "FAIL"}] $bus [dict size $bits] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $spread]
}

puts [format "FIGURE gray_spread_ps_%s_%s %.1f" $::env(TOP) $corner $worst]
puts "gray_spread $::env(TOP) $corner: [expr {$failures ? "FAIL" : "PASS"}] ($failures failed, at most $limit ps)"
exit [expr {$failures ? 1 : 0}]
