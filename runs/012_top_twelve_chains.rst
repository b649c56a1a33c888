usb4_tl placed with twelve scan chains
======================================

The top's own scan flops now fill twelve chains (scan ports 48 to 59) in place of four, so that each
chain stays under the 1,500-flop limit. The top was run again from synthesis through placement, with
``flow/usb4_tl/settings.tcl`` at 12 chains and the RTL of the working copy, which the top's owners were
changing during the run. The stages ran twice, on the RTL of about 07:04 and again on that of about
07:08, because the second call of make found changed RTL. The second run is the one in the table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Four chains (run 010, fourth run)
     - Twelve chains
   * - Synthesis cells / registers
     - 50,791 / not recorded
     - 51,070 / 15,819
   * - clk_core WNS
     - +8.8 ps
     - -87.4 ps at ``u_alloc.src_grant[5]`` (TNS -23,108 ps)
   * - cfg_clk, rx_clk_0, tx_clk_0 WNS
     - +2,213, +1,734, +1,644 ps
     - +2,206, +1,758, +1,648 ps
   * - Worst hold, before hold repair
     - -2.2 ps
     - +1.3 ps
   * - Cells (taps left out), SLVT share
     - 76,326, 11.3%
     - 75,922, 13.4%
   * - Cell area, utilization
     - 11,899 um2, 68.3%
     - 11,845 um2, 68.2%
   * - Floorplan check
     - 19 of 23 (the four chains)
     - 31 of 31

Every chain holds 1,317 to 1,319 flops, runs from clk_core to clk_core and has two lockup latches,
24 in all. All 15,811 scan flops are on the chains, and none of the 8 synchronizer flops is.

The clk_core miss belongs to the RTL of the run, not to the chains. The run on the RTL of about 07:04
missed by 52.6 ps, at ``u_alloc.src_grant[4]``, the grant loop of the allocator that run 010 reported
before its last RTL fix. The top's timing is therefore not judged here. The top's partition views
were those of the placed lane, since the routed lane did not exist yet.
