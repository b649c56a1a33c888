usb4_tl first synthesis
=======================

The top was synthesized with tl_lane as a black box and an SDC that held the clocks only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 67,094
   * - Registers
     - 19,412
   * - Area with the 12 SRAMs
     - 16,576.7 um2
   * - Worst slack (ideal clocks)
     - -286.6 ps
   * - Threshold voltage mix
     - LVT 9.1%, RVT 84.4%, SLVT 6.5%

This is 3.7 times the top's estimate of 18,000 cells, and over the 54,000 logic cells that the size
check allows at the top (1.5 times the locked ceiling of 36,000). The registers by unit were egress
4,892, ingress 4,995, adapter_in 2,496, lane_align 1,596, adapter_out 1,448, route 1,448, credit 608,
regs 581, xbar 568, repeater 316, destripe 268 and alloc 192 (all copies). The RTL is being reduced,
and the flow keeps running on each version to prove its scripts.
