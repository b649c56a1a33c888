tl_lane views at FF
===================

The first run of the partition views with the flow's stricter layout stages stopped at the FF corner
while reading the libraries. The list of FF libraries held two releases of the RVT SIMPLE family
(211120 and 250407) with the same cells, because the flow chose its libraries by a file name pattern.
The later release had been read last, so its delays had stood in for the earlier one's in every FF
view made before.

The flow now names one release of each family, the ones that the kit's stock flow uses: AO 211120,
INVBUF 220122, OA 211120, SEQ 220123 and SIMPLE 211120, at every corner and threshold voltage. The SS
and TT lists are unchanged, and all three views were written again.

.. list-table::
   :header-rows: 1

   * - Corner
     - Before
     - After
   * - SS
     - written
     - written
   * - TT
     - written
     - written
   * - FF
     - stopped (two releases of one family)
     - written
