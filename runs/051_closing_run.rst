Closing run of the sync's own read port
=======================================

Both levels were built from a clean clone of 5e89482 in an empty build
folder, with the locked limits beside the clone. ``make layout-usb4_tl``
(THREADS=8) built the lane and the top to their final databases, and
``make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 12"`` in the same clone
rebuilt nothing of them, gave each level a whole sign-off run, and ran every
own check and the hand-off views. The commit carries the sync's own read
port (4bf9b42, finding K2.5), the top's synthesis draw 3 (0efc956) and the
ECO stage on the top's routed database (5e89482). The top's routed database
before the ECO equals run 050's byte for byte.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Wall time
   * - layout of both levels, with the ECO
     - 01:14
     - 17 min
   * - tl_lane sign-off (6 jobs)
     - 01:31
     - 10.5 min (628 s to the last check)
   * - usb4_tl sign-off (12 jobs)
     - 01:47
     - 117 min (7,037 s to the last check)
   * - own checks, their bad inputs and the hand-off views
     - 03:44
     - own checks to 03:49, then the hand-off views

The CI test ran beside the sign-off runs from 01:34 (at 5e89482), niced.

ECO
---

flow/eco.tcl read the routed top with the flow's extraction at SS and FF:

.. code-block:: text

    worst slack max -3.19
    worst slack min 2.64
    28 paths below 10 ps, 62 cells of the regular or low threshold on them
    swapped 60 cells, kept 2 back for hold
    worst slack max 2.76
    worst slack min 2.64

Among the cells swapped are the launch flop u_ingress_0.src_last and the
capture flops u_alloc.grant_copy[6], [7], u_alloc.previous[0] to [2] and
u_alloc.src_blocked[0] to [3]. The flow's final report on the database after
the ECO read +2.76 ps setup and +2.64 ps hold.

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS tl_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    FAIL  clocks       11 of 13 items passed, 7036 s
            fail slew/func/TT: 60.062 ps (at most 60), u_adapter_in_2.g_entry[3].entry_data[42]$_DFF_P_/CLK; 1 of 16346 pins over
            fail slew/shift/TT: 60.062 ps (at most 60), u_adapter_in_2.g_entry[3].entry_data[42]$_DFF_P_/CLK; 1 of 16346 pins over
    SIGNOFF FAIL usb4_tl (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - tl_lane, run 051
     - usb4_tl, run 049
     - usb4_tl, run 051
   * - setup slack, every mode and corner
     - +50.1 ps
     - +16.3 ps
     - +7.3 ps
   * - hold slack, every mode and corner
     - +2.8 ps
     - +9.0 ps
     - +4.7 ps
   * - clock slew at a clock pin (limit 60 ps)
     - within the limit
     - within the limit
     - 60.062 ps at TT, one pin, failed
   * - cells after synthesis, buffers and ties aside (bar 54,000)
     - 17,347 (17,355 in all)
     - 52,469 (52,658 in all)
     - 53,449 (53,633 in all)
   * - registers
     -
     - 16,326
     - 16,322
   * - cell area (cells inside tl_lane not counted)
     - 4,046.2 um2
     - 12,516 um2
     - 12,699 um2
   * - wire length
     - 155,530 um
     - 956,110 um
     - 991,506 um
   * - power on the workload
     - 3.29 mW
     - 127.7 mW
     - 127.6 mW
   * - static IR drop, sign-off's two supply items
     -
     - 1.10% / 1.08%
     - 1.06% / 1.08%
   * - bench
     - 17 of 17 items
     - 32 of 32, words_per_cycle 0.9965
     - 32 of 32, words_per_cycle 1, data share 0.6343
   * - mutants, all / control logic
     -
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - gate-level check
     -
     - 24 of 24 items
     - 24 of 24 items

The mutants check kept the six survivors of run 049 (tl_egress.sv:286,
tl_lane_align.sv:293, tl_adapter_out.sv:86, tl_lane.sv:183,
tl_ingress.sv:407, tl_ingress.sv:689); each has a test of the project that
fails on it (Verification of usb4_tl, section Mutants).

Own checks
----------

Every own check passed but one, and each failed on its bad inputs as it
must. The lines are in runs/051_closing_run_checks.txt.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 051
   * - flat timing, both modes at SS, TT and FF
     - passes. Setup +7.2 ps (func, SS), +14.3 ps (shift, SS); hold
       +3.5 ps (func and shift, FF), +14.6 ps (TT), +20.8 ps (SS)
   * - clock tree, usb4_tl
     - fails at FF in both modes on the SRAM clock lead: 44.8 ps against
       at least 45 (53.1 ps at TT, 66.3 at SS). Otherwise passes: clk_core
       across the levels 50.0 ps (SS), 41.8 (TT), 48.1 (FF); scan_clk
       across the levels 83.5 ps (SS), 59.2 (TT), 53.8 (FF), against 100;
       within the top at most 53.5 ps; clk_core insertion at most 526.8 ps
       (SS)
   * - hold buffers
     - tl_lane 1.06% (8%), usb4_tl 4.56% (9%)
   * - SLVT share
     - tl_lane 2.84%, usb4_tl 16.03% (32%)
   * - Gray spread
     - tl_lane 51.6 ps (SS); usb4_tl 86.4 ps (SS), 47.9 (FF), against 300
   * - scan chains and shift
     - 60 chains at the top, the longest 1,361 flops (1,500). Shift of
       24,308 bits clean as built and with every synchronizer first stage
       unknown (211)
   * - reset, floorplan, hand-off SDC load test
     - pass

The clock pin that fails the slew limit, u_adapter_in_2.g_entry[3].entry_data[42],
is on a leaf of a word register's gated clock; the ECO swapped no clock
cell and no cell on that net. Run 050 stopped before its clocks check, so
whether the layout before the ECO had the same slew was not seen. No
change after 5e89482 touches the layout.

Not run
-------

No release run. No metal change beyond the ECO's swaps of masters. The
layout pictures in doc/images were drawn from this run's databases by make
pictures in the same clone.
