usb4_tl: repeater band, port buffers and a first grid change
=============================================================

Run 027 failed electrical on the east lanes' buses and ir at the small SRAMs. The layout was built
again from 43f1ee8 and given to ``signoff run signoff/usb4_tl.toml -j 12 --record`` (configuration
at 74ffd5e, whose later commits change only the own checks). The own checks ran on its netlist and
parasitics.

Causes
------

The slew misses were in the layout's own final report too (45 pins over the flow's 250 ps), not only
at sign-off. The band of rows along the partitions east of x = 312.768 was 2.16 um tall, and the
partitions' 2.16 um halo took all of it, so above lanes 5 to 7 there was no row at all: repair put
its buffers on the buses and legalization carried them to the channels or to the west leg. The
scan_out ports of lanes 5 to 7 had a second cause. Their port buffers are dont_touch, and repair
leaves the net out of such a buffer alone, so the long wire from the buffer to the port was never
buffered.

A local drop analysis of run 027's layout with sign-off's instance powers and sheet resistances (in
the layout tool, not committed; it reads about a third higher than sign-off) put the 7.9% in the one
M6 strap that crossed each small SRAM, in rails beside the SRAMs that the memory grid's halo kept
from the core's straps, and in the two rails under the notch that no strap reached. In that analysis
the old grid read 10.9%, and the grid of this run 1.2%.

Changes
-------

- band east of x = 312.768 6.48 um tall; output port buffers moved to their ports after global
  placement; scan_clk given a port buffer (4064c47)
- M7 straps every 5.4 um at 0.288 um, M5 every 1.08 um over the SRAMs, memory grid without halo, the
  two rows under the notch cut back (4064c47, e26b05d)
- the top's registers padded to the partitions' clk_core arrival rather than scan_clk's (43f1ee8)

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 027
     - Run 028
   * - electrical
     - FAIL, 11 pins at SS (381.7 ps against 285.9 ps), scan_clk without port buffer
     - PASS (only the stale pending row is reported)
   * - ir
     - FAIL, 7.877% VDD, 7.689% VSS at u_path_table_0
     - FAIL, 2.49% VDD at clock_sram_pad_10_0 (48.8, 193.1), 2.41% VSS at clock_gates_7 (237.5, 283.0)
   * - slack (worst of both modes, every corner)
     - setup +9.8 ps, hold +6.2 ps
     - setup +13.6 ps (func, SS), hold +5.9 ps (func, FF)
   * - structure, drc, lvs, routing and the other checks that reported
     - structure FAIL (unlisted latches), the rest PASS
     - PASS
   * - clocks, sdc, constrained, exceptions, levels
     - not reported (stopped at 100 minutes)
     - PASS

::

    FAIL  electrical   13 of 14 items passed, 1578 s
            fail pending/*: nothing fails under the pending row usb4_tl:electrical: remove the row
            fail drop/VDD: 2.4933 % (at most 2), 17.5 mV at clock_sram_pad_10_0 (48.816, 193.05)
            fail drop/VSS: 2.4111 % (at most 2), 16.9 mV at clock_gates_7 (237.492, 282.96)
    PASS  drc          3 of 3 items passed, 3633 s

Own checks on this run: clock trees pass at SS, TT and FF (clk_core 68.5 ps across the levels, 46.7 ps
within the top and 12.1 ps within each copy at SS, insertion 515.0 ps, SRAM lead 57.4 ps at FF), flat
timing passes in func at every corner (setup +11.8 ps, hold +12.1 ps at SS) and fails in shift (the core
reset into lanes 6 and 7 11.7 ps late at SS, ad_out_src_ready_2 hold -4.5 ps at FF), scan shift through
60 chains clean, SLVT 16.18%, hold cells 8.19%, floorplan 31 of 31.

Both misses led to run 029. The drop sits at large clock buffers beside the SRAMs and on the north
edge, which the same local analysis cured with M5 and M6 every 5.4 um. The shift reset budget counts
from the mean scan_clk arrival, which the new BUFx2 on scan_clk made 26 ps later.

This is the first run of the top in which every check reported. Its timing audits at SS took most of
the 169 minutes, and clocks (13 items), sdc (39), constrained (19), exceptions (3), levels and goals
pass. The verdict is SIGNOFF FAIL, with electrical failed on the stale pending row alone and ir open.
