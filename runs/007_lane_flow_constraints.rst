tl_lane placed with the flow SDC
================================

The lane was taken through the whole flow with ``constraints/tl_lane.flow.sdc``, which bounds every
crossing by a 900 ps ``set_max_delay`` and the Gray pointers by 200 ps, and carries the scan clocks,
the 5% early and late derates and the clock uncertainty. The RTL was at DESKEW_DEPTH 12, so the outline
of run 001 was derived again: the 7,041 scan flops add 0.073 um2 each to the 3,276.0 um2 of synthesis,
3,790 um2 in all, and a core of 51.138 x 127.98 um (947 sites, 474 rows, 1:2.50) holds them at 58%.
With margins of 1.08 um the die is 53.298 x 130.14 um.

Timing is taken at SS on placed wires with ideal clocks, after repair by sizing and buffering only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002 (stand-in SDC, depth 8)
     - This run
   * - clk_core WNS
     - -176 ps
     - +132.5 ps
   * - rx_clk WNS
     - -200 ps
     - +1,346 ps
   * - tx_clk WNS
     - -246.7 ps
     - +1,105 ps
   * - TNS
     - -56,519 ps
     - 0
   * - Worst hold, before hold repair
     - not reported
     - -56.5 ps
   * - Cells (taps left out)
     - 18,577
     - 18,636
   * - Utilization of the core
     - 60.2%
     - 59.7%
   * - SLVT share
     - not reported
     - 0.1%
   * - Scan chains
     - 6 of 1,084 to 1,087
     - 6 of 1,171 to 1,174, 18 lockup latches
   * - Floorplan check
     - 19 of 19
     - 20 of 20
   * - Equivalence with the RTL
     - EQUIVALENT
     - EQUIVALENT

The worst clk_core path is a core-side output, where the port budget leaves 346 ps:

::

    Startpoint: u_deskew_fifo.core_rx_data[23]$_DFF_P_
    Endpoint: core_rx_data[23] (output port clocked by clk_core)
                     0.0    0.0    0.0 ^ u_deskew_fifo.core_rx_data[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         1    0.6   25.8   71.0   71.0 ^ u_deskew_fifo.core_rx_data[23]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         2   12.0   96.6   46.0  136.8 ^ rebuffer6/Y (INVx2_ASAP7_75t_R)
                    75.3    0.4  213.7 v core_rx_data[23] (out)
                          -565.0  346.2   output external delay
                                 132.5   slack (MET)

The crossings that failed in run 002 now meet their bounds, the tightest being the Gray pointer bits
into ``u_tx_fifo.u_sync_write_pointer`` with 115.6 ps to spare. Nothing in the lane needs pipelining.
The hold misses are left to the repair after the clock tree, which the flow does not build yet.

Repeat on the lane RTL of 06:51
-------------------------------

The lane RTL changed while the records were written (17,328 cells and 7,106 registers at synthesis).
The same flow gave clk_core +126.8 ps (at ``core_tx_credit``), rx_clk +1,307.7 ps, tx_clk +1,283.3 ps,
TNS 0, hold -26.8 ps before hold repair, 18,622 cells at 60% and SLVT 0.1%, and the netlist was again
EQUIVALENT. The floorplan check first failed chain 2 after 1,134 flops: repair had sized an inverter
behind a scan output to ``CKINVDCx20``, which the check did not follow as an inverter. The check now
follows those cells too, and passes 20 of 20.
