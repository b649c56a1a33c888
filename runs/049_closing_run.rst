Closing run of K2's write ports
===============================

Both levels were built from a clean clone of 2b6e76e in an empty build
folder, with the locked limits beside the clone. ``make layout-usb4_tl``
(THREADS=8) built the lane and the top to their final databases, and
``make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 12"`` in the same clone
rebuilt nothing of them, gave each level a whole sign-off run, and ran every
own check and the hand-off views. The commit carries K2's write ports
(fe1624f), the sync that goes ahead of the next packet (6e28400) and the
synthesis settings of the trials of run 048 (the higher effort at the top,
variant 2 at both levels). The layout of the top equals, byte for byte, the trial of
variant 2 in run 048.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Wall time
   * - layout of both levels
     - 06:13
     - 12 min
   * - tl_lane sign-off (6 jobs)
     - 06:25
     - 9 min
   * - usb4_tl sign-off (12 jobs)
     - 06:25
     - 98 min (5,826 s to the last audit)
   * - own checks, their bad inputs and the hand-off views
     - 08:03
     - 16 min

The CI test ran beside the top's sign-off run from 06:25 (at 2b6e76e) and
from 07:25 (at afccd34), niced.

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS tl_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    FAIL  goals        1 of 2 items passed, 0 s
            fail bench_words_per_cycle: 0.9965 (at least 1)
    SIGNOFF FAIL usb4_tl (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults, record

Every other check of the top passed, timing among them. The goal of one
64-bit word a core cycle at every port in both directions was missed in the
bench's workload run:

.. code-block:: text

    port 3: 1712 slots in 2999 cycles, data 0.656, idle 0.301, lost 6, transmit 0.9965, receive 1.0000
    FIGURE data_share 0.6320
    FIGURE words_per_cycle 0.9965

Port 3 sent 6 idle words while a packet of a path with credit was ready
(run 046: 0 lost, words_per_cycle 1.0000, data share 0.6343). On the RTL of
2b6e76e a port output whose egress waits to send a credit sync takes no
request from the allocator (sync_read), no packet starts at the egress while
the sync is wanted, and a port output refused and passed over a candidate
on the path of the charge of its cycle whose bound fell short (finding
K2.8). The CI test at 2b6e76e failed on the last of these
(cfg_reset_cut_command), which f6f1ce1 mends. The layout is of 2b6e76e, so
neither that mend nor any other change after 2b6e76e is judged by this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - tl_lane, run 049
     - usb4_tl, run 046
     - usb4_tl, run 049
   * - setup slack, every mode and corner
     - +50.1 ps (+47.2 in run 046)
     - +16.9 ps
     - +16.3 ps (func, SS)
   * - hold slack, every mode and corner
     - +2.8 ps (+1.6)
     - +9.3 ps
     - +9.0 ps
   * - cells after synthesis, buffers and ties aside (bar 54,000)
     - 17,347 (17,355 in all)
     - 53,845
     - 52,469 (52,658 in all)
   * - registers
     -
     - 16,358
     - 16,326
   * - die area
     - 6,936 um2
     - 142,367 um2
     - 142,370 um2
   * - cell area (cells inside tl_lane not counted)
     - 4,046.2 um2
     - 12,602 um2
     - 12,516 um2
   * - wire length
     - 155,530 um
     - 954,178 um
     - 956,110 um
   * - power on the workload
     - 3.29 mW
     - 127.4 mW
     - 127.7 mW
   * - static IR drop, VDD / VSS
     -
     - 1.06% / 1.08%
     - 1.10% / 1.08%
   * - bench
     - 17 of 17 items
     - 32 of 32, words_per_cycle 1, data share 0.6343
     - 32 of 32, words_per_cycle 0.9965, data share 0.6320
   * - mutants, all / control logic
     -
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - gate-level check
     -
     - 24 of 24 items
     - 24 of 24 items

The mutants check kept the six survivors of run 046, the first now at
tl_egress.sv:287 (bit 1 of the sync's HopID in the count of queued words);
each has a test of the project that fails on it (Verification of usb4_tl,
section Mutants). The flow's own report after its final stage read
+10.76 ps setup and +9.65 ps hold at the top.

Own checks
----------

Every own check passed, and each failed on its bad inputs as it must. The
lines are in runs/049_closing_run_checks.txt.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 049
   * - flat timing, both modes at SS, TT and FF
     - passes. Setup +16.0 ps (func, SS), +24.7 ps (shift, SS); hold
       +3.5 ps (func and shift, FF), +11.0 ps (TT), +20.8 ps (SS)
   * - clock tree, usb4_tl
     - passes at every corner in both modes. clk_core across the levels
       38.7 ps (SS), 44.0 (TT), 53.2 (FF); scan_clk across the levels
       69.5 ps (SS), 59.6 (TT), 58.7 (FF), against 100. Within the top at
       most 33.6 ps. clk_core insertion at most 516.6 ps (SS). SRAM clock
       lead 52.6 ps at FF (at least 45)
   * - hold buffers
     - tl_lane 1.06% (8%), usb4_tl 4.54% (9%)
   * - SLVT share
     - tl_lane 2.84%, usb4_tl 15.85% (32%)
   * - Gray spread
     - tl_lane 51.6 ps (SS); usb4_tl 86.4 ps (SS), 47.9 (FF), against 300
   * - scan chains and shift
     - 60 chains at the top, the longest 1,361 flops (1,500). Shift of
       24,304 bits clean as built and with every synchronizer first stage
       unknown (211)
   * - reset, floorplan, hand-off SDC load test
     - pass

Not run
-------

No release run. No ECO or metal change. The mend of f6f1ce1 and the test
change of afccd34 were not laid out. The layout pictures in doc/images
were drawn from this run's databases by make pictures in the same clone.

After the run
-------------

Sign-off's bench check (``signoff run signoff/usb4_tl.toml --only
design,bench``) ran on two trees after the run. On the RTL of afccd34, with
the hold of K2.8, it passed 32 of 32 items, and the workload run again
moved 0.9965 words a cycle (port 3: lost 6, transmit 0.9965), so the hold
does not recover the slots. On a copy of that RTL in which a credit sync
reads its spent total through a read port of its own, sent as before the
write ports (no sync_read, no request held from the allocator, no packet
held back), it passed 32 of 32 with words_per_cycle 1.0000 (lost 0 on every
port). The egress testbench passed on that copy with three seeds and the
Verilator build. The copy was neither synthesized for size nor laid out, and
it has not landed. Synthesis of an earlier form of the write ports with and
without such a port differed by 398 cells (about 100 an egress), which the
size bar leaves room for (52,469 of 54,000 in run 049).

