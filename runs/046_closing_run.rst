Closing run of the faults K1 and K2
===================================

Both levels were built from a clean clone of 26b7101 in an empty build
folder, with the locked limits beside the clone, with one command::

    make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 12"

The commit carries the mends of K1 (4e31b80, the register port after a cfg
reset that cuts a PATH_COMMAND) and K2 (60d0811, a port output granted in
the cycle in which its egress writes a charge that waited), and their tests.
The layout of both levels passed, and so did the partition's sign-off. The
top's first sign-off run failed its crossings check on the new
synchronizer of K1, which the sign-off configuration did not list, and was
stopped at that point:

.. code-block:: text

    FAIL  crossings    7 of 8 items passed, 188 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_regs.core_busy (clk_core) to u_regs.u_sync_busy.meta (cfg_clk). Mend the design, or list them (drafts in /var/cache/usb4_tl/closing_046/signoff/usb4_tl/crossings/unlisted.toml)

Commit 4bd7c26 lists it among the register handshake's synchronized
crossings. The clone was brought to 4bd7c26, whose layout inputs are those
of 26b7101, and the same command was run again in it. It rebuilt nothing,
and ran both sign-offs, the own checks and the hand-off views whole. The
figures below are that second pass's. The first top run's lines are in
runs/046_closing_run_usb4_tl_first_report.txt.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Wall time
   * - tl_lane synthesis, layout, GDS and views
     - 21:39
     - 1 min
   * - usb4_tl synthesis, layout and GDS
     - 21:41
     - 8 min
   * - usb4_tl first sign-off, stopped after its crossings check
     - 21:49
     - 19 min
   * - second pass: tl_lane sign-off (6 jobs)
     - 22:08
     - 8 min
   * - second pass: usb4_tl sign-off (12 jobs)
     - 22:16
     - 101 min (6,054 s to the last audit)
   * - own checks, their bad inputs and the hand-off views
     - 00:01
     - 7 min

The second pass ended at 00:08 with exit code 0. The CI test ran beside the
top's second sign-off run from 22:35 to 23:08, niced.

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS tl_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS usb4_tl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lock passed at both levels (2 of 2 items). Record is not applicable in a
run with --record, which wrote the figures to runs/signoff.csv. The
excerpts of both sign-off logs and of the own checks' logs are
runs/046_closing_run_usb4_tl_report.txt,
runs/046_closing_run_tl_lane_report.txt and runs/046_closing_run_checks.txt.

.. list-table::
   :header-rows: 1

   * - Figure
     - tl_lane
     - usb4_tl, run 044
     - usb4_tl, run 046
   * - setup slack, every mode and corner
     - +47.2 ps
     - +4.2 ps (func, SS)
     - +16.9 ps (func, SS)
   * - hold slack, every mode and corner
     - +1.6 ps
     - +5.2 ps
     - +9.3 ps (FF)
   * - cells after synthesis
     - 17,330
     - 53,932
     - 54,076
   * - cells after synthesis, buffers and ties aside (bar 54,000)
     -
     - 53,771
     - 53,845
   * - registers
     -
     - 16,355
     - 16,358
   * - die area
     - 6,936 um2
     - 142,370 um2
     - 142,367 um2
   * - cell area (cells inside tl_lane not counted)
     - 4,057.5 um2
     - 12,560 um2
     - 12,602 um2
   * - wire length
     - 158,620 um
     - 936,070 um
     - 954,178 um
   * - power on the workload
     - 3.34 mW
     - 128.3 mW
     - 127.4 mW
   * - static IR drop, VDD / VSS
     - 0.43% / 0.43%
     - 1.34% / 1.09% (run 045)
     - 1.06% / 1.08%
   * - timed endpoints, exceptions
     -
     - 71,634; 17 over 404 endpoints
     - 71,642; 17 over 407 endpoints
   * - bench
     - 17 of 17 items
     - 32 of 32, words_per_cycle 1, data share 0.6343
     - 32 of 32, words_per_cycle 1, data share 0.6343
   * - gate-level check
     -
     - 24 of 24 items
     - 24 of 24 items
   * - slack check
     - 36 of 36 items
     - 42 of 42 items
     - 42 of 42 items

The flow's own timing after its final stage read +9.03 ps setup and
+12.07 ps hold at the top (the routed repair's third round +9.04 ps), and
+43.9 and +2.1 ps in tl_lane. At global route the top's worst path ran
from the port ad_in_valid_3 into an entry clock gate of u_adapter_in_3
(-27.5 ps after the repair at global route), against -10.2 ps into an
ingress SRAM address in run 045. The partition's sign-off figures equal run 044's,
because its RTL and flow did not change.

The size bar applies to the cells after synthesis with buffers and ties
aside (sign-off's logic_cells). Earlier records compared the count with
them (synth_cells) against it. K1 adds three registers, and the synthesis
of the changed RTL maps the rest anew: 53,881 cells with K1 alone, 54,080
with K2 alone and 54,076 with both (synthesis by hand from copies of the
tree, before the run).

Mutants
-------

The mutants check of the top passed (2 of 2 items, 26 of 30 over all
modules and 18 of 20 in control logic) with the six survivors of run 044:
tl_egress.sv:340 (the line 337 of run 044), tl_lane_align.sv:293,
tl_adapter_out.sv:86, tl_lane.sv:183, tl_ingress.sv:407 and
tl_ingress.sv:689. Each has a test of the project that fails on it and
that sign-off's twelve bench runs do not include: the sync phase of the
egress credit testbench, search_depth, output_down_mid_packet, the
partition's testbench, refusal_free_wait and refusal_last_word
(Verification of usb4_tl, section Mutants).

Own checks
----------

Every own check passed, and each failed on its bad inputs as it must. The
lines are in the run's checks excerpt.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 046
   * - flat timing, both modes at SS, TT and FF
     - passes. Setup +16.2 ps (func, SS), +62.5 ps (shift, SS), +130.4 ps
       (func, TT), +149.1 ps (func, FF); hold +1.6 ps (func and shift, FF),
       +11.6 ps (TT), +18.2 ps (SS); no negative total. Receive input hold
       from the phy at least 171.7 ps (FF)
   * - clock tree, tl_lane
     - passes at every corner in both modes, as in run 044
   * - clock tree, usb4_tl
     - passes at every corner in both modes. clk_core across the levels
       41.1 ps (SS), 50.4 (TT), 61.6 (FF); scan_clk across the levels
       57.7 ps (SS), 55.5 (TT), 61.5 (FF), against 100. Within the top
       40.6, 38.2 and 39.9 ps, against 80. clk_core insertion 508.8 ps
       (SS), 392.3 (TT), 331.9 (FF), against 600; lane clocks at most
       215.1 ps (SS), against 350. SRAM clock lead 51.3 ps at FF (at least
       45), 57.6 at TT, 69.2 at SS
   * - hold buffers
     - tl_lane 1.09% (8%), usb4_tl 5.26% (9%)
   * - SLVT share
     - tl_lane 2.96%, usb4_tl 16.20% (32%)
   * - Gray spread
     - tl_lane 50.5 ps (SS); usb4_tl 88.5 ps (SS), 62.4 (TT), 49.5 (FF),
       against 300
   * - scan chains and shift
     - 60 chains at the top, the longest 1,364 flops (1,500); 6 chains in
       tl_lane, the longest 1,176. Shift of 24,452 bits clean as built and
       with every synchronizer first stage unknown (211, one more for K1)
   * - reset
     - no control output unknown after reset, RTL and netlist, both levels
   * - floorplan
     - tl_lane 20 of 20, usb4_tl 31 of 31
   * - hand-off SDC load test
     - 12 sessions, both levels in both modes at SS, TT and FF

The top's clock skew across the levels grew from run 044's 36.9 to 41.1 ps
at SS for clk_core and from 48.8 to 57.7 ps for scan_clk, and at FF from
43.9 to 61.6 ps. Each stays under 100 ps. The cause was not traced.

Not run
-------

No release run (--release) of either level. No ECO or metal change was
made: the run is a new layout of both levels from the changed RTL, and the
tree holds no ECO or metal-change script. The layout pictures in
doc/images were drawn from run 046's databases by make pictures in the
same clone after the run.
