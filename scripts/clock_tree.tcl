source [file join [file dirname [info script]] timing_read.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set core_clock $::env(CORE_CLOCK)
set scan_clock $::env(SCAN_CLOCK)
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

# late rising arrival of each clock that reaches the pin under case analysis, read from the timer's report
proc clock_arrivals {pin} {
  sta::redirect_string_begin
  report_arrival -digits 4 $pin
  set text [sta::redirect_string_end]
  set arrivals {}
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(?:\((\S+) [\^v]\) )?r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock rise_early rise_late fall_early fall_late]} {
      error "unparsed arrival line at [get_full_name $pin]: $line"
    }
    # a line without a clock is an unclocked arrival, such as a free mux select's
    if {$clock eq "" || ![string is double -strict $rise_late]} {
      continue
    }
    if {![dict exists $arrivals $clock] || $rise_late > [dict get $arrivals $clock]} {
      dict set arrivals $clock $rise_late
    }
  }
  return $arrivals
}

# levels are named by the partition copy, or by the top
proc level_of {pin} {
  set name [get_full_name $pin]
  set cut [string first / $name]
  set last [string last / $name]
  expr {$cut == $last ? $::env(TOP) : [string range $name 0 [expr {$cut - 1}]]}
}

# timing is updated first, so that its warnings stay out of the arrival reports
sta::find_timing_cmd 1

# register clock pins by clock; clock gates and macros are no registers of the tree. The timer lists a
# register under every clock whose network reaches it, case analysis aside, so each pin is counted under the
# clocks that have an arrival there in this mode. In func clk_core takes no lane register, since test_mode
# closes the lane muxes' scan inputs.
set arrivals {}
set pin_clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set unreached 0
  foreach pin [all_registers -clock $name -clock_pins] {
    set pin_name [get_full_name $pin]
    if {![dict exists $pin_clocks $pin_name]} {
      set cell_master [master $pin]
      if {[string match ICG* $cell_master] || [string match $macro_pattern $cell_master]} {
        continue
      }
      set reached [clock_arrivals $pin]
      if {![dict size $reached]} {
        error "no clock arrival at $pin_name, which the timer lists under $name"
      }
      dict set pin_clocks $pin_name $reached
      set level [level_of $pin]
      dict for {reaching arrival} $reached {
        dict lappend arrivals $reaching [list $level $arrival $pin_name]
      }
    }
    if {![dict exists $pin_clocks $pin_name $name]} {
      incr unreached
    }
  }
  if {$unreached} {
    puts "$name: $unreached register clock pins listed under it without its arrival, not counted"
  }
}
dict for {clock entries} $arrivals {
  set shared [llength [lsearch -all -inline -not -exact [lmap entry $entries {dict size [dict get $pin_clocks [lindex $entry 2]]}] 1]]
  if {$shared} {
    puts "$clock: $shared register clock pins also reached by another clock"
  }
}
if {![dict size $arrivals]} {
  error "no register clock pin found"
}

proc spread {entries} {
  set times [lsort -real [lmap entry $entries {lindex $entry 1}]]
  list [lindex $times 0] [lindex $times end]
}

# skew and insertion by clock. clk_core spans the levels, and each level's own share of it is held to the
# domain limit. The specification sets no skew target for scan_clk. In shift it clocks every register, so it is
# held to the same two limits as clk_core.
set spanning [list $core_clock $scan_clock]
dict for {clock entries} $arrivals {
  lassign [spread $entries] earliest latest
  set skew [expr {$latest - $earliest}]
  set levels [lsort -unique [lmap entry $entries {lindex $entry 0}]]
  set across [expr {$clock in $spanning && [llength $levels] > 1}]
  puts [format "%s: %d register clock pins in %d levels, arrival %.1f to %.1f ps" $clock [llength $entries] [llength $levels] $earliest $latest]
  set limit [expr {$across ? $hierarchy_skew_limit : $skew_limit}]
  puts [format "FIGURE clock_skew_ps_%s_%s %.1f" $clock $corner $skew]
  verdict [expr {$skew <= $limit}] [format "%s skew %.1f ps, at most %s" $clock $skew $limit]
  if {$across} {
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

# sram clock lead over the registers that drive the sram's inputs, taken in each clock that reaches both
set srams [get_cells -quiet -hierarchical -filter "ref_name =~ $macro_pattern"]
verdict [expr {[llength $srams] == $srams_expected}] "[llength $srams] SRAMs, $srams_expected expected"
set worst_lead ""
foreach sram $srams {
  set sram_name [get_full_name $sram]
  set sram_clocks {}
  set inputs {}
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      dict for {clock arrival} [clock_arrivals $pin] {
        if {![dict exists $sram_clocks $clock] || $arrival > [dict get $sram_clocks $clock]} {
          dict set sram_clocks $clock $arrival
        }
      }
    } else {
      lappend inputs $pin
    }
  }
  if {![dict size $sram_clocks]} {
    error "$sram_name has no clocked clock pin"
  }
  set lead ""
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set start_name [get_full_name $start]
    if {![dict exists $pin_clocks $start_name]} {
      continue
    }
    dict for {clock arrival} [dict get $pin_clocks $start_name] {
      if {[dict exists $sram_clocks $clock]} {
        set start_lead [expr {$arrival - [dict get $sram_clocks $clock]}]
        if {$lead eq "" || $start_lead < $lead} {
          set lead $start_lead
          set lead_text [format "%s clock %.1f ps, earliest launching register %.1f ps" $clock [dict get $sram_clocks $clock] $arrival]
        }
      }
    }
  }
  if {$lead eq ""} {
    error "no register of the clocks of $sram_name drives it"
  }
  puts [format "%s: %s, lead %.1f ps" $sram_name $lead_text $lead]
  set worst_lead [expr {$worst_lead eq "" ? $lead : min($worst_lead, $lead)}]
}
if {$worst_lead ne ""} {
  set figure [expr {$mode eq "func" ? "sram_clock_lead_ps_$corner" : "sram_clock_lead_ps_${mode}_$corner"}]
  puts [format "FIGURE %s %.1f" $figure $worst_lead]
  if {$corner eq $sram_lead_corner} {
    verdict [expr {$worst_lead >= $sram_lead_limit}] [format "SRAM clock lead %.1f ps, at least %s" $worst_lead $sram_lead_limit]
  }
}

puts "clock_tree $::env(TOP) $mode $corner: [expr {$failures ? "FAIL" : "PASS"}] ($failures failed)"
exit [expr {$failures ? 1 : 0}]
