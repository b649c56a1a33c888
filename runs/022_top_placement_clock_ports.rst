usb4_tl placed with the clock ports at the inner corner
=======================================================

The top was synthesized and placed from the committed files of 24e53d1 in a
clean build folder (4 threads), the lane routed, and its views written, in
the same folder. Against run 019 the floorplan puts clk_core and scan_clk on
the north edge just west of the notch and has no rows in the channels
between partitions, and the lane's views come from its layout after the
shift-hold change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019 (99ce61b)
     - Run 022 (24e53d1)
   * - clk_core WNS at SS
     - -43.75 ps
     - +19.04 ps, u_alloc.src_grant[7]
   * - clk_core TNS
     - -2,451.9 ps
     - 0
   * - rx_clk_n, tx_clk_n, cfg_clk WNS
     - +1,039, +1,554, +2,096 ps
     - +1,048, +1,571, +2,112 ps
   * - Worst hold before repair
     - +23.1 ps
     - +25.1 ps
   * - Cells (taps left out)
     - 79,946
     - 60,447
   * - Standard cell area, utilization of the free core
     - 12,162 um2, 68.5%
     - 10,424 um2, 66.9%
   * - SLVT share
     - 13.6%
     - 13.0%
   * - Floorplan check
     - PASS, 31 of 31
     - PASS, 31 of 31

Placement repair added about 19,500 fewer buffers than in run 019, and the
allocator's grant loop now meets with 19 ps. The cause of the difference was
not isolated between the floorplan change and the new lane views; both came
in together.
