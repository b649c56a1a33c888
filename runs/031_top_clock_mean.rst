usb4_tl: top clock tree balanced on extraction-like estimates
============================================================

Run 029 passed sign-off's own session of the top, but the flat check across
the levels missed two port budgets (func SS setup -0.7 ps at
ad_in_data_1[2], shift FF hold -2.7 ps at ad_out_src_ready_2). Port budgets
count from the register nearest the mean clock arrival, and in the flat
session that mean takes in the partitions' registers. A flat session of run
029 at SS (func) read the mean clk_core arrival of the top's 15,909 register
clock pins at 464.1 ps and that of the partitions' registers at 494.8 to
513.6 ps (502.4 on average), 38 ps apart.

Cause
-----

The tree step pads each root of the top's register tree to the partitions'
registers, with the partitions' latency taken from their slow view. Read
again on run 029's databases, the placed tree's estimates put the top's
mean 157.9 ps after the partitions' clk_core pins, and 168.2 ps at global
route, against 139 ps in sign-off's parasitics. The layout tool's estimates
follow the platform's wire values alone unless the extraction rules are
named; with the rules the same placed tree read 140.7 ps. Each root was
also padded to the middle of its registers' spread, which left their mean
about 7 ps lower.

Fix
---

The tree step (a5d8fd6) names the extraction rules before it sizes the
pads, through a hook of the layout tool's own (e390685), and pads each
root's registers to their mean. The trial took run 029's placed top, built
the tree, routed it, extracted it with sign-off's parasitics check
(``signoff run ... --only parasitics``) and ran check-flat-timing with the
constraints of a5d8fd6.

.. list-table::
   :header-rows: 1

   * - Figure (flat, func, SS)
     - Run 029
     - Trial
   * - mean clk_core arrival, top registers
     - 464.1 ps
     - 466.0 ps
   * - mean clk_core arrival, partition registers (8 copies)
     - 502.4 ps
     - 489.7 ps
   * - flat setup, func SS
     - -0.7 ps
     - +18.4 ps
   * - flat hold, func FF
     - +14.8 ps
     - +2.2 ps
   * - flat hold, shift FF
     - -2.7 ps
     - -4.2 ps (ad_out_data_2[42])

The func misses are gone: setup +18.4 ps at SS, +115.4 ps at TT and
+139.4 ps at FF, and hold +15.9, +13.9 and +2.2 ps. Shift passes at SS
(+64.0 and +15.9 ps) and TT (+274.4 and +8.9 ps). Shift at FF still misses
hold at the adapter outputs by 4.2 ps: in shift the partitions' clock pins
wait for their lane muxes' scan branch, so at FF the partitions' registers
take scan_clk about 57 ps after the top's (the reference register of the
failing path, in u_lane_3, at 310.5 ps against the launching register at
253.5 ps). The gap at the partitions' pins, 24 ps at SS in func, is what
the trunk's routing adds over its estimate. Neither is mended by this run.

The trial's layout is not signed off; its tree step is the one that the
closing run (run 032) builds.
