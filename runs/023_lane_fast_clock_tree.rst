tl_lane clock trees on the fast threshold
=========================================

The top's first clock structure (run 020) missed the 600 ps clk_core insertion because the lane's own
trees were 274 to 306 ps deep at SS. The tree builder's report on the placed lane showed why: with RVT
buffers, rx_clk's 4,174 sinks took 294.5 to 303.5 ps over eight levels, and clk_core, whose 823 sinks
needed 238.8 to 248.6 ps, was then padded at its root to the latest tree.

The same placed database was given to the tree builder six ways in a scratch folder. Dropping tree
balancing between clocks or doubling the skew bound changed nothing; leaving out the insertion delay of
the clock gates gave 121 to 140 ps of skew. SLVT buffers took the trees to 161 to 190 ps at the same
skew, so the lane's trees are now built from BUFx4 to BUFx12f on the fast threshold.

The first routed lane with these trees failed sign-off on hold in shift at FF: core_tx_data[0] into
u_tx_fifo.in_data[0] by 3.25 ps, 7 endpoints in all. Sign-off counts the input budget from the mean
arrival over all three trees (an rx_clk register at 96 ps), and clk_core had been padded with one BUFx4
from about 165 to 190 ps at SS, 13 ps past the latest tree. The pad is now sized from BUFx2 to BUFx6f in
RVT and SLVT to come nearest the latest tree, and taken out where none comes nearer; clk_core now ends
at 179.2 ps against rx_clk's 177.4 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017 (RVT trees)
     - This run
   * - Mean latency at SS, clk_core / rx_clk / tx_clk (tree stage)
     - 297.3 / 288.0 / 305.3 ps
     - 179.2 / 177.4 / 175.9 ps
   * - Insertion at SS, own clock check, clk_core / rx_clk / tx_clk
     - 323.6 ps (latest)
     - 191.8 / 193.2 / 188.1 ps
   * - Skew at SS, own clock check, worst domain
     - 23.4 ps
     - 16.3 ps (rx_clk)
   * - Setup slack, sign-off
     - +20.4 ps
     - +68.4 ps
   * - Hold slack, sign-off
     - +1.1 ps
     - +1.2 ps
   * - Hold cells, share of cell area
     - 1.51%
     - 1.05%
   * - SLVT share of cells
     - 0.19%
     - 2.94%
   * - Cell area
     - 4,131.2 um2
     - 4,050.6 um2
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS

The whole sign-off run was made with ``--record``, so runs/signoff.csv holds its figures. The own
checks (threshold share, hold cells, clock trees at SS, TT and FF, Gray spread, scan chains) ran on its
netlist and parasitics and passed. An excerpt of the report is in 023_lane_fast_clock_tree_report.txt.
