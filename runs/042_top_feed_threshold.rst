usb4_tl: clock feed pads on the threshold that suits SS (trial)
================================================================

Run 040 passed sign-off but missed the clock tree check at SS, with clk_core
105.2 ps and scan_clk 121.8 ps across the levels (TT 74.6 and 77.4 ps, FF
62.4 and 62.3 ps). The top is balanced against the partitions at FF, and
most of what lies between the core mux and the top's roots is the feed's
pads, six regular-threshold buffers (five BUFx4 and a BUFx3) that the
partitions do not share.
In the kit's libraries a regular-threshold BUFx4 slows down by 1.81 to 1.85
from FF to SS at light load, a super-low one by 1.54 to 1.60. Read on run
040's clock tree stage with the platform's extraction rules, the top's
registers took clk_core 307.5 ps on average at FF and 529.3 ps at SS (1.72),
the partitions' registers 272.8 to 296.1 ps at FF and 447.0 to 501.1 ps at
SS (1.64 to 1.69). The top therefore lands about 30 ps late at SS once it
meets the partitions at FF, and its late tail (u_egress_0's gated path
registers after routing) sets the skew across the levels.

The clock tree script now tries the feed's pads on each threshold and keeps
the one on which the registers of both levels in shift come closest together
at SS (Clock trees, in the specification). The chosen threshold is padded
again with the trial's miss at FF added to its aim. On run 040's placement
it is the super-low threshold, with eight pads (seven BUFx4 and a BUFx2).

.. code-block:: text

    partitions' registers in shift 462.8 to 530.6 ps at SS with the trunk's allowance
    clock_feed with pads on R: core registers 314.7 ps at FF, 522.2 to 556.3 ps at SS, 93.5 ps across the levels
    clock_feed with pads on L: core registers 313.6 ps at FF, 497.2 to 531.3 ps at SS, 68.5 ps across the levels
    clock_feed with pads on SL: core registers 310.5 ps at FF, 475.9 to 510.0 ps at SS, 67.8 ps across the levels
    clock_feed with pads on SL: core registers 321.7 ps at FF against the aim of 317.4 ps

The branch's commits of this trial (2594724 and the two record commits)
name it run 041, a number that the partition's release run took.

Method
------

The top was rebuilt from run 040's placement (clock tree stage onwards, make
gds-usb4_tl THREADS=6) in the branch's own build folder, with run 040's
partition. Sign-off's extraction was not run, since it took 1,702 s at 12
jobs in run 040 and the machine was shared. The trial is judged on two
estimates, each also taken on run 040's own databases as the baseline:

* the top's register arrivals and the partitions' pins plus the slow and
  fast views' latency ranges, read at the clock tree stage (placement
  estimate with the platform's extraction rules, as the tree is built) and
  at global route (global route estimate with the same rules), SS and FF;
* the project's clock tree check on the global route estimate, written as
  SPEF with the top's netlist, the partitions on run 040's extraction. The
  estimate is the same at every corner, so TT reads the SS file.

The global route estimate reads the top earlier than extraction: on run 040
the check gave 80.6 ps (clk_core) and 96.7 ps (scan_clk) at SS against
105.2 and 121.8 ps after sign-off's extraction, mostly because the top's own
skew grows from 40.6 ps to 59.6 ps once routed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 040
     - Trial
   * - clock tree stage, clk_core across the levels at SS / FF (estimate)
     - 98.7 / 44.7 ps
     - 70.7 / 51.5 ps
   * - clock tree stage, scan_clk across the levels at SS
     - 114.2 ps
     - 86.0 ps
   * - global route, clk_core across the levels at SS / FF (estimate)
     - 96.7 / 47.7 ps
     - 70.8 / 56.1 ps
   * - global route, scan_clk across the levels at SS
     - 112.0 ps
     - 86.9 ps
   * - global route, top's clk_core registers at SS
     - 510.0 to 550.5 ps
     - 482.2 to 523.1 ps
   * - flow setup / hold after the clock tree stage
     - -4.85 / +8.09 ps
     - -1.76 / +1.30 ps
   * - flow setup / hold after global route
     - -23.97 / -11.60 ps
     - -24.71 / +6.37 ps
   * - hold buffers at global route (own check)
     - 5.40%
     - 5.20%
   * - flow setup / hold after the final stage (routed)
     - +5.46 / +2.91 ps
     - +2.21 / +9.84 ps
   * - routing violations / hold buffers on the final layout
     - 0 / 5.31%
     - 0 / 5.54%

The project's clock tree check on the global route estimate, run 040's
databases against the trial (skew across the levels, func for clk_core and
shift for scan_clk):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 040, estimate
     - Trial, estimate
     - Run 040, sign-off extraction
   * - clk_core at SS / TT / FF
     - 80.6 / 51.9 / 41.4 ps
     - 54.9 / 47.1 / 49.9 ps
     - 105.2 / 74.6 / 62.4 ps
   * - scan_clk at SS / TT / FF
     - 96.7 / 54.3 / 41.3 ps
     - 72.0 / 49.8 / 49.9 ps
     - 121.8 / 77.4 / 62.3 ps
   * - top's own clk_core skew at SS
     - 40.6 ps
     - 40.8 ps
     - 59.6 ps
   * - clk_core insertion at SS
     - 549.8 ps
     - 522.6 ps
     - 567.9 ps
   * - SRAM clock lead at FF (func / shift)
     - 56.0 / 56.0 ps
     - 52.3 / 52.3 ps
     - 51.2 ps (shift)

At SS the trial gains 25.7 ps on clk_core and 24.7 ps on scan_clk against
run 040 on the same estimate. If the estimate's offset from extraction stays
as it was on run 040 (24.6 and 25.1 ps), the trial would read about 80 and
97 ps after extraction. That is a projection, and scan_clk would pass by
only a few ps.

The top now lies later at FF: the trial's miss added to the aim overshot it
by 4.3 ps (321.7 against 317.4 ps), where run 040's regular pads fell 2.7 ps
short, so clk_core across the levels at FF grows by 8.5 ps on the estimate.
Flat hold in shift at FF (finding D1, 3.3 ps in run 040) depends on that
balance.

Not run
-------

The trial was routed through the final stage and GDS, but sign-off's
extraction and every sign-off check of the trial were not run, nor the own
checks on routed parasitics, the flat timing check (shift hold at FF) or the
gate-level checks. The top's own skew still grows by about
19 ps from the global route estimate to extraction (u_egress_0's gated path
registers), which this change does not touch. The gated branches' balance
and the spread of the partitions' clk_core pins (24 ps) were not worked on.
