usb4_tl clock tree
==================

The top's clock structure is built by ``flow/usb4_tl/clock_tree.tcl`` in place of the partition's tree
stage. clk_core enters the north edge of the west leg above the inner corner of the L, and its mux
drives a trunk of placed SLVT buffers straight down to the corner. There the trunk splits west and east
along the middle of the bus strip, with a tap 2 um above each partition's clk_core pin and a scan branch
from each tap down to that lane's two muxes. The taps are padded to the latest one, and each partition's
clk_core pin is padded to the middle of its lane muxes' outputs, so that scan_clk reaches the three pins
of a partition together. The top's own registers hang on their own root, the 452 clock gates on roots
by bands of 10 ps of branch delay, and cfg_clk's registers on a root of their own. Every root is padded
to the middle of the partitions' registers, whose latency inside the partition is read from the slow
view. The SRAMs' clock pins are taken off during the tree and hang afterwards on a branch from the root
of the register tree, padded per SRAM to lead the registers that drive it by 115 ps at SS. The clock
network is then kept out of repair, the constraints are read again with the tree built, and setup and
hold are repaired.

All runs were made in scratch folders from the same synthesized netlist of 07:08, with the views of the
routed lane of 08:13. The last one also placed the top again with the floorplan changes below. The own
clock check read the top's netlist and placement estimates with the lane's routed netlist and its own
extraction (``make check-clock-tree-usb4_tl`` with ``LAYOUT_NETLIST_*`` and ``PARASITICS_*``, SS and FF).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - First complete run
     - Last run
   * - clk_core insertion, latest register, SS
     - 600 ps
     - 647.0 ps
     - 654.4 ps
   * - clk_core skew across the hierarchy, SS / FF
     - 100 ps
     - 330.5 / 206.0 ps
     - 337.8 / 200.5 ps
   * - clk_core skew of the top's own registers, SS / FF
     - 80 ps
     - 46.9 / 47.4 ps
     - 43.3 / 36.8 ps
   * - clk_core skew within each partition copy, SS
     - 80 ps
     - 313 to 330 ps
     - 318 ps and similar
   * - Partition clk_core pins, SS
     -
     - 309 to 326 ps
     - 311 to 330 ps
   * - cfg_clk skew, SS
     - 80 ps
     - 6.2 ps
     - 7.0 ps
   * - SRAM clock lead, SS / FF
     - 45 ps at FF
     - 91.9 / 35.8 ps
     - 100.9 / 52.6 ps
   * - rx_clk_n insertion, SS
     - 350 ps
     - 335 ps
     - 340 ps
   * - tx_clk_n insertion, SS
     - 350 ps
     - 350 to 356 ps
     - 350 to 361 ps
   * - clk_core WNS / TNS after repair, SS
     -
     - -103.7 ps / -77,360 ps
     - -69.1 ps / -45,815 ps
   * - Worst hold after repair, SS and FF
     -
     - +2.4 ps
     - +1.5 ps
   * - Hold cells, share of cell area
     - 9%
     - 7.12% (11,190 cells)
     - 8.83% (12,662 cells)

The first complete run had bands of 20 ps and an SRAM lead of 95 ps. The last run had bands of 10 ps,
a lead of 115 ps, and the top placed again without rows in the channels between partitions.

Causes and fixes
----------------

The tree builder balances the branches behind clock gates poorly. Built from the clock ports, its own
report gave 346.8 to 594.2 ps of latency (247.4 ps of skew) over the top's registers. Built on the gates'
nets alone, each branch has its own latency (20 to 230 ps, from 8 to 128 registers a gate), so the gates
are grouped by branch delay and each group is padded as a whole.

With the clk_core port at x = 115 um and RVT trunk buffers, the partition pins saw 651 ps at SS. The
port now stands within 12 um west of the notch, the trunk is SLVT on M6 and M7 at about 22 ps a stage,
the muxes are SLVT, and a feed buffer keeps the roots' wires off the mux. The pins now see 310 to 330 ps.
Of these, about 75 ps is the match to the lane muxes' scan branch (the drop of 135 um to the south strip
and the mux).

A pin's own arrival property counts the paths from test_mode through the muxes' select inputs, which the
flow SDC leaves free, and read 70 ps late at the top's registers. Padding by it left the top's registers
75 ps ahead of the partitions', and hold repair then needed 8,776 cells. Every arrival is now taken from
the clock's own edge.

repair_design buffered the roots' long wires after the clock was tuned (``load_slew`` cells on the feed).
The roots now stand next to the mux, and the whole clock network is dont_touch before repair.

The SRAM lead at FF is 0.42 of that at SS here, not the 0.5 of the plan, so 95 ps at SS gave 35.8 ps at
FF. 115 ps gives 52.6 ps, with the pads' step leaving 108 to 126 ps at SS.

Open
----

The clk_core insertion and the skew across the hierarchy fail on the partitions' own tree. The views of
08:29 give 274 to 306 ps of clk_core latency inside tl_lane at SS (the lane routed at 07:43 gave 174 to
195 ps), and flat timing shows each copy's registers spread over about 318 ps, from 316.6 ps at SS (just
behind the pin) to 654 ps. The top's share of the skew is 43 ps. tx_clk_n insertion is 350 to 361 ps,
of which about 305 ps lies inside the partition.

Setup misses at the top by 69 ps after the tree (u_alloc and the adapter outputs), as placement did by
44 ps. Hold meets after repair, with 8.83% of the cell area in hold cells, close to the 9% limit. The worst
endpoints of that repair were adapter input registers and scan hops, behind the 37 to 43 ps spread of the
top's registers. TT was not measured, and neither was shift mode with the sign-off constraints.
