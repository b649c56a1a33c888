# the run record judges the placed stage by legal placement and its supply grid, and the floorplan and
# the stages that read a placed design by the grid alone; slack waits for the clock tree. The stages in
# between run no timing and end on their own errors.

# The flow lists unconstrained endpoints itself and leaves out those that a set_max_delay bounds. The
# inputs without a delay are the static test_mode and resets that a set_max_delay bounds.
set allowed {STA-9760 STA-9764}

switch $::env(STAGE) {
  placed {
    check_run -allow $allowed {placement power_grid}
  }
  floorplan - equivalence - test {
    check_run -allow $allowed power_grid
  }
  views {
    # the exceptions that the timing model leaves out end on the partition's own synchronizers, not at its pins
    check_run -allow LPN-0006 power_grid
  }
}
source $::env(LAYOUT_SCRIPT)
