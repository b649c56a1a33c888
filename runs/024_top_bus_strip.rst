usb4_tl bus strip, its east rows and the header checks
======================================================

Run 021 left the top's global route overflowing around the inner corner of the L. The top was placed,
given its clock structure and routed globally again, first from the views of the lane's tree stage
(run 023's lane before routing) and with the floorplan varied one step at a time, each in its own
scratch folder from the same synthesized netlist, then once more with the committed files.

.. list-table::
   :header-rows: 1

   * - Variant
     - Overflow of the first routes (tracks)
     - Tightest area, share of the die over 100%
     - clk_core WNS after the tree, SS
     - clk_core WNS after routing repair, SS
   * - bus strip 24.03 um (run 022's floorplan)
     - 21,318
     - 134% at (253, 140), 2.6%
     - -79.1 ps
     - -216.0 ps
   * - bus strip 34.83 um
     - 7,501
     - 136% at (247, 171), 1.5%
     - -66.0 ps
     - -138.1 ps
   * - and no rows in the strip east of x = 312.768 but a band of 2.16 um
     - 452
     - 112% at (244, 173), 0.3%
     - -59.4 ps
     - -75.0 ps
   * - the same band, rows cut from x = 269.406
     - 509
     - 109% at (177, 203), 0.3%
     - -85.4 ps
     - -95.4 ps
   * - 312.768, and the XOR networks rebuilt as trees in synthesis
     - 616
     - 110% at (245, 172), 0.5%
     - -3.2 ps
     - -12.0 ps
   * - the same, SRAM band moved 57 um east
     - not read
     - 111% at (246, 172), 0.7%
     - -10.2 ps
     - -45.9 ps

With the strip at 24 um the overflow lay in the strip over lanes 4 and 5 (x = 240 to 320 um). The
placer had put 9,801 cells in the strip east of the corner, among them parts of all four adapter
inputs, egress 2 and 3 and lane alignment 3, so that their nets crossed the corner beside the east
lanes' buses. A taller strip moved the overflow to the corner itself. Cutting the strip's rows back
east of lane 4, but for a band along the partitions for the clock taps, repeaters and port buffers,
kept the logic in the west leg and took the overflow from 7,501 to 452 tracks.

Timing after the tree and after routing repair was then set by the paths from lane alignment through
the header check into the credit RAMs' read address, which start 170 ps behind the SRAM clock (its
lead for SRAM hold, derates included). Synthesis had built each HEC as a chain of up to 20 XOR gates;
rebuilt as trees, the same paths met after the tree within 3.2 ps. Moving the SRAM band east brought
the east ports' credit RAMs nearer the corner but lost more on ports 0 and 1.

The committed floorplan has the 34.83 um strip, the rows cut back from x = 312.768, and synthesis
rebuilds the top's XOR networks. The die grows from 498.852 x 274.59 um to 498.852 x 285.39 um.
