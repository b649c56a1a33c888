tl_lane first synthesis
=======================

The lane partition was synthesized at DESKEW_DEPTH 8 with the SS libraries of all three threshold
voltages and the register policy ``keep``. The SDC was ``constraints/tl_lane.func.sdc``, with its
line 50 (a bare word ``CROSSINGS``) taken out, because the flow SDC had not been written yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 16,746
   * - Registers
     - 6,570
   * - Cell area
     - 3,124.4 um2
   * - Worst slack (ideal clocks)
     - -218.9 ps
   * - Threshold voltage mix
     - LVT 2.6%, RVT 83.0%, SLVT 14.4%

The worst paths ran from the deskew FIFO entries to ``u_deskew_fifo.read_buffer`` and through the
16-pin fanout nets of the transmit FIFO. These are crossings that the stand-in SDC timed as
synchronous paths.

The partition outline was derived from this run. Each of the 6,502 scan flops adds 0.073 um2, so the
cells after the scan swap take 3,594 um2, and a core of 49.842 x 124.47 um (923 sites, 461 rows) holds
them at 58%. With margins of 1.08 um the die is 52.002 x 126.63 um. Run 007 replaces this outline.
