Repeat of the closing run at ba7dbbf
====================================

Both levels were built again from a clean clone of ba7dbbf in an empty
build folder, with the locked limits beside the clone, with the command of
run 044 but without --record, so that sign-off's record check compared each
level's figures with runs/signoff.csv of run 044::

    make signoff THREADS=8 SIGNOFF_FLAGS="-j 12"

ba7dbbf differs from 8035047, the commit of run 044, in the run record, the
documents, the pictures and one task of the top testbench that sign-off's
bench does not run. The run gives the static IR drop figures that run 044's
excerpts left out. The CI test and the simulator runs of the egress
testbench ran beside the top's sign-off run, so it was not alone.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Wall time
   * - tl_lane synthesis, layout, GDS and views
     - 18:08
     - 1 min
   * - usb4_tl synthesis, layout and GDS
     - 18:09
     - 12 min
   * - tl_lane sign-off, beside the top's layout
     - 18:09
     - 8 min
   * - usb4_tl sign-off (12 jobs)
     - 18:22
     - 92 min (5,516 s); drc after 4,033 s
   * - own checks, their bad inputs and the hand-off views
     - 19:53
     - 8 min

The command ended at 20:01 with exit code 0.

Verdicts
--------

.. code-block:: text

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS tl_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS usb4_tl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure line of both levels is the same as in run 044 (setup +4.164 ps
and hold +5.237 ps at the top, +47.2 and +1.6 ps in tl_lane, 53,932 and
17,330 cells, data share 0.6343). The mutants check drew the same mutants
and left the same six survivors. Every PASS and FIGURE line of run 044's
own checks excerpt appears unchanged in run 045's own check logs, and no own
check failed. The excerpts are runs/045_repeat_run_usb4_tl_report.txt and
runs/045_repeat_run_tl_lane_report.txt.

Static IR drop
--------------

Read from sign-off's ir check (static, ideal supplies at the pin shapes, M6
for the partition and M7 for the top).

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
   * - tl_lane
     - 1%
     - 0.427% (2.99 mV at clkbuf_leaf_12_clk_core)
     - 0.433% (3.03 mV at clkbuf_leaf_12_clk_core)
   * - usb4_tl
     - 2%
     - 1.339% (9.37 mV at clock_sram_pad_10_0)
     - 1.089% (7.62 mV at clkbuf_2_0_0_clock_gates_0_net)

Not run
-------

No release run. No picture was drawn from this run.
