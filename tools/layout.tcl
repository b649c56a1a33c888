# the run record judges the placed stage by legal placement and its supply grid, the stages behind the
# tree also by clocked registers, the routed ones by complete and clean routing, and the floorplan and the
# sessions that read a placed design by the grid alone. Slack is left to the reports and the sign-off run.
# The stages between floorplan and placement run no timing and end on their own errors.

# The flow lists unconstrained endpoints itself and leaves out those that a set_max_delay bounds. The
# inputs without a delay are the static test_mode and resets that a set_max_delay bounds.
set allowed {STA-9760 STA-9764}

# Behind the tree the fast corner is read beside the slow one. Its XOR and XNOR cells carry a non-unate arc
# from each input beside the two unate ones, which the slow corner's cells lack, so only that third arc is
# passed by (STA-1122). The run record's own checks name no corner and take the first (STA-1556); setup and
# hold at each corner are in the stages' reports. The SRAMs have one view, which both corners read (STA-1140).
set corners {STA-1122 STA-1556 STA-1140}

# The technology LEF's metal density rules are no spacing rule, so the router keeps none of them
# (DRT-9890); density is left to the rule deck. The LEF has no antenna rules either, which the antenna
# check that repair_routed_timing makes after each round reports as an error (ANT-9700).
set routing {DRT-9890 ANT-9700}

switch $::env(STAGE) {
  placed {
    check_run -allow $allowed {placement power_grid}
  }
  cts - global_route {
    check_run -allow [concat $allowed $corners] {placement power_grid clocked}
  }
  detailed_route - eco {
    check_run -allow [concat $allowed $corners $routing] {placement routed route_violations}
  }
  final {
    check_run -allow [concat $allowed $corners $routing] {placement power_grid routed route_violations clocked}
  }
  floorplan - equivalence - test {
    check_run -allow $allowed power_grid
  }
  views {
    # the exceptions that the timing model leaves out end on the partition's own synchronizers, not at its pins
    check_run -allow LPN-0006 power_grid
  }
}
# estimates that foretell the extraction from the platform's rules, where a stage balances clock arrivals
# on them: the wire values alone read the top's register tree about 20 ps late against its trunk
proc estimate_as_extracted {} {
  set_extraction_rules_file $::env(PLATFORM)/rcx_patterns.rules
}

source $::env(LAYOUT_SCRIPT)
