usb4_tl first whole sign-off
============================

The routed top of run 025 was given to ``signoff run signoff/usb4_tl.toml``. The run was stopped after
its deck, layout and timing checks, once the causes below were known, so that the layout with their
fixes could be judged in full (run 027); clocks, sdc, constrained, exceptions, levels and record had
not reported by then.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, design, bench, coverage, mutants, size, placement, grid, macros, corners, routing
     - PASS
     -
   * - lvs
     - PASS
     - metal and vias traced to the cells' pins; the SRAMs and tl_lane taken as their LEF pins
   * - drc
     - PASS, 290 of 1,450 windows drawn, 3,145 s
     -
   * - rtl, structure, crossings, equiv, gatesim, power, ir
     - ERROR
     - the netlist gave an instance and a net one name (``clock_cfg`` and 133 more of the top's
       clock cells), which the netlist reader refuses
   * - parasitics
     - FAIL, 129 nets without parasitics
     - the same names
   * - slack
     - FAIL
     - minimum period of every partition's clk_core pin 1,069 ps against 941 ps; hold at FF -8.7 ps
       (198 of 34,110 endpoints, 0.50 ns in all), at TT -0.16 ps (1 endpoint)
   * - electrical
     - FAIL
     - slew at six of lane 7's inputs up to 349 ps against 288 ps at SS
       (``u_lane_7/core_tx_data[6]``); 28 phy_tx_data ports driven straight by a partition pin

The partition's views took their clk_core minimum period from the scan clock on the same pin, whose
300 ps of tester setup uncertainty sat inside the lane's flow constraints; the views are now written
without it, and the pin asks for 799 ps. The clock structure script now names each of its nets with
``_net``. Outputs that a partition pin drives get a port buffer in the floorplan, and the top's flow
constraints keep every slew within 250 ps. The hold misses at FF lie on registers behind clock gates,
whose padded roots part from the rest of the tree at FF (capture 64 ps after launch on the worst
path); a trial with 20 ps more hold margin in the repair reached the cap of hold cells at the tree,
so the margin stays at 10 ps.
