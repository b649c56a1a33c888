source flow/setup.tcl
read_db $build/place_initial.odb
read_sdc $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# the clock tree of a flop is named by its root, traced back through buffers, clock gates and the
# functional input of a clock mux
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match AO22* $master]} {
      set net [[$inst findITerm A1] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
}

# scan flops by tree, each tree in bands from the north edge, snaking east and west
set trees {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set band [expr {int(([[$block getDieArea] yMax] - $y) / ($scan_band_height * [$block getDbUnitsPerMicron]))}]
  set key [expr {$band % 2 ? -$x : $x}]
  dict lappend trees $root [list $band $key $inst]
}
if {![dict exists $trees $scan_end_tree]} {
  error "no scan flop on the tree $scan_end_tree"
}
dict for {root entries} $trees {
  dict set trees $root [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $entries]] {lindex $entry 2}]
  puts "tree $root: [llength $entries] scan flops"
}

# each tree is cut into one piece a chain; a chain starts and ends on the clk_core piece, with the
# other trees between, so that its ports are timed against clk_core
proc piece {flops chain chains} {
  set size [llength $flops]
  lrange $flops [expr {$chain * $size / $chains}] [expr {($chain + 1) * $size / $chains - 1}]
}
set middle [lsort [lsearch -all -inline -not -exact [dict keys $trees] $scan_end_tree]]

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# the gate that holds a scan port low outside shift, behind the port's buffer
proc scan_gate {port} {
  set net [$port getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match AND2* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB)} $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no scan gate drives [$port getName]"
}

proc tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set ends [piece [dict get $trees $scan_end_tree] $chain $scan_chains]
  set half [expr {[llength $ends] / 2}]
  set members [lmap inst [lrange $ends 0 [expr {$half - 1}]] {list $scan_end_tree $inst}]
  foreach root $middle {
    lappend members {*}[lmap inst [piece [dict get $trees $root] $chain $scan_chains] {list $root $inst}]
  }
  lappend members {*}[lmap inst [lrange $ends $half end] {list $scan_end_tree $inst}]
  # an overlong chain is stitched all the same, so that the rest of the flow runs; the floorplan check fails it
  if {[llength $members] > $scan_chain_limit} {
    puts "chain $chain holds [llength $members] flops, over the limit of $scan_chain_limit"
  }

  set port [expr {$scan_first_port + $chain}]
  set port_in [$block findBTerm "scan_in\[$port\]"]
  set port_out [$block findBTerm "scan_out\[$port\]"]
  set net [$port_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$port"]
    $port_in connect $net
  }
  set previous_root ""
  set previous ""
  foreach member $members {
    lassign $member root inst
    # a latch open while the launching clock is low holds the bit for half a cycle where the chain changes tree
    if {$previous ne "" && $root ne $previous_root} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    set previous $inst
    set previous_root $root
  }

  # the chain output replaces the tie that held the port, or at the top the gate's input, in the rtl
  if {[info exists scan_gated] && $scan_gated} {
    set gate [scan_gate $port_out]
    set input [$gate findITerm A]
    set tie_net [$input getNet]
    if {$tie_net eq "NULL" || [tie_driver $tie_net] eq ""} {
      error "[$gate getName]/A is not tied low"
    }
    $input disconnect
    $input connect $net
  } else {
    set tie_net [$port_out getNet]
    $port_out disconnect
    $port_out connect $net
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "chain $chain: [llength $members] flops, scan_in\[$port\] to scan_out\[$port\]"
}
puts "lockup latches $lockups"
global_connect

write_db $build/scan_stitch.odb
write_def $build/scan_stitch.def
