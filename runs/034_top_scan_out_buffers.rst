usb4_tl: port buffers on the gated scan outputs
===============================================

Run 032 failed electrical on ten scan_out ports (scan_out[1], [4], [10],
[11], [54] and five more) that meet their scan_en gate with no buffer or
pad between. The floorplan step gave a port buffer only to an output that
a partition drives straight. The scan_en gates of finding C6 are the first
logic gates that drive outputs, and repair had buffered fifty of the sixty
on its own.

The floorplan step now gives a port buffer to every output driven straight
by a cell that is no buffer, hold buffer or inverter. The top was laid out
again from run 032's synthesis, with the partition of run 032, in a build
of its own from the floorplan to GDS, and given sign-off's parasitics and
electrical checks alone (``signoff run ... --only parasitics,electrical``).

.. list-table::
   :header-rows: 1

   * - Check
     - Run 032
     - Run 034
   * - electrical
     - FAIL, 12 of 13 items, port_buffers on 10 scan_out ports
     - PASS, 13 of 13 items

No other check was run on this layout. It is the layout that the
committed flow builds from the commit of this record, and it needs a whole
sign-off run.
