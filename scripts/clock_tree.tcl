source [file join [file dirname [info script]] timing_read.tcl]

set corner $::env(CORNER)
set core_clock $::env(CORE_CLOCK)
set skew_limit $::env(SKEW_LIMIT)
set hierarchy_skew_limit $::env(HIERARCHY_SKEW_LIMIT)
set lane_insertion_limit $::env(LANE_INSERTION_LIMIT)
set core_insertion_limit $::env(CORE_INSERTION_LIMIT)
set sram_lead_limit $::env(SRAM_LEAD_LIMIT)
set sram_lead_corner $::env(SRAM_LEAD_CORNER)
set srams_expected $::env(SRAMS)
set macro_pattern {fake*}
set failures 0

proc verdict {ok text} {
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc master {pin} {
  get_property [get_cells -of_objects $pin] ref_name
}

proc late_arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  if {![string is double -strict $rise]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $rise
}

# levels are named by the partition copy, or by the top
proc level_of {pin} {
  set name [get_full_name $pin]
  set cut [string first / $name]
  set last [string last / $name]
  expr {$cut == $last ? $::env(TOP) : [string range $name 0 [expr {$cut - 1}]]}
}

# register clock pins by clock; clock gates and macros are no registers of the tree. The timer lists a
# register under every clock whose network reaches it, case analysis aside, so clk_core also takes the
# partitions' lane registers through the lane muxes' scan inputs. A pin that another clock reaches is counted
# under that clock alone, since only scan shift selects the core tree there.
set arrivals {}
set other_pins {}
set clocks [concat [lsearch -all -inline -not -exact [lmap clock [all_clocks] {get_name $clock}] $core_clock] $core_clock]
foreach name $clocks {
  set shared 0
  foreach pin [all_registers -clock $name -clock_pins] {
    set cell_master [master $pin]
    if {[string match ICG* $cell_master] || [string match $macro_pattern $cell_master]} {
      continue
    }
    set pin_name [get_full_name $pin]
    if {$name ne $core_clock} {
      dict set other_pins $pin_name 1
    } elseif {[dict exists $other_pins $pin_name]} {
      incr shared
      continue
    }
    dict lappend arrivals $name [list [level_of $pin] [late_arrival $pin] $pin_name]
  }
  if {$shared} {
    puts "$name: $shared register clock pins left to the other clocks that reach them"
  }
}
if {![dict size $arrivals]} {
  error "no register clock pin found"
}

proc spread {entries} {
  set times [lsort -real [lmap entry $entries {lindex $entry 1}]]
  list [lindex $times 0] [lindex $times end]
}

# skew and insertion by clock; clk_core spans the levels, and each level's own share of it is held to the domain limit
dict for {clock entries} $arrivals {
  lassign [spread $entries] earliest latest
  set skew [expr {$latest - $earliest}]
  set levels [lsort -unique [lmap entry $entries {lindex $entry 0}]]
  puts [format "%s: %d register clock pins in %d levels, arrival %.1f to %.1f ps" $clock [llength $entries] [llength $levels] $earliest $latest]
  set limit [expr {$clock eq $core_clock && [llength $levels] > 1 ? $hierarchy_skew_limit : $skew_limit}]
  puts [format "FIGURE clock_skew_ps_%s_%s %.1f" $clock $corner $skew]
  verdict [expr {$skew <= $limit}] [format "%s skew %.1f ps, at most %s" $clock $skew $limit]
  if {$clock eq $core_clock && [llength $levels] > 1} {
    foreach level $levels {
      lassign [spread [lsearch -all -inline -index 0 $entries $level]] level_earliest level_latest
      set level_skew [expr {$level_latest - $level_earliest}]
      puts [format "FIGURE clock_skew_ps_%s_%s_%s %.1f" $clock $level $corner $level_skew]
      verdict [expr {$level_skew <= $skew_limit}] [format "%s skew within %s %.1f ps, at most %s" $clock $level $level_skew $skew_limit]
    }
  }
  if {$clock eq $core_clock} {
    set limit $core_insertion_limit
  } elseif {[string match {rx_clk*} $clock] || [string match {tx_clk*} $clock]} {
    set limit $lane_insertion_limit
  } else {
    set limit ""
  }
  puts [format "FIGURE clock_insertion_ps_%s_%s %.1f" $clock $corner $latest]
  if {$limit ne ""} {
    verdict [expr {$latest <= $limit}] [format "%s insertion %.1f ps from its port, at most %s" $clock $latest $limit]
  }
}

# sram clock lead over the registers that drive the sram's inputs
set srams [get_cells -quiet -hierarchical -filter "ref_name =~ $macro_pattern"]
verdict [expr {[llength $srams] == $srams_expected}] "[llength $srams] SRAMs, $srams_expected expected"
set worst_lead ""
foreach sram $srams {
  set sram_name [get_full_name $sram]
  set clock_arrival ""
  set inputs {}
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      set arrival [late_arrival $pin]
      set clock_arrival [expr {$clock_arrival eq "" ? $arrival : max($clock_arrival, $arrival)}]
    } else {
      lappend inputs $pin
    }
  }
  if {$clock_arrival eq ""} {
    error "$sram_name has no clock pin"
  }
  set launch ""
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_register_clock] && ![string match $macro_pattern [master $start]]} {
      set arrival [late_arrival $start]
      set launch [expr {$launch eq "" ? $arrival : min($launch, $arrival)}]
    }
  }
  if {$launch eq ""} {
    error "no register drives $sram_name"
  }
  set lead [expr {$launch - $clock_arrival}]
  puts [format "%s: clock %.1f ps, earliest launching register %.1f ps, lead %.1f ps" $sram_name $clock_arrival $launch $lead]
  set worst_lead [expr {$worst_lead eq "" ? $lead : min($worst_lead, $lead)}]
}
if {$worst_lead ne ""} {
  puts [format "FIGURE sram_clock_lead_ps_%s %.1f" $corner $worst_lead]
  if {$corner eq $sram_lead_corner} {
    verdict [expr {$worst_lead >= $sram_lead_limit}] [format "SRAM clock lead %.1f ps, at least %s" $worst_lead $sram_lead_limit]
  }
}

puts "clock_tree $::env(TOP) $corner: [expr {$failures ? "FAIL" : "PASS"}] ($failures failed)"
exit [expr {$failures ? 1 : 0}]
