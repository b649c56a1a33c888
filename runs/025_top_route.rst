usb4_tl routed
==============

The top was built from the committed files of this commit's parent with the routed lane of run 023
(its views and GDS unchanged), through its clock structure, global and detailed routing and the final
stage, and streamed to a GDS merged with the partition's. Three detailed routes stopped before the
fourth routed clean.

The first stopped on DRT-0073: 3,534 pins of blocks had no access point, on all 12 SRAMs and on seven of
the eight partitions. The macros stood on the row and site grid, but their pins lie on their own M4
and M5 tracks, which meet the top's only where a macro's corner is on a multiple of 0.048 um. The
partitions now stand on a grid of 0.432 um nearest their pitch (channels of 9.774 and 10.206 um), and
the SRAMs on a grid of 2.16 um.

The second left 544 RightWayOnGridOnly faults, one at every adapter pin: the pins placed one by one on
the notch's edges started 2 um from the die's top edge and the notch's corner, off the tracks. They now
start on a track. The third left one Lef58EolKeepOut fault on M2 at the inner corner, where a VDD rail
ended on the notch's blockage; the rows at the notch now end 0.216 um short of it.

An ECO stage that repairs with the sign-off constraints of each mode was tried and dropped. Those
constraints hold scan_en and scan_in by case analysis (func) or clock all three pins of a partition
from one clock (shift), and the layout tool then stops at the port budgets (LPN-0300), since the
partition's timing model cannot show how tied or common pins switch inside it (STA-3792, STA-3793).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clk_core WNS / TNS after the tree, SS
     - 0 / 0 ps, hold +1.0 ps
   * - Overflow of the first routes / after repair
     - 562 / 574 tracks over the derated capacity, all within the free tracks
   * - WNS after routing repair, SS
     - 0 ps, hold +4.2 ps
   * - Detailed routing, first extraction
     - setup +18.1 ps, hold -9.9 ps; after one round of repair +18.1 / +2.1 ps
   * - Route faults
     - 0
   * - Final stage, extracted, SS / FF
     - setup +18.13 ps, hold +9.43 ps
   * - Hold cells, share of cell area (own check on final.def)
     - 7.91% (limit 9%)
   * - SLVT share of cells (own check on final.def)
     - 16.18% (limit 32%)
   * - Design area, utilization
     - 74,753 um2, 53%

The detailed route's repair reported 108 pins at or over its limits after its kept round; the final
stage's own slew, capacitance and fanout report lists none. Sign-off decides.
