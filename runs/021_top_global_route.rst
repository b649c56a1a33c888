usb4_tl global route
====================

The top was routed globally with ``flow/global_route.tcl`` from the database of the clock tree stage
(run 020, last run), with layers M2 to M7, capacity cut by a quarter on every layer, and repair on the
routes. Two runs were made: one on the first placement, and one after the placement was made again
without rows in the channels between partitions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rows in the channels
     - Channels empty
   * - Overflow of the first routes
     - 80,174 tracks on 38,522 gcell edges
     - 65,861 tracks on 35,489 gcell edges
   * - Overflow at the end
     - 8,922 (report), stopped on GRT-0232
     - 16,738 tracks over the derated capacity on 11,667 edges, all within the physical tracks
   * - Tightest area
     - (242.8, 141.4) to (245.1, 143.6), 143%
     - (253.1, 140.2) to (255.4, 142.5), 130%
   * - WNS / TNS on the routes before repair, SS
     - -231.2 ps / -92,474 ps
     - -454.4 ps / -251,666 ps
   * - Worst hold on the routes before repair
     - -142.3 ps
     - -43.7 ps
   * - WNS / TNS / worst hold after repair
     - not reached
     - -299.2 ps / -88,545 ps / -13.2 ps
   * - Total wire
     - 1,165,416 um
     - 1,108,069 um

In both runs the overflow lies in the bus strip and the channel mouths around the inner corner of the L
(x = 200 to 325 um, y = 125 to 175 um), and nowhere else. In the first run the placer had packed the
channels between lanes 3, 4 and 5 with repair buffers (895 ``rebuffer`` cells in a box of 26 by 45 um
at the corner), in 10 um gaps that only M7 crosses. With the channels' rows removed the route completed, and
``global_route.odb`` was written, but the corner still needs about 30% more horizontal tracks on M2, M4
and M6 than the derated capacity gives. The nets there are the east lanes' buses, the adapter 2 and 3
ports on the bus strip's north edge next to the corner, and the gated clock branches of ports 2 and 3.

The routes' detours show in timing: the worst path is ``ad_out_data_0[63]`` at -299 ps, and 29 nets near
the corner exceed the 320 ps slew limit after repair (``load_slew`` and ``hold`` cells among them).
The stage therefore does not meet its aim of no overflow. Likely cures are a bus strip taller than
24 um at the corner, the adapter 2 and 3 pins moved away from the corner along the notch's south edge,
or a lower placement density there. None of these was tried. Detailed routing was not run.
