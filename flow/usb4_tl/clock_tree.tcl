source flow/setup.tcl
read_db $build/placed.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

# clock wires are estimated on M5 (19 ohm/um), where the platform's estimate takes 51
set_wire_rc -clock -layer M5
# the pads below are sized on these estimates, so they must read the tree as routing will
estimate_as_extracted
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

set block [ord::get_db_block]

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_xy {name} {
  lassign [[[ord::get_db_block] findITerm $name] getAvgXY] found x y
  list [microns $x] [microns $y]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

# late arrival of a clock's rising edge at a pin in one corner
proc arrival {pin clock {corner SS}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r \[-0-9.]+:(\[-0-9.]+)" $text -> late]} {
    error "no arrival of $clock at $pin in $corner"
  }
  return $late
}

# a buffer in front of the given pins, named as asked and placed where asked; its net takes the name with
# _net, since a netlist may not give an instance and a net one name
proc buffer_before {pins name x y {cell ""}} {
  global clock_pad_buffer clock_cells
  if {$cell eq ""} {
    set cell $clock_pad_buffer
  }
  set made [insert_buffer -load_pins [get_pins $pins] -buffer_cell $cell -buffer_name $name -net_name ${name}_net \
    -location [list $x $y]]
  set inst [[ord::get_db_block] findInst [get_full_name $made]]
  $inst rename $name
  [output_net $inst] rename ${name}_net
  lappend clock_cells $name
  return $name
}

# pads in front of a pin up to the target; the last one is then sized, or taken out, to come nearest
proc pad_to {pins clock target name x y} {
  global clock_pad_sizes
  set pin [lindex $pins 0]
  set before [arrival $pin $clock]
  set reached $before
  set count 0
  while {$reached < $target} {
    set before $reached
    set pad [buffer_before $pins ${name}_$count $x $y]
    set reached [arrival $pin $clock]
    incr count
  }
  if {!$count} {
    return $reached
  }
  set best [list [expr {abs($reached - $target)}] [get_property [get_cells $pad] ref_name]]
  foreach cell $clock_pad_sizes {
    replace_cell [get_cells $pad] $cell
    set time [arrival $pin $clock]
    if {abs($time - $target) < [lindex $best 0]} {
      set best [list [expr {abs($time - $target)}] $cell]
    }
  }
  if {abs($before - $target) < [lindex $best 0]} {
    remove_buffers [get_cells $pad]
    set ::clock_cells [lrange $::clock_cells 0 end-1]
  } else {
    replace_cell [get_cells $pad] [lindex $best 1]
  }
  arrival $pin $clock
}
set clock_cells {}

# nets and sinks of a tree below a net, through its buffers
proc tree_below {net} {
  set nets {}
  set sinks {}
  set open [list $net]
  while {[llength $open]} {
    set net [lindex $open 0]
    set open [lrange $open 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend open [output_net [$iterm getInst]]
      } else {
        lappend sinks [pin_name $iterm]
      }
    }
  }
  list $nets $sinks
}

# middle of the clock arrivals at a set of pins; a pin's own arrival properties would also count the paths
# from test_mode through the muxes' selects, which the flow leaves free
proc middle {pins {clock clk_core}} {
  set times [lmap pin $pins {arrival $pin $clock}]
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
}

# mean of the clock arrivals, which the port budgets count from
proc mean {pins {clock clk_core}} {
  set times [lmap pin $pins {arrival $pin $clock}]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# the partitions' own clk_core latency, read from their slow view at the edge the pin sees
proc view_latency {view pin slew} {
  set file [open $view]
  set text [read $file]
  close $file
  set templates {}
  foreach {match name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$view has no pin $pin"
  }
  set latencies {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $type]
    if {![regexp -start $start $pattern $text -> template values]} {
      error "$view gives no $type at $pin"
    }
    set index [dict get $templates $template]
    set values [split $values ,]
    set latency [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      set low [lindex $index [expr {$i - 1}]]
      set high [lindex $index $i]
      if {$slew <= $high} {
        set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
        set latency [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
        break
      }
    }
    lappend latencies $latency
  }
  return $latencies
}

# core clock sinks by kind: partitions' pins, lane muxes' scan inputs, SRAMs, clock gates and the top's
# own registers
set core_mux [get_full_name [get_cells -filter "ref_name =~ AO22*" u_clock_mux_core*]]
set root_net [output_net [$block findInst $core_mux]]
set lanes {}
set lane_muxes {}
set sram_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "tl_lane"} {
    regexp {(\d+)$} [$inst getName] -> lane
    dict lappend lanes $lane [pin_name $iterm]
  } elseif {[[$inst getMaster] isBlock]} {
    lappend sram_pins [pin_name $iterm]
  } elseif {[string match AO22* $master]} {
    set partition_pin [get_pins -of_objects [get_nets [[output_net $inst] getName]] -filter "direction == input"]
    regexp {u_lane_(\d+)/} [get_full_name $partition_pin] -> lane
    dict lappend lanes $lane [pin_name $iterm]
    lappend lane_muxes [$inst getName]
  } elseif {[string match ICG* $master]} {
    lappend gate_pins [pin_name $iterm]
  } else {
    lappend register_pins [pin_name $iterm]
  }
}
puts "core clock: [dict size $lanes] partitions, [llength $sram_pins] SRAM clock pins, [llength $gate_pins] clock gates,\
  [llength $register_pins] registers"

# the muxes sit on every path from the ports, so they are taken to the fast threshold
foreach mux [concat $core_mux $lane_muxes] {
  replace_cell [get_cells $mux] [regsub {_[A-Z]+$} [get_property [get_cells $mux] ref_name] _SL]
}

# the SRAMs' clock pins are taken off while the trees are built, since the builder would put them on a
# macro tree of their own, far ahead of the registers
foreach name $sram_pins {
  [$block findITerm $name] disconnect
}

# the top's registers and cfg_clk's get a root each next to their mux, for the pads that go in front once
# the trees stand
lassign [pin_xy $core_mux/Y] mux_x mux_y
set top_root [buffer_before $register_pins clock_top $mux_x [expr {$mux_y - 1}] $clock_root_buffer]
set cfg_mux [get_full_name [get_cells -filter "ref_name =~ AO22*" u_clock_mux_cfg*]]
set cfg_net [output_net [$block findInst $cfg_mux]]
set cfg_sinks [lmap iterm [$cfg_net getITerms] {
  expr {[$iterm isOutputSignal] ? [continue] : [pin_name $iterm]}
}]
lassign [pin_xy $cfg_mux/Y] cfg_x cfg_y
set cfg_root [buffer_before $cfg_sinks clock_cfg $cfg_x [expr {$cfg_y - 1}] $clock_root_buffer]

# the mux drives the trunk and one feed next to it for the roots, whose wires would slow the trunk
set feed [buffer_before $top_root/A clock_feed $mux_x [expr {$mux_y - 1}] $clock_root_buffer]

# trunk straight down the west leg to the inner corner of the L, in steps of at most clock_trunk_spacing
set lane_loads [concat {*}[dict values $lanes]]
set split_x $notch_x
set split_y $clock_strip_y
set length [expr {abs($split_x - $mux_x) + abs($mux_y - $split_y)}]
set steps [expr {int(ceil($length / $clock_trunk_spacing))}]
set trunk_nets {}
for {set step 1} {$step <= $steps} {incr step} {
  set x [expr {$mux_x + ($split_x - $mux_x) * $step / double($steps)}]
  set y [expr {$mux_y + ($split_y - $mux_y) * $step / double($steps)}]
  lappend trunk_nets [buffer_before $lane_loads clock_trunk_$step $x $y $clock_trunk_buffer]
}

# west and east along the bus strip, nearest partition first, with a tap above each partition's pin and
# a scan branch from the tap down to its lane muxes
set taps {}
foreach side {west east} {
  set side_lanes {}
  dict for {lane loads} $lanes {
    lassign [pin_xy u_lane_$lane/clk_core] pin_x pin_y
    if {($pin_x < $split_x) == ($side eq "west")} {
      lappend side_lanes [list $lane $pin_x $pin_y [expr {abs($pin_x - $split_x)}]]
    }
  }
  set side_lanes [lsort -real -index 3 $side_lanes]
  for {set index 0} {$index < [llength $side_lanes]} {incr index} {
    lassign [lindex $side_lanes $index] lane pin_x pin_y
    set farther [concat {*}[lmap entry [lrange $side_lanes $index end] {dict get $lanes [lindex $entry 0]}]]
    lappend trunk_nets [buffer_before $farther clock_${side}_$index $pin_x $split_y $clock_trunk_buffer]
    set tap [buffer_before [dict get $lanes $lane] clock_tap_$lane $pin_x [expr {$pin_y + $clock_tap_height}] $clock_trunk_buffer]
    set muxes [lsearch -all -inline -not [dict get $lanes $lane] u_lane_*]
    lappend trunk_nets [buffer_before $muxes clock_scan_$lane [expr {$pin_x + 1}] [expr {$pin_y + $clock_tap_height}] $clock_trunk_buffer]
    dict set taps $lane [list $tap $pin_x $pin_y]
  }
}
set_net_routing -layers $clock_trunk_layers [get_nets [lmap name $trunk_nets {string cat $name _net}]]

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# first the branch behind every gate, then the gates in bands of like branch delay, each band with a root
# of its own next to the mux; the tree builder balances gated branches against each other poorly
set gate_nets [lmap pin $gate_pins {[output_net [[$block findITerm $pin] getInst]] getName}]
set_dont_touch [get_cells $clock_cells]
clock_tree_synthesis -clk_nets $gate_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_target_slew -max_sink_slew $clock_max_slew \
  -sink_clustering_size $clock_cluster_size
estimate_parasitics -placement
set branches {}
foreach pin $gate_pins {
  set gate [[$block findITerm $pin] getInst]
  set sinks [lindex [tree_below [output_net $gate]] 1]
  lappend branches [list $pin [expr {[middle $sinks] - [arrival [$gate getName]/GCLK clk_core]}]]
}
set branches [lsort -real -index 1 $branches]
set bands {}
set band_start ""
foreach entry $branches {
  lassign $entry pin delay
  if {$band_start eq "" || $delay - $band_start > $clock_gate_band} {
    set band_start $delay
    lappend bands {}
  }
  lset bands end [concat [lindex $bands end] $pin]
}
set gate_roots {}
for {set band 0} {$band < [llength $bands]} {incr band} {
  lappend gate_roots [buffer_before [lindex $bands $band] clock_gates_$band $mux_x [expr {$mux_y - 1}] $clock_root_buffer]
}
foreach root $gate_roots {
  set iterm [[$block findInst $root] findITerm A]
  $iterm disconnect
  $iterm connect [output_net [$block findInst $feed]]
}
puts "clock gates in [llength $bands] bands of $clock_gate_band ps: [lmap band $bands {llength $band}]"

# the top's trees
foreach pin $sram_pins {
  [$block findITerm $pin] connect [output_net [$block findInst $feed]]
}
set sram_root [buffer_before $sram_pins clock_srams $mux_x [expr {$mux_y - 1}] $clock_root_buffer]
set roots [concat $top_root $gate_roots $cfg_root]
set tree_nets [lmap root [concat $roots $sram_root] {[output_net [$block findInst $root]] getName}]
set_dont_touch [get_cells $clock_cells]
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_target_slew -max_sink_slew $clock_max_slew \
  -sink_clustering_size $clock_cluster_size
unset_dont_touch [get_cells $clock_cells]
detailed_placement
estimate_parasitics -placement

# taps padded to the latest one
set tap_arrivals [dict map {lane entry} $taps {arrival [lindex $entry 0]/A clk_core}]
set latest_tap [tcl::mathfunc::max {*}[dict values $tap_arrivals]]
dict for {lane entry} $taps {
  lassign $entry tap pin_x pin_y
  pad_to $tap/A clk_core $latest_tap clock_tap_pad_$lane $pin_x [expr {$pin_y + $clock_tap_height}]
}

# in shift each partition's three clock pins take scan_clk within 20 ps, so the clk_core pin is padded to
# the middle of its lane muxes' outputs
set lane_arrivals {}
dict for {lane entry} $taps {
  lassign $entry tap pin_x pin_y
  set muxed [expr {([arrival u_lane_$lane/rx_clk scan_clk] + [arrival u_lane_$lane/tx_clk scan_clk]) / 2}]
  dict set lane_arrivals $lane [pad_to u_lane_$lane/clk_core scan_clk $muxed clock_lane_pad_$lane $pin_x [expr {$pin_y + 1}]]
}

# middle of the partitions' registers, with their own latency from the slow view at the edge their pins see
set slow_view [lsearch -inline $::env(LIBERTY) */tl_lane_SS.lib]
set slew [get_property [get_pins u_lane_0/clk_core] slew_max_rise]
lassign [view_latency $slow_view clk_core $slew] lane_earliest lane_latest
set lane_pin [expr {[tcl::mathop::+ {*}[lmap lane [dict keys $taps] {arrival u_lane_$lane/clk_core clk_core}]] / [dict size $taps]}]
set target [expr {$lane_pin + ($lane_earliest + $lane_latest) / 2}]
puts [format "partition clk_core pins %.1f ps, inside %.1f to %.1f ps at a %.1f ps edge, middle of the registers %.1f ps" \
  $lane_pin $lane_earliest $lane_latest $slew $target]

# every root's registers padded to a mean at the middle of the partitions', or all of them, taps included, to the
# latest root where that is later
set sinks_of {}
foreach root $roots {
  set sinks [lindex [tree_below [output_net [$block findInst $root]]] 1]
  if {$root in $gate_roots} {
    set sinks [concat {*}[lmap gate $sinks {lindex [tree_below [output_net [[$block findITerm $gate] getInst]]] 1}]]
  }
  dict set sinks_of $root $sinks
}
set latest_root [tcl::mathfunc::max {*}[lmap root $roots {
  mean [dict get $sinks_of $root] [expr {$root eq $cfg_root ? "cfg_clk" : "clk_core"}]
}]]
if {$latest_root > $target} {
  dict for {lane entry} $taps {
    lassign $entry tap pin_x pin_y
    pad_to $tap/A clk_core [expr {[arrival $tap/A clk_core] + $latest_root - $target}] clock_tap_delay_$lane $pin_x [expr {$pin_y + $clock_tap_height}]
  }
  set target $latest_root
}
foreach root $roots {
  set clock [expr {$root eq $cfg_root ? "cfg_clk" : "clk_core"}]
  set sinks [dict get $sinks_of $root]
  lassign [pin_xy $root/A] x y
  pad_to $root/A $clock [expr {[arrival $root/A $clock] + $target - [mean $sinks $clock]}] ${root}_pad $x $y
  puts [format "%s: %d registers, mean %.1f ps" $root [llength $sinks] [mean $sinks $clock]]
}
set lane_arrivals [dict map {lane entry} $taps {arrival u_lane_$lane/clk_core clk_core}]
puts [format "partition clk_core pins %.1f to %.1f ps" [tcl::mathfunc::min {*}[dict values $lane_arrivals]] \
  [tcl::mathfunc::max {*}[dict values $lane_arrivals]]]

# the SRAMs' branch leaves the register tree at its feed and leads the registers that drive each SRAM
# by sram_clock_lead at the slow corner: the branch is padded for the SRAM that needs it least, and each
# SRAM then by pads of its own
set srams {}
foreach name $sram_pins {
  dict lappend srams [lindex [split $name /] 0] $name
}
set goals {}
dict for {sram pins} $srams {
  set inputs [get_pins -of_objects [get_cells $sram] -filter "direction == input"]
  set inputs [lsearch -all -inline -not -regexp [lmap pin $inputs {get_full_name $pin}] {/(clk|rclk|wclk)$}]
  set launch ""
  foreach start [get_fanin -to [get_pins $inputs] -startpoints_only -flat] {
    if {[get_property $start is_register_clock] && ![string match fake* [get_property [get_cells -of_objects $start] ref_name]]} {
      set time [arrival [get_full_name $start] clk_core]
      set launch [expr {$launch eq "" ? $time : min($launch, $time)}]
    }
  }
  dict set goals $sram [list $launch [expr {$launch - $sram_clock_lead}]]
}
set shift [tcl::mathfunc::min {*}[lmap sram [dict keys $srams] {
  expr {[lindex [dict get $goals $sram] 1] - [arrival [lindex [dict get $srams $sram] 0] clk_core]}
}]]
pad_to $sram_root/A clk_core [expr {[arrival $sram_root/A clk_core] + $shift}] ${sram_root}_pad $mux_x [expr {$mux_y - 3}]
set index 0
dict for {sram pins} $srams {
  lassign [dict get $goals $sram] launch goal
  set net [[[$block findITerm [lindex $pins 0]] getNet] getName]
  set together $pins
  foreach pin [lrange $pins 1 end] {
    if {[[[$block findITerm $pin] getNet] getName] ne $net} {
      set together [list [lindex $pins 0]]
    }
  }
  lassign [pin_xy [lindex $pins 0]] pin_x pin_y
  pad_to $together clk_core $goal clock_sram_pad_$index $pin_x $pin_y
  foreach pin $pins {
    if {$pin ni $together} {
      pad_to $pin clk_core $goal clock_sram_pad_${index}_other $pin_x $pin_y
    }
  }
  set reached [tcl::mathfunc::max {*}[lmap pin $pins {arrival $pin clk_core}]]
  puts [format "%s: clock %.1f ps, earliest launching register %.1f ps, lead %.1f ps at SS" $sram $reached $launch [expr {$launch - $reached}]]
  incr index
}

# the clock network stands as tuned: no repair may size, move or buffer its cells and nets
detailed_placement
set clock_network [concat $clock_cells [lmap inst [$block getInsts] {
  expr {[string match clkbuf* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
set_dont_touch [get_cells $clock_network]
set_dont_touch [get_nets [concat [lmap inst $clock_network {[output_net [$block findInst $inst]] getName}] \
  [[output_net [$block findInst $core_mux]] getName] [[output_net [$block findInst $cfg_mux]] getName]]]
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_clock_latency

# port budgets follow the tree, so the constraints are read again with its latencies; the clocks go first,
# since a clock made again on a pin that another clock shares would take the pin from it
set ::clock_tree_built 1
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
