usb4_tl: M5 and M6 straps every 5.4 um
=======================================

Run 028 left ir at 2.49% (VDD) and 2.41% (VSS), at large clock buffers beside the SRAMs and on the
north edge, and a flat shift miss on the core reset into lanes 6 and 7. The top was built again from
9aad217 in a build folder of its own, with the lane's layout byte for byte that of run 023, and given
to ``signoff run signoff/usb4_tl.toml -j 10 --record``. The own checks ran on its netlist and
parasitics.

Changes
-------

- M5 and M6 straps every 5.4 um (10.8 before); M7 every 5.4 um at 0.288 um and M5 every 1.08 um over
  the SRAMs as in run 028
- scan_clk's port buffer a BUFx12f on the fast threshold (BUFx2 before), since the shift budgets of
  the resets count from the mean scan_clk arrival

The local drop analysis on run 028's layout and powers read 3.3% for run 028's grid and 1.3% for this
one. The first global route overflowed by 43,954 tracks against 38,908 in run 028; after repair 680
gcell edges were over the adjusted capacity, all with free tracks, and detailed routing ended with no
violation.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check or figure
     - Run 028
     - Run 029
   * - ir
     - FAIL, 2.49% VDD, 2.41% VSS
     - PASS, 1.07% VDD, 1.08% VSS
   * - electrical
     - PASS
     - PASS
   * - slack, setup (worst of both modes and every corner)
     - +13.6 ps (func, SS)
     - +10.8 ps (func, SS)
   * - slack, hold
     - +5.9 ps (func, FF)
     - +10.1 ps (shift, FF)
   * - hold cells, SLVT cells
     - 8.19%, 16.18%
     - 7.39%, 16.28%
   * - clk_core skew across the levels, within the top, insertion (SS)
     - 68.5, 46.7, 515.0 ps
     - 73.1, 39.9, 519.3 ps
   * - SRAM lead at FF
     - 57.4 ps
     - 58.9 ps
   * - flat timing, func
     - PASS at SS, TT and FF
     - setup -0.7 ps at SS (ad_in_data_1[2]), TT and FF pass
   * - flat timing, shift
     - setup -11.7 ps at SS (core reset), hold -4.5 ps at FF
     - SS and TT pass, hold -2.7 ps at FF (ad_out_src_ready_2)
   * - clocks, sdc, constrained, exceptions, levels
     - PASS
     - PASS

::

    FAIL  electrical   13 of 14 items passed, 1531 s
            fail pending/*: nothing fails under the pending row usb4_tl:electrical: remove the row
    FAIL  ir           2 of 3 items passed, 3368 s
            fail pending/*: nothing fails under the pending row usb4_tl:ir: remove the row
            note: static, with ideal supplies: VDD over its 92 pin shapes on M7; VSS over its 92 pin shapes on M7

The run took 158 minutes and every check reported. clocks (13 items), sdc (39), constrained (19),
exceptions (3), levels and goals pass. The verdict is SIGNOFF FAIL with ir and electrical failed, and
both failures name only pending rows that nothing fails under any more. The rows were removed after
the run had read them, so a run of this layout with the current configuration is still to be made.
The core reset in shift now meets its bound. The two flat misses left are port budgets. They count
from the register nearest the mean clock arrival, and in the flat session that mean takes in the
partitions' registers too, so the reference lies later (core_rst_n's budget starts at 481.8 ps against
465.6 ps in sign-off's session, func SS). Sign-off's own session of the top passes both paths.

The scan shift through all 60 chains is clean (top chains at most 1,332 flops), the 17 control
outputs are known after reset, and the floorplan check passes 31 of 31.
