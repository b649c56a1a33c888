DESKEW_DEPTH sweep
==================

DESKEW_DEPTH sets the deskew FIFO of each lane partition and was to be chosen, between 4 and 12 and
even, to bring tl_lane nearest 22,000 cells. Each depth was synthesized by the flow's own synthesis
step (SS libraries of all three threshold voltages, register policy ``keep``,
``constraints/tl_lane.flow.sdc``) on the lane RTL that registers the deskew flush and read select.

.. list-table::
   :header-rows: 1

   * - DESKEW_DEPTH
     - Cells
     - Registers
     - Area (um2)
     - Worst slack (ps)
   * - 4
     - 15,608
     - 6,041
     - 2,887.6
     - +101.2
   * - 6
     - 16,094
     - 6,310
     - 2,986.5
     - +101.1
   * - 8
     - 16,498
     - 6,570
     - 3,083.8
     - +50.7
   * - 10
     - 17,056
     - 6,839
     - 3,194.2
     - +101.2
   * - 12
     - 17,262
     - 7,099
     - 3,276.0
     - +30.5

Each step of two entries adds about 270 registers and 100 um2. No depth in the range reaches 22,000
cells, so 12 is the nearest, and it is the value in ``rtl/tl_pkg.sv``. The tolerated lane skew is then
(12 - 2) blocks, or 66 ns.
