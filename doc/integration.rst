Integration of usb4_tl
===============
Hand-off views
--------------

``make handoff`` builds the views of each level (LEVEL is tl_lane or usb4_tl)
from its signed-off database and sign-off's parasitics into
build/handoff/LEVEL/. It also runs at the end of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - LEVEL.gds
     - layout, the top's merged with the partition's
     - copy of the flow's final.gds
   * - tl_lane.lef
     - abstract of the partition, the one that the top's layout reads
     - copy of the partition's view (flow/views.tcl)
   * - usb4_tl.lef
     - abstract of the top: the L outline, the notch blocked on every routing
       and cut layer, the L blocked up to M7, signal pins grouped by edge,
       VDD and VSS on the M7 straps
     - flow/handoff_abstract.tcl
   * - LEVEL_SS.lib, LEVEL_TT.lib, LEVEL_FF.lib
     - timing model of both modes at each corner, one session a corner, from
       the flow SDC without set_driving_cell. usb4_tl_SS.lib and
       usb4_tl_FF.lib are estimates, because the SRAMs have a typical view
       only, and say so in their comment.
     - flow/handoff_views.tcl
   * - LEVEL.v
     - routed netlist with the scan chains
     - copy of the flow's final.v
   * - LEVEL_SS.spef, LEVEL_TT.spef, LEVEL_FF.spef
     - parasitics at each corner
     - copy of sign-off's extraction
   * - LEVEL.func.CORNER.sdc, LEVEL.shift.CORNER.sdc
     - each mode's sign-off constraints as plain SDC, with every port delay
       a number against its clock's edge (the early or late arrival at that
       corner of the register that sign-off takes as the clock's mean
       included) and the exceptions with their comments
     - flow/handoff_sdc.tcl

Each SDC is loaded in a session of its own with the files above alone, and
must constrain as many endpoints for setup and for hold, and hold as many
exceptions, as the sign-off file read with the sign-off helper. A mismatch
fails the step. ``make check-handoff-fails`` shows the test failing on a
partition SDC with one false path taken out. Logs and counts are in
build/handoff/LEVEL/log/.
