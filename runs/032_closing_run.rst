Closing run of both levels from a clean clone
=============================================

The design with the fixes of findings C1 to C7 was built from a clean clone
in an empty build folder with ``make signoff THREADS=8``, and both levels were
given a whole sign-off run with ``--record``. The layout stages of both
levels ran at 8e638b0. The first attempt passed ``--release --record``
together, which sign-off refuses; the make was stopped after the layouts
and the sign-off runs started again at c2f8e35, whose changes are to the
Makefile only. The top's run was then stopped by the kernel for want of
memory after 1,904 s (14.7 GB in its main process, beside another whole run
of the top and several simulations), and was started a third time at
78af8f1, whose changes since are documents and signoff/pending. No layout
stage ran again in either restart, and the partition's run was not
repeated.

Synthesis gave 17,357 cells for the partition and 52,133 for the top
(sign-off's size bar 54,000).

Partition
---------

SIGNOFF PASS, every check (runs/032_closing_run_tl_lane_report.txt): setup
+66.4 ps (func, SS), hold +3.1 ps (shift, FF), drop 0.71%, coverage 100% of
lines and branches, mutants 90% and 95% in control logic, no DRC or router
violation. The partition's RTL changed for finding C1, so this run replaces
run 023.

Top
---

The top's run (runs/032_closing_run_usb4_tl_report.txt) failed electrical
and, against the rows that the clone's signoff/pending held, reported
gatesim and mutants open:

- electrical: ten scan_out ports (scan_out[1], [4], [10], [11], [54] and
  five more) meet their scan_en gate with no buffer between. The floorplan
  step buffers an output only where a partition drives it straight, and the
  gates of finding C6 are the first logic gates on outputs; repair buffered
  the other fifty.
- gatesim: +test=skew started from ones failed on both netlists. The cause
  was in the bench: an align word of sequence 0 has an all-zero high half,
  as have idle words and the fill blocks of a lane before its first frame,
  and the bench paired lane 4's first align block with such a block of lane
  5, measured port 2's skew 33 ns wrong and set 15 blocks of skew, beyond
  the tolerated 10. With the bench of 8d1fc73 all 22 items of the gatesim
  check pass on this run's netlists (``signoff run ... -D build=... --only
  gatesim``).
- mutants: 13 of 20 control mutants against 14 with the bench of this run.
  The bench of 44aefa0 catches 15 of 20 (a run of bench and mutants on that
  bench).

Every other check that reported passed: slack in both modes at every corner
(setup +9.5 ps at func SS, hold +8.4 ps at FF), ir 1.06% on VDD and 1.08%
on VSS, lvs, rtl, equiv, crossings, placement, grid, macros, power and
corners.

Own checks
----------

All own checks ran on the routed levels (runs/032_closing_run_checks.txt).
Every one passes except flat timing in shift at FF, where hold misses by
16.1 ps at reg_rdata[28] and at the adapter outputs. Func passes at SS, TT
and FF (setup +8.8 ps at SS, hold +3.3 ps at FF) and shift at SS and TT, so
the clock tree of finding C7 closed the func misses of run 029. In shift the
partitions' clock pins wait for their lane muxes' scan branch, so at FF
their registers take scan_clk 57 to 75 ps after the top's own, and the flat
reference lies that much later than in sign-off's session of the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 029
     - Run 032
   * - clk_core skew across the levels, SS
     - 73.1 ps
     - 59.4 ps
   * - clk_core skew within the top, SS
     - 39.9 ps
     - 53.5 ps
   * - clk_core insertion, SS
     - 519.3 ps
     - 504.5 ps
   * - SRAM lead at FF
     - 58.9 ps
     - 49.3 ps
   * - hold buffers, top
     - 7.39%
     - 7.57% (593 at SRAM pins, none at partition pins or Gray pointers)
   * - SLVT share, top
     - 16.28%
     - 15.41%
   * - flat func SS setup
     - -0.7 ps
     - +8.8 ps
   * - flat shift FF hold
     - -2.7 ps
     - -16.1 ps

Hand-off views
--------------

``make handoff`` ran on run 032's databases and sign-off's parasitics in 8
minutes. Each hand-off SDC, loaded in a session of its own with the
hand-off views alone, constrained the same endpoints and held the same
exceptions as the sign-off constraints, at every corner:

.. list-table::
   :header-rows: 1

   * - Level, mode (SS)
     - Setup endpoints
     - Hold endpoints
     - Exceptions
   * - tl_lane func
     - 15,077
     - 15,033
     - 37
   * - tl_lane shift
     - 15,083
     - 15,051
     - 33
   * - usb4_tl func
     - 35,279
     - 35,225
     - 151
   * - usb4_tl shift
     - 35,399
     - 35,369
     - 106

The failure case (one false path taken out of the partition's func SDC)
failed the load test as it must.
