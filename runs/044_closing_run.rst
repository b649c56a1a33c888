Closing run of the port faults H1 to H10
========================================

Both levels were built from a clean clone of 8035047 in an empty build
folder, with the locked limits beside the clone, and given a whole sign-off
run each, then every own check and the hand-off views, with one command::

    make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 12"

The commit carries the mends of the port faults H1 to H10 (Design review,
sections Findings H5 and H7 and Finding H4, and the run record of the port
faults) and the top's clock feed pads at the threshold of run 042. The CI
test ran beside the top's sign-off run from 09:36 to 10:05, niced, so the
top's run was not alone on the machine for that half hour.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Wall time
   * - tl_lane synthesis, layout, GDS and views
     - 09:13
     - 1 min 30 s
   * - usb4_tl synthesis, layout and GDS
     - 09:14
     - 13 min
   * - tl_lane sign-off, beside the top's layout (6 jobs)
     - 09:14
     - 8 min
   * - usb4_tl sign-off (12 jobs)
     - 09:27
     - 71 min (4,253 s); drc reported after 3,666 s, the clocks, exceptions,
       constrained and sdc audits after 4,252 s
   * - own checks, their bad inputs and the hand-off views
     - 10:39
     - 8 min

The command ended at 10:47 with exit code 0.

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS tl_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS usb4_tl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lock passed at both levels (2 of 2 items). Record is not applicable in a
run with --record, which wrote the figures to runs/signoff.csv. The
excerpts of both sign-off logs and of the own checks' logs are
runs/044_closing_run_usb4_tl_report.txt,
runs/044_closing_run_tl_lane_report.txt and runs/044_closing_run_checks.txt.

.. list-table::
   :header-rows: 1

   * - Figure
     - tl_lane
     - usb4_tl
   * - setup slack, every mode and corner
     - +47.2 ps
     - +4.2 ps (4.164)
   * - hold slack, every mode and corner
     - +1.6 ps
     - +5.2 ps (5.237)
   * - cells after synthesis
     - 17,330
     - 53,932 (sign-off's bar 54,000)
   * - die area
     - 6,936 um2
     - 142,370 um2
   * - cell area
     - 4,057.5 um2
     - 12,560 um2 (cells inside tl_lane not counted)
   * - wire length
     - 158,620 um
     - 936,070 um
   * - power
     - 3.34 mW
     - 128.3 mW
   * - timed endpoints, exceptions
     - 
     - 71,634 endpoints; 17 exceptions over 404 endpoints
   * - bench
     - 17 of 17 items
     - 32 of 32 items, words_per_cycle 1, data share 0.6343, 8,153 cycles
   * - gate-level check
     - 
     - 24 of 24 items
   * - slack check
     - 36 of 36 items
     - 42 of 42 items

The flow's own timing after its final stage read +3.96 ps setup and
+3.32 ps hold at the top (the routed repair's third round +3.95 ps), and
+43.9 and +2.1 ps in tl_lane. Sign-off's bench read a data share of
0.6343, against 0.6145 in run 040.

Mutants
-------

The mutants check of the top passed (2 of 2 items) with six survivors, each
named in the excerpt: tl_egress.sv:337, tl_lane_align.sv:293,
tl_adapter_out.sv:86, tl_lane.sv:183, tl_ingress.sv:407 and
tl_ingress.sv:689. The survivor at tl_adapter_out.sv:86 (the output
adapter's dropping condition with in_abort held at 1) is killed since
b2e1987 by the adapter stream task output_down_mid_packet, which fails on
that mutant and passes on the RTL with seeds 1 and 2 (Verification of
usb4_tl, section Adapter stream tasks). The others stand in the
survivors table of Verification of usb4_tl.

Own checks
----------

Every own check passed, and each failed on its bad inputs as it must. The
lines are in the run's checks excerpt.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, both modes at SS, TT and FF
     - passes. Setup +3.2 ps (func, SS), +8.3 ps (shift, SS), +129.2 ps
       (func, TT), +149.1 ps (func, FF); hold +1.6 ps (func and shift, FF),
       +11.6 ps (TT), +18.2 ps (SS); no negative total. Receive input hold
       from the phy at least 171.7 ps (FF) over 528 inputs
   * - clock tree, tl_lane
     - passes at every corner in both modes: skew at most 13.9 ps, lane
       clock insertion at most 189.2 ps (SS)
   * - clock tree, usb4_tl
     - passes at every corner in both modes. clk_core across the levels
       36.9 ps (SS), 33.9 (TT), 43.9 (FF); scan_clk across the levels
       48.8 ps (SS), 37.4 (TT), 43.9 (FF), against 100. Within the top
       33.2, 33.9 and 35.2 ps, within a lane copy at most 13.3 ps
       (clk_core) and 24.8 ps (scan_clk), against 80. clk_core insertion
       503.2 ps (SS), 386.1 (TT), 325.4 (FF), against 600; lane clocks at
       most 214.9 ps (SS), against 350. SRAM clock lead 54.1 ps at FF
       (at least 45), 69.1 at TT, 92.0 at SS
   * - hold buffers
     - tl_lane 1.09% (8%), usb4_tl 5.33% (9%)
   * - SLVT share
     - tl_lane 2.96%, usb4_tl 17.68% (32%)
   * - Gray spread
     - tl_lane 50.5 ps (SS); usb4_tl 89.3 ps (SS), 63.0 (TT), 49.9 (FF),
       against 300
   * - scan chains and shift
     - 60 chains at the top, the longest 1,364 flops (1,500); 6 chains in
       tl_lane, the longest 1,176. Shift of 24,453 bits clean as built and
       with every synchronizer first stage unknown (210)
   * - reset
     - no control output unknown after reset, RTL and netlist, both levels
   * - floorplan
     - tl_lane 20 of 20, usb4_tl 31 of 31
   * - bad inputs of every own check
     - each failed as it must
   * - hand-off SDC load test
     - 12 sessions, both levels in both modes at SS, TT and FF

The top's clock skew across the levels, which missed at SS in run 040
(105.2 ps clk_core, 121.8 ps scan_clk), passes here with the feed pads of
run 042: 36.9 and 48.8 ps.

Not run
-------

No release run (--release) of either level. The layout pictures in
doc/images were drawn from run 044's databases by make pictures in the same
clone after the run. The static IR drop check passed at both levels
(2 of 2 items each); its drop figures were not copied from the run's
folder before it was removed, and are given by run 045 (see the run table).
