foreach path $::env(LEF) {
  read_lef $path
}
foreach path $::env(LIBERTY) {
  read_liberty $path
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(PARASITICS)
set ::clock_tree_built 1

# calls that the file itself makes are kept, and the sign-off helper's own calls are not
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition set_propagated_clock
  set_clock_groups set_clock_sense set_sense set_case_analysis set_logic_zero set_logic_one set_logic_dc
  set_driving_cell set_drive set_input_transition set_load set_fanout_load set_max_transition set_max_capacitance
  set_max_fanout set_timing_derate set_input_delay set_output_delay set_false_path set_multicycle_path set_max_delay
  set_min_delay set_disable_timing group_path set_min_pulse_width set_data_check set_max_time_borrow
  set_ideal_network set_ideal_latency set_ideal_transition set_operating_conditions set_wire_load_model
}
namespace eval ::original {}
set ::calls {}
foreach command $sdc_commands {
  if {[info commands ::$command] eq ""} {
    continue
  }
  rename ::$command ::original::$command
  proc ::$command {args} [string map [list @COMMAND@ $command] {
    if {[info level] == 1} {
      lappend ::calls [list @COMMAND@ $args]
    }
    uplevel 1 [list ::original::@COMMAND@ {*}$args]
  }]
}

# source latency by clock, which a numeric port delay gets from the timer itself
set source_latency {}
proc note_source_latency {arguments} {
  global source_latency
  if {"-source" ni $arguments} {
    return
  }
  set sides {early late}
  if {"-early" in $arguments || "-min" in $arguments} {
    set sides early
  } elseif {"-late" in $arguments || "-max" in $arguments} {
    set sides late
  }
  set value ""
  set clocks {}
  foreach word $arguments {
    if {[string is double -strict $word]} {
      set value $word
    } elseif {[string index $word 0] ne "-"} {
      set clocks [concat $clocks $word]
    }
  }
  foreach clock $clocks {
    foreach side $sides {
      dict set source_latency [get_name $clock] $side $value
    }
  }
}

proc latency_of {clock side} {
  global source_latency
  if {[dict exists $source_latency $clock $side]} {
    return [dict get $source_latency $clock $side]
  }
  return 0
}

# the early and late arrival of a clock's rising edge at the reference pin that the sign-off helper picked,
# counted from the edge
set references {}
proc reference_arrival {clock pin} {
  global references
  set name [get_full_name $pin]
  if {![dict exists $references $clock]} {
    sta::redirect_string_begin
    report_arrival -digits 3 $pin
    set text [sta::redirect_string_end]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "no arrival of $clock at $name"
    }
    set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    dict set references $clock [list $name [expr {$early - $edge}] [expr {$late - $edge}]]
  }
  lassign [dict get $references $clock] known early late
  if {$known ne $name} {
    error "$clock has two reference pins, $known and $name"
  }
  return [list $early $late]
}

proc object_type {word} {
  if {[regexp {^_[0-9a-f]+_p_(\w+)$} [lindex $word 0] -> type]} {
    return $type
  }
  return ""
}

# objects by name, in the form that write_sdc gives them, wrapped at about 110 characters
proc object_query {objects} {
  set queries {}
  foreach type {Port Pin Instance Net Clock LibertyCell LibertyPort} command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    set names {}
    foreach object $objects {
      if {[object_type $object] eq $type} {
        lappend names [get_full_name $object]
      }
    }
    if {[llength $names]} {
      set lines {}
      set line ""
      set width 60
      foreach name $names {
        if {[string length $line] + [string length $name] > $width} {
          set width 110
          lappend lines $line
          set line ""
        }
        append line [expr {$line eq "" ? "" : " "}] $name
      }
      lappend lines $line
      lappend queries "\[$command \{[join $lines " \\\n    "]\}\]"
    }
  }
  foreach object $objects {
    if {[object_type $object] ni {Port Pin Instance Net Clock LibertyCell LibertyPort}} {
      error "no query for [object_type $object] [get_full_name $object]"
    }
  }
  if {[llength $queries] == 1} {
    return [lindex $queries 0]
  }
  return "\[concat [join $queries]\]"
}

proc format_word {word} {
  if {[object_type $word] ne ""} {
    return [object_query $word]
  }
  return [list $word]
}

# a port delay against a reference pin becomes a number against the clock's edge. The reference pin's late
# arrival is added to an input's -max and taken from an output's -min, its early arrival serves the other two,
# as the timer would take them from the pin.
proc resolve_port_delay {command arguments} {
  set index [lsearch -exact $arguments -reference_pin]
  if {$index < 0} {
    return [list [list $command $arguments]]
  }
  foreach flag {-clock_fall -source_latency_included -network_latency_included} {
    if {$flag in $arguments} {
      error "$command $flag with a reference pin is not resolved"
    }
  }
  set pin [lindex $arguments [expr {$index + 1}]]
  set arguments [lreplace $arguments $index [expr {$index + 1}]]
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  if {[object_type $clock] ne ""} {
    set clock [get_name $clock]
  }
  lassign [reference_arrival $clock $pin] early late
  set value_index -1
  for {set position 0} {$position < [llength $arguments]} {incr position} {
    set word [lindex $arguments $position]
    if {$word eq "-clock"} {
      incr position
    } elseif {[string is double -strict $word]} {
      set value_index $position
      break
    }
  }
  if {$value_index < 0} {
    error "$command without a delay value"
  }
  set value [lindex $arguments $value_index]
  set sides [expr {"-max" in $arguments ? "max" : ("-min" in $arguments ? "min" : "max min")}]
  set resolved {}
  foreach side $sides {
    # the timer adds the clock's source latency to a numeric delay itself
    if {$command eq "set_input_delay"} {
      set sided [expr {$side eq "max" ? "late" : "early"}]
      set number [expr {$value + [set $sided] - [latency_of $clock $sided]}]
    } else {
      set sided [expr {$side eq "max" ? "early" : "late"}]
      set number [expr {$value - [set $sided] + [latency_of $clock $sided]}]
    }
    set words [lreplace $arguments $value_index $value_index [format %.3f $number]]
    if {[llength $sides] == 2} {
      set words [linsert $words 0 -$side]
      if {$side eq "min" && "-add_delay" ni $words} {
        set words [linsert $words 1 -add_delay]
      }
    }
    lappend resolved [list $command $words]
  }
  return $resolved
}

proc format_call {call} {
  lassign $call command arguments
  if {$command eq "set_clock_latency"} {
    note_source_latency $arguments
  }
  if {$command in {set_input_delay set_output_delay}} {
    set calls [resolve_port_delay $command $arguments]
  } else {
    set calls [list $call]
  }
  set lines {}
  foreach one $calls {
    lassign $one command arguments
    lappend lines [join [concat $command [lmap word $arguments {format_word $word}]]]
  }
  return $lines
}

# the file is run one top-level command at a time. Comments and blank lines are copied, the sign-off helper is
# read but not written, and each command is written as the calls that it made.
set file [open $::env(SDC)]
set text [read $file]
close $file
set chunks {}
set chunk ""
foreach line [split [string trimright $text \n] \n] {
  append chunk $line \n
  if {[info complete $chunk]} {
    lappend chunks $chunk
    set chunk ""
  }
}

set body {}
foreach chunk $chunks {
  set trimmed [string trim $chunk]
  if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
    lappend body $trimmed
    continue
  }
  # a comment inside a loop could not be placed beside the calls that the loop makes
  if {[regexp {\n\s*#} [string trimright $chunk]]} {
    error "a comment inside the command at '[lindex [split $trimmed \n] 0]' is not carried over"
  }
  set ::calls {}
  uplevel #0 $chunk
  if {[regexp {^source\s} $trimmed]} {
    continue
  }
  foreach call $::calls {
    lappend body {*}[format_call $call]
  }
}

# blank lines as in the source, without the runs that dropped commands leave
set lines {}
foreach line $body {
  if {$line eq "" && ([llength $lines] == 0 || [lindex $lines end] eq "")} {
    continue
  }
  lappend lines $line
}

set output [open $::env(OUT) w]
puts $output "# Generated by flow/handoff_sdc.tcl from $::env(SDC), mode $::env(MODE), on the routed $::env(TOP) at $::env(CORNER)."
puts $output "# Times in ps, loads in fF. Each port delay counts from its clock's edge. The arrival at the register that"
puts $output "# sign-off takes as the mean of the clock's tree at $::env(CORNER) is in the numbers: its late arrival in an input's"
puts $output "# -max and an output's -min, its early arrival in the other two."
puts $output "#   clock        early (ps)  late (ps)  register"
dict for {clock reference} $references {
  lassign $reference name early late
  puts $output [format "#   %-12s %10.3f %10.3f  %s" $clock $early $late $name]
}
puts $output "# A clock that is not listed reaches no register of $::env(TOP), and its port delays count from its edge alone."
puts $output ""
puts $output [string trimright [join $lines \n] \n]
puts $output ""
puts $output "# the layout's clock trees"
puts $output "set_propagated_clock \[all_clocks\]"
close $output
puts "handoff sdc: [llength $chunks] commands of $::env(SDC) written to $::env(OUT), [dict size $references] reference pins"
