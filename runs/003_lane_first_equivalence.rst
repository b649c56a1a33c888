tl_lane first equivalence checks
================================

The placed and scan-stitched netlist of run 002 was compared with the RTL, with ``scan_en`` held at 0
and the ``scan_out`` ports removed from both sides.

The first attempt came from a placement whose timing repair swapped pins and rebuilt logic. The
checker had no answer after 20 minutes and the run ended INCONCLUSIVE, which counts as a failure. The
repair was then restricted to sizing and buffering (``repair_timing -skip_pin_swap``), so that the
netlist keeps the form that synthesis gave it.

.. list-table::
   :header-rows: 1

   * - Repair
     - Verdict
     - Time
   * - pin swaps and rebuilt logic
     - INCONCLUSIVE
     - over 20 min
   * - sizing and buffering only
     - EQUIVALENT
     - 20 s

Glitches and the clock domain crossings are not checked by this job, because it runs with the
control rule off for the lane's three asynchronous clocks.
