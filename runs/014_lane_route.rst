tl_lane routed
==============

The lane was taken from the clock tree through global route, detailed route, fill and stream-out,
each stage from the database of the one before, on M2 to M6 with clocks on M4 to M6. Repair ran on
the global routes (setup at SS, hold at SS and FF) and again on extracted wires after the detailed
route, where each round is routed and extracted anew. Fill uses the plain filler cells of each
threshold. The GDS is the final DEF with the kit's cell layouts merged in by KLayout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Worst hold (ps)
     - Other figures
   * - Placed, ideal clocks
     - +95.6 (clk_core)
     - -18.8, before hold repair
     - 18,713 cells, 3,959 um2, 60%
   * - Clock tree and repair
     - +4.3 (clk_core)
     - +0.01
     - 4,560 um2, 70%
   * - Global route and repair
     - +22.1 (clk_core)
     - +0.03
     - overflow 0 (286 tracks on 225 edges at the first pass, gone after 3 rounds), tightest gcell 95%
   * - Detailed route and repair on extracted wires
     - +23.7 before repair
     - -2.1 before repair
     - 0 router violations, 165,232 um of wire, 257,182 vias
   * - Final, extracted
     - +17.7 (clk_core), +1,285.1 (rx_clk), +1,167.1 (tx_clk)
     - +2.01
     - 4,537 um2 of cells, 70.0%, 6,301 hold cells (10.4%)

The six ``scan_in`` ports went straight into a scan flop's SI, and ``tx_rst_n`` straight into two
reset pins, which sign-off fails as ports without a buffer. The placed stage now puts a buffer on
every input that meets logic directly, and keeps it by ``dont_touch``, since the first attempt lost
the scan input buffers to the setup repair, which removes buffers without a purpose. The buffers cost
the placed clk_core slack 31 ps (+126.8 before), on the core input paths.

A pass of hold repair under the sign-off shift constraints was tried after the routed repair, to meet
the scan output hold that sign-off counts from the mean arrival over all three trees. With every
output in it, clk_core setup fell to -56.7 ps at the core outputs, and with the scan outputs alone
to -21.4 ps at ``scan_out``, so the pass was dropped. Run 015 describes the change to the tree that
meets that hold instead.

The whole lane, from floorplan to GDS, takes about two minutes on 8 threads.

.. image:: ../doc/images/tl_lane_routed.png
   :width: 240
