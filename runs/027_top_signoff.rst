usb4_tl whole sign-off
======================

The top was built again from 880c5b7 (the lane's layout byte for byte that of run 023, its views
written anew without the tester's setup uncertainty) and given to ``signoff run
signoff/usb4_tl.toml --record``. The own checks of the top ran on the run's netlist and parasitics
beside it.

Against run 026 the netlist reader, the parasitics, the partitions' minimum period and hold at every
corner are mended: ``slack`` passes all 42 items, with setup +9.8 ps (func, SS) and hold +6.2 ps
(func, FF) as the worst of the reported paths. The layout had 7.16% of its cell area in hold cells and
15.82% SLVT cells.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, bench, coverage, crossings, equiv, gatesim, mutants, lvs, power, placement,
       grid, rtl, parasitics, slack, corners
     - PASS
   * - structure
     - FAIL: 24 lockup latches and reg_addr[1:0] were not listed; listed at aac38f6, where
       ``--only structure`` passes (7 of 7)
   * - electrical
     - FAIL: 11 pins over the slew limit at SS, worst u_lane_7/core_tx_data[8] 381.7 ps against
       285.9 ps; scan_clk without a port buffer
   * - ir
     - FAIL: 7.877% on VDD, 7.689% on VSS, at u_path_table_0 (limit 2%)
   * - routing, macros, drc (290 of 1,450 windows, 4,055 s)
     - PASS
   * - clocks, sdc, constrained, exceptions, levels, record
     - not reported: the run was stopped 100 minutes in, while their timing audits at SS had run
       for an hour on one thread each

Own checks on this run's netlist and parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan (31 items), scan chains (60 chains, at most 1,332 top flops, shift simulation of
       22,929 bits), reset (17 control outputs known after reset, RTL and netlist), threshold share
       (15.82%), hold cells (7.16%)
     - PASS
   * - clock trees
     - clk_core insertion 566.5 ps (SS), 342.8 ps (FF); the top's own skew 43.7 ps (SS), 36.2 ps
       (FF); lane clocks 216.4 ps at most from the ports; SRAM lead 116.3 ps at SS and 56.9 ps at FF.
       Skew across the levels fails at 368.8 ps, because the flat session counts 72,901 register
       clock pins under clk_core, the partitions' receive and transmit registers among them
   * - flat timing
     - FAIL: setup -856.4 ps and hold -336.2 ps at SS in func. The worst ends are the partitions'
       pointer synchronizers, whose crossing exceptions the flat session does not read; the core
       reset reaches u_lane_7's reset synchronizer 15.8 ps past its 900 ps bound; in shift -23.4 ps setup
       and -40.6 ps hold at SS

The slew misses lie on the east lanes' buses, which the layout's own extraction kept within 250 ps;
sign-off reads them up to 50% slower on lane 7. The worst drop is at u_path_table_0, one of the SRAMs
in the west leg's band; its cause was not examined. Neither is mended yet. The tree stage's log of this
build was later overwritten by an interrupted make call; its figures (WNS 0, hold +1.7 ps) were read
before.
