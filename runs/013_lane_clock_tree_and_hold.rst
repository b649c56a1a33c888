tl_lane clock tree and hold repair
=================================

The lane's three clocks got their trees from the placed database, with skew bounded at 30 ps, a slew
aim of 55 ps at the register pins at SS, buffers of RVT drive 4 to 12 and clock wires estimated on M5.
The flow SDC was then read again with the tree built, so that the port budgets count from the mean
arrival of each clock, and setup was repaired at SS. Hold was repaired at SS and FF, read in one
session.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Tree buffers
     - Latency at SS (ps)
     - Skew (ps)
     - Worst register slew (ps)
   * - clk_core
     - 823
     - 109
     - 238.8 to 248.6
     - 9.8
     - 37.1
   * - rx_clk
     - 4,174
     - 383
     - 294.5 to 303.5
     - 9.0
     - 37.4
   * - tx_clk
     - 2,127
     - 223
     - 248.5 to 254.7
     - 6.2
     - 37.1

The latencies are those of the tree builder, before the delay cells that now bring the three trees to
one mean latency (run 015): two BUFx4 at the root of clk_core and two at the root of tx_clk, which
move their means at SS to 297.3 and 305.3 ps against 288.0 ps for rx_clk. The 52 clock gates sit 100 to
190 ps before their registers and are balanced with the free branches. Setup after the tree met at SS
with placement estimates (clk_core +4.3 ps, rx_clk +1,287.7 ps, tx_clk +1,175.0 ps).

Hold before repair
------------------

Before any hold repair 5,610 endpoints missed hold, in three groups:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst at SS (ps)
     - Worst at FF (ps)
     - Endpoints
   * - ``phy_rx_data`` into ``u_block_sync.data_in``
     - -327
     - -199
     - 66
   * - ``core_tx_*`` into ``u_tx_fifo.in_*``
     - -59
     - -48
     - about 40
   * - scan hops, scan output to the next flop's SI, in the three scan clocks
     - about -10
     - -21
     - about 4,900

The receive inputs are budgeted against the rx_clk pin (-50 ps at the earliest), so the whole tree
latency of about 300 ps must be made up in the data path, with 5 to 6 delay cells a bit. The scan hops
miss because the constraints give scan shift 28 ps of hold uncertainty, 20 ps more than func, to cover
the top's delivery of scan_clk to the three clock pins. That pessimism falls on every hop, also on
those inside one tree, where the lockup latches are not involved. A hop between neighbours on one leaf
buffer meets it only by a picosecond, so most hops need a delay cell.

Repair
------

The delay cells HB1xp67 to HB4xp67, which the flow bars elsewhere, are freed for hold repair. The
functional clocks carry 10 ps more hold uncertainty during each repair, as margin for the partition's
copies timed flat at the top. Scan shift gets no margin beyond its own 28 ps. The repair on extracted
wires pads failing ends to 2 ps, because sign-off's extraction read a few scan hops a fraction of a
picosecond short that the flow's had met. Each repair after the tree mends failing ends only, so that
ends which already meet get no more cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold cells
     - Hold area (um2)
     - Share of cell area
   * - First run, repairs padding ends that met
     - 7,340
     - 548.0
     - 11.9%
   * - Repairs of failing ends only, routed margin 2 ps, balanced trees (final)
     - 6,301
     - 471.6
     - 10.4%
   * - Trial at the tree, scan hold uncertainty set to 8 ps in the session
     - 568
     - 49.2
     - 1.2%

The limit of the specification is 8%, and ``scripts/hold_buffers`` fails the final figure. The trial
row shows that nearly all the area pays for the 20 ps of extra scan hold uncertainty. Since a chain
changes tree only through a lockup latch, which gives half a scan period of hold, the 20 ps need to
apply only to paths from one clock pin to another. That is a change of the constraints, and it is
not made here. The miss stands in ``signoff/pending``.
