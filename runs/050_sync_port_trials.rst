Layout trials and first closing run of the sync's own read port
===============================================================

4bf9b42 gives the credit sync a read port of its own (finding K2.5), which
takes the sync's read off the allocator's grant path (sync_read gated the
requests of a port output, and the sync's total was read through the
allocator's port). Before the closing run the top was laid out from several
builds in work trees of the repository, on the lane of the committed
settings (draw 2), each with THREADS=8 and the flow of the tree. The figures
are the flow's own reports (placed.log, or the final stage's report on
extracted wires at SS and FF), not sign-off's. Sign-off read the closing
runs 046 and 049 7.9 and 5.5 ps better than the flow's final report in
setup.

.. list-table::
   :header-rows: 1

   * - Trial
     - Synthesis of the top (cells in its report)
     - Result
   * - RTL of 4bf9b42, draw 2 of the synthesis
     - 53,351
     - placed -24.8 ps; final -15.90 ps setup on
       u_alloc.previous[0] (from u_alloc.lock_valid[0], through the
       round robin, the candidate's path, the egress's read of its credits
       and the credit check), hold +9.68 ps
   * - RTL of 4bf9b42, draw 1
     - 53,557
     - placed -17.7 ps; final -19.22 ps setup, hold +12.07 ps
   * - RTL of 4bf9b42, draw 3
     - 53,653
     - placed -8.1 ps; final -3.19 ps setup, hold +2.64 ps (scan_clk,
       u_regs.reg_rdata[23] D); no routing violation
   * - an input's busy and queued flags registered in tl_alloc from the
       next cycle's locks, draw 2 (not landed)
     - 53,710
     - placed -52.1 ps, from u_adapter_in_2.remaining through the
       adapter's request to the new busy register; stopped
   * - as above, and the adapter input's src_last registered beside its
       count (not landed)
     - not recorded
     - placed -62.4 ps, global route -97.9 ps after repair; stopped

Registering the head of the grant path moved the critical path to the
adapter inputs and lengthened its tail, and the synthesis built the rest
worse; neither change landed. The top takes draw 3 (0efc956). The spread
between draws of one RTL stays a listed weakness.

Closing run of 0efc956
----------------------

A clean clone of 0efc956 in an empty build folder, ``make layout-usb4_tl``
(THREADS=8, 16 min for both levels; the top's routed database equals the
trial of draw 3 byte for byte), then ``make signoff THREADS=8
SIGNOFF_FLAGS="--record -j 12"`` in the same clone from 23:44 UTC.

.. code-block:: text

    SIGNOFF PASS tl_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    FAIL  slack        41 of 42 items passed, 3190 s
            fail setup/func/SS: -6.5e-05 ns (at least 0), u_ingress_0.src_last$_DFF_P_/QN to u_alloc.grant_copy[7]$_SDFF_PP0_/D; 1 of 34980 endpoints miss, by 6.5e-05 ns in all

The verdict and figure lines of the top are in
runs/050_first_closing_run_usb4_tl_report.txt. tl_lane gave SIGNOFF PASS with the figures of run 049 (setup +50.1 ps,
hold +2.8 ps). At the top, lock, size, structure, design, placement, grid,
crossings, equiv, lvs, rtl, bench (32 of 32, words_per_cycle 1, data share
0.6343), parasitics, electrical, corners, coverage and power passed, and
slack failed on one endpoint by 0.065 ps at func/SS, where the flow's
final report read -3.19 ps. The run was stopped after the power check, at
01:15 UTC, so gatesim, mutants, drc, ir, clocks, sdc, constrained,
exceptions, goals and the own checks did not run on this layout. The path
runs from the low-threshold flop u_ingress_0.src_last through the
allocator's request, round robin, the candidate's path and the egress's
credit read to the low-threshold flop u_alloc.grant_copy[7], with most of
its gates of the super-low threshold already. The ECO stage of 5e89482
(flow/eco.tcl) swaps such cells on the routed database; run 051 is the
closing run with it.
