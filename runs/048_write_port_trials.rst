Layout trials of the write ports of K2
======================================

K2's write ports (fe1624f) put a three-operand compare, granted less spent
against the need, on the allocator's grant path, which was already the
top's critical path. Before the closing run the top was laid out from
several builds of the changed RTL in work trees of the repository, each
with THREADS=8 and the flow of the tree. The figures below are the flow's
own reports (placed.log, or the final stage's report on extracted wires at
SS and FF), not sign-off's. Sign-off read the closing run of run 046 7.9 ps
better than the flow's final report.

.. list-table::
   :header-rows: 1

   * - Trial
     - Synthesis of the top
     - Result
   * - avail computed as one subtraction and compared after it
     - the flow's earlier settings, 54,179 cells buffers and ties aside
     - placed -82.8 ps (u_alloc.src_grant[4]); over the size bar, and
       stopped
   * - the compare as a carry-save step and a prefix tree (tl_avail_pkg)
     - the earlier settings, 53,346 cells
     - placed -15.4 ps (u_alloc.src_blocked[1]), against +7.9 ps for run
       046's placement
   * - as above
     - the higher effort (its thorough build kept), 52,423 cells
     - placed +19.2 ps
   * - RTL of fe1624f (a sync wanted only with the lanes up)
     - the higher effort (thorough build kept), 52,397 cells
     - routed +1.26 ps setup and +11.99 ps hold
   * - sync fix, first form (6e28400, the RTL of the closing run)
     - the higher effort, which kept its plain build, 53,744 cells
     - routed -15.48 ps on the adapter input u_adapter_in_3.count[3], 27
       endpoints below zero, total -53.5 ps. A repair_timing on the routed
       database, also with set_opt_config -area_per_period 20, found no
       move
   * - as above, placement and tree repair margin 30 ps (setup_margin)
     - the same build
     - routed -7.87 ps on the same endpoint
   * - sync fix with sync_read registered from sync_wanted, not taken up
     - the higher effort (thorough build kept), 52,535 cells
     - routed -49.8 ps on u_alloc.grant_copy[6]
   * - sync fix of 6e28400, variant 1 of the synthesis at both levels
     - thorough build kept, 52,453 cells
     - routed +9.43 ps setup, +7.07 ps hold, no routing violation
   * - sync fix of 6e28400, variant 2 at both levels
     - thorough build kept, 52,469 cells
     - routed +10.76 ps setup, +9.65 ps hold, no routing violation
   * - variant 2 at the top only, the lane's default (a clean clone of 9e52bef
       under make signoff)
     - the build above, placed on the lane views of its default
     - tree stage -18.75 ps, global route -60.88 ps after its repair
       (-0.64 ps in the trial of variant 2 at both levels); stopped in detailed
       routing

The slack of the grant path thus moved by about 50 ps between builds of
one RTL. The top's synthesis was set to the higher effort (27c05c2) and
both levels to variant 2 (1f056dc, 2b6e76e), which the closing run (run 049)
reproduced byte for byte from a clean clone. The spread is listed as a
weakness: a later change of the RTL builds the grant path anew.

The trials of variants 1 and 2 were built with four layouts running side by
side on 15 cores; the clean clone of 2b6e76e, laid out alone, gave the same
final database as the trial of variant 2.
