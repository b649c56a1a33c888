set_thread_count $::env(THREADS)
set build $::env(BUILD)
set platform $::env(PLATFORM)
source flow/$::env(LEVEL)/settings.tcl

# stages behind the clock tree time the fast corner beside the slow one, for hold
if {[info exists ::env(LIBERTY_FAST)]} {
  define_corners SS FF
  foreach lib $::env(LIBERTY) {
    read_liberty -corner SS $lib
  }
  foreach lib $::env(LIBERTY_FAST) {
    read_liberty -corner FF $lib
  }
} else {
  foreach lib $::env(LIBERTY) {
    read_liberty $lib
  }
}

# every endpoint must be timed; scan inputs count only once the chains are stitched. An endpoint that a
# set_max_delay alone bounds, such as a partition's reset pin, is listed by check_setup but is timed.
proc require_timed_endpoints {} {
  global build
  set listing $build/unconstrained.txt
  check_setup -unconstrained_endpoints -verbose > $listing
  set file [open $listing]
  set untimed {}
  foreach line [split [read $file] \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set endpoint [get_pins -quiet $name]
    if {![llength $endpoint]} {
      set endpoint [get_ports -quiet $name]
    }
    if {![llength [find_timing_paths -to $endpoint -path_delay max]]} {
      lappend untimed $name
    }
  }
  close $file
  if {[llength $untimed]} {
    error "[llength $untimed] unconstrained endpoints, first [lrange $untimed 0 9]"
  }
}

# macros fixed, on the site and row grid, inside the core, clear of each other and of placement blockages
proc require_legal_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name reaches outside the core"
    }
    if {($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} {
      lappend faults "$name at ($x, $y) is off the site grid"
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    foreach blockage [$block getBlockages] {
      set blocked [$blockage getBBox]
      if {[$box xMin] < [$blocked xMax] && [$blocked xMin] < [$box xMax]
          && [$box yMin] < [$blocked yMax] && [$blocked yMin] < [$box yMax]} {
        lappend faults "$name lies on a placement blockage"
      }
    }
    lappend boxes [list $name $box]
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
  puts "macros legal: [llength $boxes]"
}

# every supply pin of every instance on VDD or VSS, and each grid in one piece
proc require_connected_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected: [lrange $open 0 9]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# hold repair at every corner read, with the delay cells freed for it. The functional clocks carry
# hold_margin more uncertainty during the repair, as room for the partition's copies timed flat at the top.
# The scan clocks get no margin, since paths between two clock pins already carry 20 ps more in the constraints.
proc with_hold_margin {command} {
  global hold_cells hold_margin functional_clocks functional_hold_uncertainty
  unset_dont_use $hold_cells
  set_clock_uncertainty -hold [expr {$functional_hold_uncertainty + $hold_margin}] [get_clocks $functional_clocks]
  uplevel 1 $command
  set_clock_uncertainty -hold $functional_hold_uncertainty [get_clocks $functional_clocks]
  set_dont_use $hold_cells
}
