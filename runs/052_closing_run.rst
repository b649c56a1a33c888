Closing run of the ECO's clock sinks and SRAM pads
==================================================

Both levels were built from a clean clone of a05952a in an empty build
folder, with the locked limits beside the clone. ``make layout-usb4_tl``
(THREADS=8) built the lane and the top to their final databases, and
``make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 12"`` in the same clone
rebuilt nothing of them, gave each level a whole sign-off run, and ran every
own check and the hand-off views. Both levels give SIGNOFF PASS, and every
own check passes.

Cause and fix
-------------

Run 051's top failed sign-off's clocks check on one register's clock pin,
u_adapter_in_2.g_entry[3].entry_data[42], with 60.062 ps of slew at TT
against 60. The register sat 39.5 um from its leaf buffer
(clkbuf_leaf_2__017590_, 8 loads, 26 fF), and the routed wire to it added
17 ps of delay at SS. The tree builder had held the leaf's sink slew of 55 ps on
estimated wires only. Run 051's top also failed the own clock tree check at
FF on the SRAM clock lead, 44.8 ps at u_credit_ram_3 against 45, because the
lead read up to 10 ps shorter on the extracted routed wires than the 53 ps
that the tree aims at on the estimate.

a05952a gives the ECO stage (flow/eco.tcl) two steps ahead of its setup
swaps, both on extracted wires. Every clock pin of the top's registers and
clock gates above 58 ps at SS moves to the nearest leaf buffer of the same
branch, and the changed nets are routed again. Each SRAM short of 48 ps at
FF has its own pads, then the shared pad, moved to a faster threshold of the
same footprint, as long as setup into every SRAM and hold out of it keep
10 ps. The stage stops the flow on a pin still above 58 ps or an SRAM below
45 ps. Nothing else changed: the layout up to the detailed route is run
051's, byte for byte, as is the lane.

ECO
---

.. code-block:: text

    worst slack max -3.19
    worst slack min 2.64
    clock sinks: 16926 pins, worst slew 64.0 ps at u_adapter_in_2.g_entry[3].entry_data[42]$_DFF_P_/CLK, 1 above 58 ps
    clock sink u_adapter_in_2.g_entry[3].entry_data[42]$_DFF_P_/CLK (64.0 ps) moved from clkbuf_leaf_2__017590_, 39.5 um away, to clkbuf_leaf_3__017590_, 13.1 um away
    clock sinks: 16926 pins, worst slew 55.2 ps at u_ingress_1.g_path[2].u_head_gate.u_icg/CLK, 0 above 58 ps
    u_credit_ram_3.u_macro: lead 42.9 ps at FF, clock_sram_pad_8_other_0 BUFx4f_ASAP7_75t_R to BUFx4f_ASAP7_75t_L, lead now 46.9 ps
    u_path_table_3.u_macro: lead 45.2 ps at FF; clock_srams_pad_0 to BUFx3_ASAP7_75t_L taken back, an SRAM's slack would fall to 7.5 ps
    SRAM pads: 6 swapped
    swapped 60 cells, kept 2 back for hold
    worst slack max 2.76
    worst slack min 2.64

Six SRAM pads changed threshold (clock_sram_pad_3_0, 5_0, 8_other_0 twice,
10_other_0, 11_other_0). The shared pad clock_srams_pad_0 stayed on the
regular threshold, since it would have cut setup into u_ingress_ram_1 to
7.5 ps. The SRAMs whose pads were already on the super-low threshold stayed
at 45.2 to 46.1 ps in the flow's reading (u_path_table_1 to 3,
u_credit_ram_2). The detailed route of the two changed clock nets ended with
no violation. The stage took under a minute, of which the route took 28 s.

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS tl_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  clocks       13 of 13 items passed, 6315 s
    SIGNOFF PASS usb4_tl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The excerpts are in runs/052_closing_run_tl_lane_report.txt and
runs/052_closing_run_usb4_tl_report.txt.

A second sign-off of both levels on the same build, without --record and
beside the committed runs/signoff.csv of 08de261 (``signoff run`` of each
level with an --out of its own, 08:33 to 10:25), compared the figures with
that file:

.. code-block:: text

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS tl_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS usb4_tl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - tl_lane, run 052
     - usb4_tl, run 051
     - usb4_tl, run 052
   * - setup slack, every mode and corner
     - +50.1 ps
     - +7.3 ps
     - +7.3 ps
   * - hold slack, every mode and corner
     - +2.8 ps
     - +4.7 ps
     - +4.7 ps
   * - worst clock slew at a register's clock pin, TT (limit 60 ps)
     - within the limit
     - 60.062 ps, failed
     - 42.568 ps (u_adapter_in_0.g_entry[3].entry_data[44])
   * - least SRAM clock lead at FF (own check, at least 45 ps)
     -
     - 44.8 ps, failed
     - 46.9 ps (u_path_table_3)
   * - cells after synthesis, buffers and ties aside (bar 54,000)
     - 17,347 (17,355 in all)
     - 53,449 (53,633 in all)
     - 53,449 (53,633 in all)
   * - cell area (cells inside tl_lane not counted)
     - 4,046.2 um2
     - 12,699 um2
     - 12,699 um2
   * - wire length
     - 155,530 um
     - 991,506 um
     - 991,411 um
   * - power on the workload
     - 3.29 mW
     - 127.6 mW
     - 127.6 mW
   * - static IR drop, sign-off's two supply items
     - 0.40% / 0.43%
     - 1.06% / 1.08%
     - 1.06% / 1.08%
   * - bench
     - 17 of 17 items
     - 32 of 32, words_per_cycle 1
     - 32 of 32, words_per_cycle 1, data share 0.6343
   * - mutants, all / control logic
     -
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - gate-level check
     -
     - 24 of 24 items
     - 24 of 24 items

The six survivors of run 051 survive again (tl_egress.sv:286,
tl_lane_align.sv:293, tl_adapter_out.sv:86, tl_lane.sv:183,
tl_ingress.sv:407, tl_ingress.sv:689); each has a test of the project that
fails on it (Verification of usb4_tl, section Mutants).

Own checks
----------

Every own check passed, and each failed on its bad inputs as it must. The
lines are in runs/052_closing_run_checks.txt.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 052
   * - flat timing, both modes at SS, TT and FF
     - setup +7.2 ps (func, SS), +13.3 ps (shift, SS); hold +3.5 ps (func
       and shift, FF), +14.6 ps (TT), +20.8 ps (SS)
   * - clock tree, usb4_tl
     - SRAM clock lead 46.9 ps at FF (59.5 at TT, 77.3 at SS), both modes;
       clk_core across the levels 50.0 ps (SS), 41.8 (TT), 48.1 (FF);
       scan_clk across the levels 83.5 ps (SS), 59.2 (TT), 53.8 (FF),
       against 100; within the top at most 53.5 ps; insertion at most
       526.8 ps for clk_core and 212.4 ps for the lane clocks (SS)
   * - hold buffers
     - tl_lane 1.06% (8%), usb4_tl 4.56% (9%)
   * - SLVT share
     - tl_lane 2.84%, usb4_tl 16.03% (32%)
   * - Gray spread
     - tl_lane 51.6 ps (SS); usb4_tl 86.4 ps (SS), 47.9 (FF), against 300
   * - scan chains and shift
     - 60 chains at the top, the longest 1,361 flops (1,500). Shift clean
       as built and with every synchronizer first stage unknown
   * - reset, floorplan, hand-off SDC load test
     - pass

The ECO stage's three new stops were each seen to fail on a bad input, run
on the routed top ahead of the ECO (byte for byte run 052's) in a scratch
folder. With the SRAM target in a copy of flow/eco.tcl raised from 45 to
47 ps the stage ended with ``SRAM clock lead short of 47 ps at FF:
u_credit_ram_2.u_macro u_path_table_1.u_macro u_path_table_2.u_macro
u_path_table_3.u_macro``. With the clock bound lowered from 58 to 50 ps it
found 32 pins above the bound and ended with
``u_ingress_1.g_path[0].u_head_gate.u_icg/CLK: no buffer of its branch lies
nearer than its own``. On a copy of the database whose leaf buffer
clkbuf_leaf_3__017590_ was made a BUFx3_ASAP7_75t_SL (its nets routed
again), the unchanged stage moved the far pin to that leaf as before, and
then ended with ``clock pins above 58 ps after the ECO``, 17 pins of that
leaf reading 59.0 to 59.4 ps.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Wall time
   * - layout of both levels, with the ECO
     - 06:00
     - 16 min
   * - tl_lane sign-off (6 jobs)
     - 06:16
     - 9 min
   * - usb4_tl sign-off (12 jobs)
     - 06:25
     - 106 min (6,316 s to the last check)
   * - own checks, their bad inputs and the hand-off views
     - 08:11
     - 9 min

The CI test ran beside the layout and the sign-off runs from 06:07 (at
a05952a), niced, and passed in 2,366 s. It passed again at 08de261 beside
the second sign-off (2,896 s).

Not run
-------

No release run. The layout pictures in doc/images were drawn from this
run's databases by make pictures in the same clone.
