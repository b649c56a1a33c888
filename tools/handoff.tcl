# The hand-off sessions run through this file, not tools/layout.tcl, whose every change would redo each
# layout stage of both levels.
switch $::env(STAGE) {
  handoff_views {
    # as for the partition's views; at the top also the bounds on the partitions' reset pins and the func
    # multicycle to scan_out, so the top's model is tighter there than its constraints
    check_run -allow LPN-0006 power_grid
  }
  handoff_sdc {
    # the netlist keeps the tap cells, which have no timing view. At the top the partitions' timing model
    # holds both modes: case analysis on its scan pins goes no further into it, and in shift the one scan
    # clock reaches its three clock pins, whose arcs the model keeps apart.
    check_run -allow {ORD-2011 STA-3792 STA-3793}
  }
  handoff_abstract {
    check_run
  }
  default {
    error "no hand-off session $::env(STAGE)"
  }
}
source $::env(LAYOUT_SCRIPT)
