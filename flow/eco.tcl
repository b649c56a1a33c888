source flow/setup.tcl
read_db $build/detailed_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment

# ECO on the routed database, on extracted wires, in three steps. Times in ps, as in the constraints.
#
# 1. Clock sinks. The tree is built to a sink slew of clock_max_slew at SS on estimated wires, and a routed leaf
#    can reach well beyond it at a sink far from its buffer. Every clock pin of the top's registers and clock
#    gates is read at SS, which lies above TT, where sign-off bounds the slew to 60 ps; a pin above
#    eco_clock_slew is moved to the buffer of the same branch nearest to it, and the nets so changed are
#    routed again. The stage fails if a pin stays above the bound.
# 2. SRAM clock lead. Each SRAM's clock is padded at FF to lead the registers that drive it, on estimated
#    wires. Where the extracted lead at FF is short of eco_sram_lead, the pads in front of its latest clock pin,
#    then the pads that all SRAMs share, take a faster threshold of the same footprint, one step at a time,
#    for as long as setup into the SRAM and hold out of it keep eco_sram_floor. The stage fails if an SRAM stays
#    short of the Specification's 45 ps.
# 3. Setup. The cells on the worst setup paths that are of the regular or low threshold, and not held by
#    dont_touch (the port buffers), take the footprint-equal cell of the super-low one. A swap that would
#    bring a hold slack through the cell below the floor, or lower than it was, is taken back.
#
# Steps 2 and 3 change masters only, so no wire changes there.
#
# At the worst clock pin of run 051's top, SS read 64.0 ps here and 66.0 in sign-off's extraction against 60.1
# at TT, so a bound of 58 at SS keeps every pin some 4 ps or more inside 60 at TT. The SRAM lead read here lay
# 1.5 to 1.9 ps below the own clock tree check's on that layout.
set eco_clock_slew 58
set eco_sram_lead 48
set eco_sram_target 45
set eco_sram_floor 10
set eco_setup_margin 10
set eco_hold_floor 10
set eco_path_count 2000

set block [ord::get_db_block]
set db [ord::get_db]

proc extract {} {
  global platform
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# clock pins of the top's own registers and clock gates. The partitions' pins lead into their own trees, and
# the SRAMs' clock pins, behind their small pads, are bounded by their own views' transition limits.
proc clock_sinks {} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "name == CLK"]
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master ne "tl_lane" && ![string match fake* $master]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "no clock pins found"
  }
  return $pins
}

proc worst_slews {limit} {
  set over {}
  set worst 0
  set worst_pin ""
  set sinks [clock_sinks]
  foreach pin $sinks {
    set slew [get_property $pin slew_max_rise]
    if {$slew eq ""} {
      error "no slew at [get_full_name $pin]"
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  puts [format "clock sinks: %d pins, worst slew %.1f ps at %s, %d above %s ps" [llength $sinks] $worst $worst_pin \
    [llength $over] $limit]
  return $over
}

extract
puts "before the ECO:"
report_worst_slack -max
report_worst_slack -min

# step 1: clock sinks far from their leaf buffer
set over [worst_slews $eco_clock_slew]
if {[llength $over]} {
  # the extracted parasitics go while the nets change; the routed nets are extracted again
  estimate_parasitics -placement
  global_route -start_incremental
  set changed {}
  foreach entry $over {
    lassign $entry name slew
    set iterm [$block findITerm $name]
    set net [$iterm getNet]
    set driver [[lindex [lmap it [$net getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      error "$name: its clock net [$net getName] is driven by [$driver getName], no buffer"
    }
    set parent [[$driver findITerm A] getNet]
    lassign [$iterm getAvgXY] found x y
    set best ""
    lassign [[output_iterm $driver] getAvgXY] found driver_x driver_y
    set best_distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    set own_distance $best_distance
    foreach other [$parent getITerms] {
      set inst [$other getInst]
      if {![$other isInputSignal] || $inst eq $driver || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [[output_iterm $inst] getAvgXY] found other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "$name: no buffer of its branch lies nearer than its own"
    }
    set target [[output_iterm $best] getNet]
    foreach touched [list $net $target] {
      $touched setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $target
    puts [format "clock sink %s (%.1f ps) moved from %s, %.1f um away, to %s, %.1f um away" $name $slew \
      [$driver getName] [expr {$own_distance / 1000.0}] [$best getName] [expr {$best_distance / 1000.0}]]
    foreach touched [list $net $target] {
      dict set changed [$touched getName] $touched
    }
  }
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/eco.drc
  dict for {name net} $changed {
    $net setDoNotTouch 1
  }
  extract
  set over [worst_slews $eco_clock_slew]
  if {[llength $over]} {
    error "clock pins above $eco_clock_slew ps after the ECO: [lrange $over 0 4]"
  }
  puts "after the clock sinks' ECO:"
  report_worst_slack -max
  report_worst_slack -min
}

# step 2: SRAM clock lead at FF
proc arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk_core \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no arrival of clk_core at $pin in $corner"
  }
  return $late
}

proc worst_slack_of {pins property} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# an SRAM's clock pins, data inputs, outputs and the clock pins of the registers that drive its inputs
set srams {}
foreach sram [get_cells -filter "ref_name =~ fake*"] {
  set clocks {}
  set inputs {}
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      lappend clocks [get_full_name $pin]
    } else {
      lappend inputs $pin
    }
  }
  set launch {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_register_clock] && ![string match fake* [get_property [get_cells -of_objects $start] ref_name]]} {
      lappend launch [get_full_name $start]
    }
  }
  if {![llength $clocks] || ![llength $launch]} {
    error "[get_full_name $sram]: [llength $clocks] clock pins, [llength $launch] launching registers"
  }
  dict set srams [get_full_name $sram] [list $clocks $inputs [get_pins -of_objects $sram -filter "direction == output"] $launch]
}
set launch_arrivals {}
proc sram_lead {sram} {
  global srams launch_arrivals
  lassign [dict get $srams $sram] clocks inputs outputs launch
  if {![dict exists $launch_arrivals $sram]} {
    dict set launch_arrivals $sram [tcl::mathfunc::min {*}[lmap pin $launch {arrival $pin FF}]]
  }
  set latest ""
  set latest_time -1e9
  foreach pin $clocks {
    set time [arrival $pin FF]
    if {$time > $latest_time} {
      set latest $pin
      set latest_time $time
    }
  }
  list [expr {[dict get $launch_arrivals $sram] - $latest_time}] $latest
}
proc sram_floor {sram} {
  global srams
  lassign [dict get $srams $sram] clocks inputs outputs launch
  expr {min([worst_slack_of $inputs slack_max], [worst_slack_of $outputs slack_min])}
}

# the SRAM pads that a pin's clock passes through, its own first, back through the SRAMs' tree to the branch's root
proc pads_before {pin} {
  set block [ord::get_db_block]
  set pads {}
  set iterm [$block findITerm $pin]
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $pads
    }
    if {[string match clock_sram* [$driver getName]]} {
      lappend pads $driver
    } elseif {![string match clkbuf* [$driver getName]]} {
      return $pads
    }
    set iterm [$driver findITerm A]
  }
}

proc faster {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} {
    return ${stem}L
  }
  if {[regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} {
    return ${stem}SL
  }
  return ""
}

set sram_names [dict keys $srams]
foreach sram $sram_names {
  puts [format "%s: lead %.1f ps at FF before the ECO" $sram [lindex [sram_lead $sram] 0]]
}
set sram_swaps {}
set settled {}
while {1} {
  set worst ""
  foreach sram $sram_names {
    if {$sram in $settled} {
      continue
    }
    lassign [sram_lead $sram] lead latest
    if {$worst eq "" || $lead < [lindex $worst 1]} {
      set worst [list $sram $lead $latest]
    }
  }
  if {$worst eq ""} {
    break
  }
  lassign $worst sram lead latest
  if {$lead >= $eco_sram_lead} {
    break
  }
  # own pads first, nearest the pin, then the shared ones
  set choice ""
  foreach pad [pads_before $latest] {
    if {[faster $pad] ne ""} {
      set choice $pad
      break
    }
  }
  if {$choice eq ""} {
    puts [format "%s: lead %.1f ps at FF, no pad in front of %s left to speed up" $sram $lead $latest]
    lappend settled $sram
    continue
  }
  set old [[$choice getMaster] getName]
  set floors [lmap name $sram_names {sram_floor $name}]
  # the clock network is held by dont_touch against the repairs; the hold is lifted for the swap alone
  $choice setDoNotTouch 0
  $choice swapMaster [$db findMaster [faster $choice]]
  $choice setDoNotTouch 1
  set low [tcl::mathfunc::min {*}[lmap name $sram_names {sram_floor $name}]]
  if {$low < $eco_sram_floor && $low < [tcl::mathfunc::min {*}$floors]} {
    $choice setDoNotTouch 0
    $choice swapMaster [$db findMaster $old]
    $choice setDoNotTouch 1
    puts [format "%s: lead %.1f ps at FF; %s to %s taken back, an SRAM's slack would fall to %.1f ps" $sram $lead \
      [$choice getName] [faster $choice] $low]
    lappend settled $sram
    continue
  }
  lappend sram_swaps "[$choice getName] $old [[$choice getMaster] getName]"
  puts [format "%s: lead %.1f ps at FF, %s %s to %s, lead now %.1f ps" $sram $lead [$choice getName] $old \
    [[$choice getMaster] getName] [lindex [sram_lead $sram] 0]]
}
set short {}
foreach sram $sram_names {
  set lead [lindex [sram_lead $sram] 0]
  puts [format "%s: lead %.1f ps at FF after the ECO, setup in and hold out %.1f ps" $sram $lead [sram_floor $sram]]
  if {$lead < $eco_sram_target} {
    lappend short $sram
  }
}
puts "SRAM pads: [llength $sram_swaps] swapped"
if {[llength $short]} {
  error "SRAM clock lead short of $eco_sram_target ps at FF: $short"
}

# step 3: setup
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
worst_slews $eco_clock_slew

check_placement -verbose
write_db $build/eco.odb
write_def $build/eco.def
