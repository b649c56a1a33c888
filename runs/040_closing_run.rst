Closing run of findings E1 to E6
================================

Both levels were built from a clean clone of 20890df in an empty build
folder, with the locked limits beside the clone, and given a whole sign-off
run each, then every own check and the hand-off views, with one command::

    make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 12"

The commit carries the RTL of findings E1 and E3, the clock tree of E2, the
bench of E3 and E4, the make of E5 and the order of the runs of E6. Nothing
else ran on the machine during the top's sign-off run, apart from two
picture jobs and the CI test, which started after it had ended.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Wall time
   * - tl_lane synthesis, layout, GDS and views
     - 14:00
     - 2 min
   * - usb4_tl synthesis, layout and GDS
     - 14:03
     - 17 min
   * - tl_lane sign-off, beside the top's layout (6 jobs)
     - 14:03
     - 15 min
   * - usb4_tl sign-off, alone (12 jobs)
     - 14:20
     - 2 h 16 min (8,174 s); drc reported after 3,680 s, the audits of
       shift and func at SS took 88 and about 110 minutes
   * - own checks, their bad inputs and the hand-off views
     - 16:36
     - 21 min

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS tl_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS usb4_tl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lock passed at both levels (2 of 2 items). Record is not applicable in a
run with --record, which wrote the figures to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - tl_lane
     - usb4_tl
   * - setup slack, every mode and corner
     - +66.4 ps
     - +4.5 ps
   * - hold slack, every mode and corner
     - +3.1 ps
     - +3.9 ps
   * - cells after synthesis
     - 17,357
     - 52,972
   * - die area
     - 6,936 um2
     - 142,367 um2
   * - power
     - 3.29 mW
     - 127.6 mW
   * - bench
     - 
     - 32 of 32 items, words_per_cycle 1, data share 0.6145
   * - gate-level check
     - 
     - 24 of 24 items

Every check of the top passed, slack (42 of 42 items), gatesim (24 of 24),
mutants, the four timing audits, levels and drc among them. The top's own
timing in the flow read +5.5 ps setup and +2.9 ps hold after the final stage
at SS and FF, and sign-off +4.5 and +3.9 ps. The credit update of finding E1
is not among the worst paths.

Own checks
----------

Every own check passed but one. The lines are in the run's checks excerpt.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, both modes at SS, TT and FF
     - passes. Worst setup +16.7 ps (func, SS), worst hold +3.3 ps (func
       and shift, FF)
   * - clock tree, tl_lane
     - passes at every corner in both modes
   * - clock tree, usb4_tl
     - fails at SS: clk_core across the levels 105.2 ps and scan_clk across
       the levels 121.8 ps (100). Passes at TT (74.6 and 77.4 ps) and FF
       (62.4 and 62.3 ps). Within each level at most 59.6 ps (80). SRAM
       clock lead 51.2 ps at FF (45), 69.8 at TT and 97.7 at SS. clk_core
       insertion 567.9 ps (600), lane clocks at most 212.7 ps (350)
   * - hold buffers
     - tl_lane 1.06% (8%), usb4_tl 5.31% (9%)
   * - SLVT share
     - tl_lane 2.79%, usb4_tl 16.55% (32%)
   * - Gray spread
     - tl_lane 57.4 ps, usb4_tl 84.9 ps at SS (300)
   * - scan chains and shift
     - 60 chains at the top, the longest 1,352 flops (1,500), shift clean
       as built and with every synchronizer first stage unknown (210)
   * - reset
     - no control output unknown after reset, RTL and netlist, both levels
   * - floorplan
     - tl_lane 20 of 20, usb4_tl 31 of 31
   * - bad inputs of every own check
     - each failed as it must
   * - hand-off SDC load test
     - 12 sessions, both levels in both modes at SS, TT and FF

Cause of the clock tree miss
----------------------------

The top balances its core roots to the partitions' registers at FF, where
shift hold is decided (finding D1), and the top's path from the port to its
registers slows more from FF to SS than the path to the partitions'
registers. In run 040 the partitions' clk_core registers arrive from
462.7 ps at SS and the top's up to 567.9 ps. The top's own skew at SS rose
to 59.6 ps from 32.9 ps in run 036: on the tree's estimate the nine core
roots' means at SS lay between 512.7 and 532.4 ps after their pads. The
E2 change moved the SRAM branch and the register port's pads, and did not
touch the core roots.

A session after the run read the arrivals flat at SS in func, with the own
check's inputs (sign-off's netlists and extraction of both levels, a copy
of scripts/clock_tree.tcl that writes every arrival to a table). The lane
partitions' clk_core registers arrive from 462.7 ps (u_lane_0) to 505.0 ps
(u_lane_4), 19 ps within each copy and 24 ps between the copies' pins. The
top's registers arrive from 508.3 to 567.9 ps, 95% of them by 550.4 ps. The
latest are the egress path registers behind their path clock gates: 484 of
the 844 registers after 550 ps are in u_egress_0.g_path, and the latest is
u_egress_0.g_path[25].avail_value[0]. The tree balances the roots' means,
and these gated branches of one egress are not balanced against the rest.
No trial was made.

Not run
-------

No release run (--release) of either level. The layout pictures in
doc/images were drawn from run 040's databases by make pictures in the same
clone after the run. The CI test ran after the top's run, on a later commit
(see the README).
