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

# a cell of the same size on another threshold
proc on_threshold {cell threshold} {
  regsub {_[A-Z]+$} $cell _$threshold
}

# pads in front of a pin up to the target; the last one is then sized, or taken out, to come nearest. With
# below set, the pin must not pass the target, and the last pad is sized on every threshold for finer steps.
proc pad_to {pins clock target name x y {corner SS} {threshold R} {below 0}} {
  global clock_pad_sizes clock_pad_buffer clock_pad_thresholds
  set pin [lindex $pins 0]
  set before [arrival $pin $clock $corner]
  set reached $before
  set count 0
  while {$reached < $target} {
    set before $reached
    set pad [buffer_before $pins ${name}_$count $x $y [on_threshold $clock_pad_buffer $threshold]]
    set reached [arrival $pin $clock $corner]
    incr count
  }
  if {!$count} {
    return $reached
  }
  set best [list [expr {$below ? "Inf" : abs($reached - $target)}] [get_property [get_cells $pad] ref_name]]
  set cells [lmap size $clock_pad_sizes {on_threshold $size $threshold}]
  if {$below} {
    set cells [concat {*}[lmap other $clock_pad_thresholds {lmap size $clock_pad_sizes {on_threshold $size $other}}]]
  }
  foreach cell $cells {
    replace_cell [get_cells $pad] $cell
    set time [arrival $pin $clock $corner]
    if {abs($time - $target) < [lindex $best 0] && !($below && $time > $target)} {
      set best [list [expr {abs($time - $target)}] $cell]
    }
  }
  if {abs($before - $target) < [lindex $best 0]} {
    remove_buffers [get_cells $pad]
    set ::clock_cells [lrange $::clock_cells 0 end-1]
  } else {
    replace_cell [get_cells $pad] [lindex $best 1]
  }
  arrival $pin $clock $corner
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
proc mean {pins {clock clk_core} {corner SS}} {
  set times [lmap pin $pins {arrival $pin $clock $corner}]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# a partition pin's own latency range, read from a view at the edge the pin sees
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
# beside it a scan branch down to its lane muxes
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
    set muxes [lsearch -all -inline -not [dict get $lanes $lane] u_lane_*]
    lappend trunk_nets [buffer_before $muxes clock_scan_$lane [expr {$pin_x + 1}] [expr {$pin_y + $clock_tap_height}] $clock_trunk_buffer]
    set tap [buffer_before u_lane_$lane/clk_core clock_tap_$lane $pin_x [expr {$pin_y + $clock_tap_height}] $clock_trunk_buffer]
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

# the lane muxes' scan branch leaves at the tap's input, behind the tap pads, so that both branches of a
# partition start from the same padded point
dict for {lane entry} $taps {
  set tap [lindex $entry 0]
  set branch [[$block findInst clock_scan_$lane] findITerm A]
  $branch disconnect
  $branch connect [[[$block findInst $tap] findITerm A] getNet]
}
estimate_parasitics -placement

# in shift the partition's rx_clk and tx_clk pins, which carry most of its registers, lead its clk_core pin:
# the later of the two by clock_scan_lead, and the earlier by no more than clock_scan_window, the partition's
# shift constraints allowing 20 ps. The clk_core pin or the scan branch, whichever is earlier, is padded.
dict for {lane entry} $taps {
  lassign $entry tap pin_x pin_y
  set rx [arrival u_lane_$lane/rx_clk scan_clk]
  set tx [arrival u_lane_$lane/tx_clk scan_clk]
  set pin [arrival u_lane_$lane/clk_core scan_clk]
  set aim [expr {min(max($rx, $tx) + $clock_scan_lead, min($rx, $tx) + $clock_scan_window)}]
  if {$pin < $aim} {
    pad_to u_lane_$lane/clk_core scan_clk $aim clock_lane_pad_$lane $pin_x [expr {$pin_y + 1}]
  } else {
    pad_to clock_scan_$lane/A scan_clk [expr {[arrival clock_scan_$lane/A scan_clk] + $pin - $aim}] \
      clock_scan_pad_$lane [expr {$pin_x + 1}] [expr {$pin_y + $clock_tap_height}]
  }
  puts [format "u_lane_%s scan_clk at SS before its pads: clk_core %.1f, rx_clk %.1f, tx_clk %.1f ps; after: %.1f, %.1f, %.1f ps" \
    $lane $pin $rx $tx {*}[lmap pin {clk_core rx_clk tx_clk} {arrival u_lane_$lane/$pin scan_clk}]]
}

# the top's registers are balanced at FF, where hold is decided, against the partitions' registers as
# scan_clk reaches them, since in shift every register of both levels is one domain. A partition's registers
# are counted by the clock pin that they hang on, each pin with the fast view's latest latency at the edge
# that it sees, because the registers crowd the late end of each tree. In func the top then lies a few ps after
# the partitions' clk_core registers.
set balance_view [lsearch -inline $::env(LIBERTY_FAST) */tl_lane_FF.lib]
set aims {}
dict for {lane entry} $taps {
  set aim 0
  foreach {pin share} $partition_register_shares {
    set slew [get_property [get_pins u_lane_$lane/$pin] slew_max_rise]
    set latest [lindex [view_latency $balance_view $pin $slew] 1]
    set aim [expr {$aim + $share * ([arrival u_lane_$lane/$pin scan_clk FF] + $latest)}]
  }
  lappend aims $aim
}
set target [expr {[tcl::mathop::+ {*}$aims] / [llength $aims] + $clock_trunk_allowance}]
puts [format "partitions' registers at FF in shift: %s ps, aim of the top's registers %.1f ps with the trunk's allowance" \
  [join [lmap aim $aims {format %.1f $aim}] ", "] $target]

# registers of each root, through its clock gates
set sinks_of {}
foreach root $roots {
  set sinks [lindex [tree_below [output_net [$block findInst $root]]] 1]
  if {$root in $gate_roots} {
    set sinks [concat {*}[lmap gate $sinks {lindex [tree_below [output_net [[$block findITerm $gate] getInst]]] 1}]]
  }
  dict set sinks_of $root $sinks
}

# the core roots are first padded to one mean at SS, where setup is decided, and then moved together by a pad
# in front of their feed until their mean at FF meets the aim
set core_roots [lsearch -all -inline -not $roots $cfg_root]
set core_sinks [concat {*}[lmap root $core_roots {dict get $sinks_of $root}]]
set level [tcl::mathfunc::max {*}[lmap root $core_roots {mean [dict get $sinks_of $root] scan_clk}]]
foreach root $core_roots {
  lassign [pin_xy $root/A] x y
  pad_to $root/A scan_clk [expr {[arrival $root/A scan_clk] + $level - [mean [dict get $sinks_of $root] scan_clk]}] ${root}_pad $x $y
}
set top_mean [mean $core_sinks scan_clk FF]
if {$top_mean > $target} {
  dict for {lane entry} $taps {
    lassign $entry tap pin_x pin_y
    pad_to [list $tap/A clock_scan_$lane/A] scan_clk [expr {[arrival $tap/A scan_clk FF] + $top_mean - $target}] \
      clock_tap_delay_$lane $pin_x [expr {$pin_y + $clock_tap_height}] FF
  }
  set target $top_mean
}

# the feed's pads are set at FF but decide where the top lies at SS, since the partitions share none of them.
# On the regular threshold they slow down by about 1.8 from FF to SS and on the super-low one by about 1.55,
# so they take the threshold on which the registers of both levels in shift come closest together at SS. The
# partitions' registers are read from the slow view's latency range at each clock pin, and moved by the
# trunk's allowance.
set slow_view [lsearch -inline $::env(LIBERTY) */tl_lane_SS.lib]
set partition_range {Inf -Inf}
dict for {lane entry} $taps {
  foreach pin {clk_core rx_clk tx_clk} {
    set slew [get_property [get_pins u_lane_$lane/$pin] slew_max_rise]
    set time [expr {[arrival u_lane_$lane/$pin scan_clk] + $clock_trunk_allowance}]
    lassign [view_latency $slow_view $pin $slew] earliest latest
    set partition_range [list [expr {min([lindex $partition_range 0], $time + $earliest)}] \
      [expr {max([lindex $partition_range 1], $time + $latest)}]]
  }
}
puts [format "partitions' registers in shift %.1f to %.1f ps at SS with the trunk's allowance" {*}$partition_range]
lassign [pin_xy $feed/A] x y
set feed_aim [expr {[arrival $feed/A scan_clk FF] + $target - $top_mean}]
set feed_trials {}
foreach threshold $clock_pad_thresholds {
  pad_to $feed/A scan_clk $feed_aim clock_feed_pad_$threshold $x $y FF $threshold
  set times [lmap pin $core_sinks {arrival $pin scan_clk}]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set skew [expr {max($latest, [lindex $partition_range 1]) - min($earliest, [lindex $partition_range 0])}]
  set fast [mean $core_sinks scan_clk FF]
  puts [format "clock_feed with pads on %s: core registers %.1f ps at FF, %.1f to %.1f ps at SS, %.1f ps across the levels" \
    $threshold $fast $earliest $latest $skew]
  lappend feed_trials [list $threshold $skew [expr {$target - $fast}]]
  set pads [get_cells -quiet clock_feed_pad_${threshold}_*]
  if {[llength $pads]} {
    remove_buffers $pads
  }
  set clock_cells [lsearch -all -inline -not -glob $clock_cells clock_feed_pad_${threshold}_*]
}

# the pads are set on the feed's input, and the registers miss that aim by the last pad's step and by the
# pads' slew into the tree below, so the aim takes the trial's miss at FF
lassign [lindex [lsort -real -index 1 $feed_trials] 0] feed_threshold skew miss
pad_to $feed/A scan_clk [expr {$feed_aim + $miss}] clock_feed_pad $x $y FF $feed_threshold
puts [format "clock_feed with pads on %s: core registers %.1f ps at FF against the aim of %.1f ps" $feed_threshold \
  [mean $core_sinks scan_clk FF] $target]

# the register port's root, on a clock of its own in func, is padded to the aim at FF on the threshold whose
# pads also bring its registers nearest the core roots' mean at SS. Its pads are the bulk of its path, and on
# the regular threshold they slow down more from FF to SS than the core path does.
set cfg_registers [dict get $sinks_of $cfg_root]
set core_level [mean $core_sinks scan_clk]
lassign [pin_xy $cfg_root/A] x y
set cfg_aim [expr {[arrival $cfg_root/A scan_clk FF] + $target - [mean $cfg_registers scan_clk FF]}]
set cfg_trials {}
foreach threshold $clock_pad_thresholds {
  pad_to $cfg_root/A scan_clk $cfg_aim ${cfg_root}_pad_$threshold $x $y FF $threshold
  set miss [expr {[mean $cfg_registers scan_clk] - $core_level}]
  puts [format "%s with pads on %s: registers %.1f ps at FF, %+.1f ps from the core roots at SS" $cfg_root $threshold \
    [mean $cfg_registers scan_clk FF] $miss]
  lappend cfg_trials [list $threshold [expr {abs($miss)}]]
  set pads [get_cells -quiet ${cfg_root}_pad_${threshold}_*]
  if {[llength $pads]} {
    remove_buffers $pads
  }
  set clock_cells [lsearch -all -inline -not -glob $clock_cells ${cfg_root}_pad_${threshold}_*]
}
set cfg_threshold [lindex [lsort -real -index 1 $cfg_trials] 0 0]
pad_to $cfg_root/A scan_clk $cfg_aim ${cfg_root}_pad $x $y FF $cfg_threshold
foreach root $roots {
  set sinks [dict get $sinks_of $root]
  set clock [expr {$root eq $cfg_root ? "cfg_clk" : "clk_core"}]
  puts [format "%s: %d registers, scan_clk mean %.1f ps at FF, %s mean %.1f ps at FF and %.1f ps at SS" $root [llength $sinks] \
    [mean $sinks scan_clk FF] $clock [mean $sinks $clock FF] [mean $sinks $clock]]
}
set lane_arrivals [dict map {lane entry} $taps {arrival u_lane_$lane/clk_core clk_core}]
puts [format "partition clk_core pins %.1f to %.1f ps at SS" [tcl::mathfunc::min {*}[dict values $lane_arrivals]] \
  [tcl::mathfunc::max {*}[dict values $lane_arrivals]]]
dict for {lane entry} $taps {
  puts [format "u_lane_%s scan_clk at SS: clk_core %.1f, rx_clk %.1f, tx_clk %.1f ps; at FF: %.1f, %.1f, %.1f ps" $lane \
    {*}[concat {*}[lmap corner {SS FF} {lmap pin {clk_core rx_clk tx_clk} {arrival u_lane_$lane/$pin scan_clk $corner}}]]]
}

# the SRAMs' branch leads the registers that drive each SRAM by sram_clock_lead at FF, where hold is decided.
# Behind the feed its SRAMs come too late for that, since the branch is mostly wire and the registers' path
# mostly cells, so the branch moves up the feed's pads, one cell at a time, until every SRAM is at least
# sram_pad_room early. It leaves no higher than it must, because the pads that it passes by are no longer common
# to the SRAMs and their registers and lose their share of the derates. The branch is then padded for the SRAM
# that needs it least, and every SRAM takes a pad of its own that can be sized to within a few ps. A lead
# beyond the aim at FF comes out near twice as large at SS and costs setup into the SRAMs.
set srams {}
foreach name $sram_pins {
  dict lappend srams [lindex [split $name /] 0] $name
}
set goals {}
dict for {sram pins} $srams {
  set inputs [get_pins -of_objects [get_cells $sram] -filter "direction == input"]
  set inputs [lsearch -all -inline -not -regexp [lmap pin $inputs {get_full_name $pin}] {/(clk|rclk|wclk)$}]
  set launch {}
  foreach start [get_fanin -to [get_pins $inputs] -startpoints_only -flat] {
    if {[get_property $start is_register_clock] && ![string match fake* [get_property [get_cells -of_objects $start] ref_name]]} {
      lappend launch [lmap corner {FF SS} {arrival [get_full_name $start] clk_core $corner}]
    }
  }
  set launch [lmap index {0 1} {tcl::mathfunc::min {*}[lmap times $launch {lindex $times $index}]}]
  dict set goals $sram [list {*}$launch [expr {[lindex $launch 0] - $sram_clock_lead}]]
}
set shift [tcl::mathfunc::min {*}[lmap sram [dict keys $srams] {
  expr {[lindex [dict get $goals $sram] 2] - [arrival [lindex [dict get $srams $sram] 0] clk_core FF]}
}]]
set branch [[$block findInst $sram_root] findITerm A]
set before [arrival $sram_root/A clk_core FF]
set cell $feed
set passed {}
while {$before - [arrival $sram_root/A clk_core FF] < $sram_pad_room - $shift && $cell ne $core_mux} {
  set net [[[$block findInst $cell] findITerm A] getNet]
  $branch disconnect
  $branch connect $net
  estimate_parasitics -placement
  lappend passed $cell
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set cell [[$iterm getInst] getName]
    }
  }
}
set earlier [expr {$before - [arrival $sram_root/A clk_core FF]}]
set shift [expr {$shift + $earlier}]
puts [format "SRAM branch moved up past %s, %.1f ps earlier at FF" [join $passed ", "] $earlier]
pad_to $sram_root/A clk_core [expr {[arrival $sram_root/A clk_core FF] + $shift - $sram_pad_room}] ${sram_root}_pad \
  $mux_x [expr {$mux_y - 3}] FF R 1
set index 0
dict for {sram pins} $srams {
  lassign [dict get $goals $sram] launch launch_slow goal
  set net [[[$block findITerm [lindex $pins 0]] getNet] getName]
  set together $pins
  foreach pin [lrange $pins 1 end] {
    if {[[[$block findITerm $pin] getNet] getName] ne $net} {
      set together [list [lindex $pins 0]]
    }
  }
  lassign [pin_xy [lindex $pins 0]] pin_x pin_y
  pad_to $together clk_core $goal clock_sram_pad_$index $pin_x $pin_y FF R 1
  foreach pin $pins {
    if {$pin ni $together} {
      pad_to $pin clk_core $goal clock_sram_pad_${index}_other $pin_x $pin_y FF R 1
    }
  }
  set reached [lmap corner {FF SS} {tcl::mathfunc::max {*}[lmap pin $pins {arrival $pin clk_core $corner}]}]
  puts [format "%s: clock %.1f ps at FF, earliest launching register %.1f ps, lead %.1f ps at FF and %.1f ps at SS" $sram \
    [lindex $reached 0] $launch [expr {$launch - [lindex $reached 0]}] [expr {$launch_slow - [lindex $reached 1]}]]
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
